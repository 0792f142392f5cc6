Top
===

The top (``drx_top``) holds everything outside the four partitions:
clocking and resets, the time base, the matcher, the combiner with its
dewhitening and CRC datapath, the output buffer with the host stream, and
the AXI4-Lite slave with the configuration forwarding. Every unit except
the slave runs on ``core_clk``. Every signal to or from a partition is
registered in the top, so each boundary path is register, wire,
register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``drx_clocking``
     - ``core_clk``, ``axil_clk``
     - divide-by-2 flop, test clock multiplexer, core reset synchronizer, AXI4-Lite reset register, core-up synchronizer
   * - ``drx_time_base``
     - ``core_clk``
     - 20-bit count and one output register per partition
   * - ``drx_matcher``
     - ``core_clk``
     - descriptor port registers, copy store with pending and late flags, queues, group table, order queue, close scan
   * - ``drx_combiner``
     - ``core_clk``
     - read issue, read port registers, weighted sum, record writer, slot release of groups and late copies
   * - ``drx_dewhiten_crc``
     - ``core_clk``
     - whitening register and CRC-24, 8 bits a cycle
   * - ``drx_out_buffer``
     - ``core_clk``
     - two single-port SRAMs, their output registers, stream register and skid register
   * - ``drx_axil_slave``
     - ``axil_clk``
     - AXI4-Lite channels, decoding, responses
   * - ``drx_cfg_forward``
     - ``core_clk``
     - configuration port registers, pending and outstanding flags
   * - ``drx_top_regs``
     - ``core_clk``
     - top registers and counters

Clocking and resets
-------------------

The divide-by-2 flop has no reset, so its starting phase is free, and
``axil_clk`` rises with every other rising edge of ``core_clk``. The clock
multiplexer selects ``clk`` while ``test_mode`` is 1, and its output is
both the slave's clock and the output port ``axil_clk``.

``rst_n`` passes a reset synchronizer on ``core_clk`` (``u_core_reset``)
for the core logic of the top. ``s_axil_aresetn`` is a synchronous input.
The slave takes the port itself as the synchronous reset of its flags, and
a plain ``axil_clk`` register of it (``axil_reset_sampled``) gives
``axil_rst_n``, which the readies and the forwarding unit read. In test
mode ``axil_rst_n`` is the port. ``rst_n`` also passes a two-flop
synchronizer on ``axil_clk`` with no reset of its own (``axil_core_up``),
which tells the slave that the core is running. The readies are 1 only
while both ``axil_rst_n`` and ``axil_core_up`` are 1, so they change only at
``axil_clk`` edges. ``axil_core_up`` rises no earlier than the core's own
reset synchronizer releases, because every ``axil_clk`` edge is also a
``core_clk`` edge. The partitions receive ``rst_n`` unsynchronized and
synchronize it themselves.

Time base
---------

The count is 0 in the first cycle after the core reset is released. Each
partition has its own copy of the count in a register beside its pins
(kept apart in synthesis), so the copies reach the partitions with equal
delay one cycle after the count. The matcher uses the low 16 bits of the
count for its hold timers and all 20 for the age of a group's timestamp.

Matcher
-------

The matcher applies the grouping rules of the interface manual, section
Grouping. The descriptor of each partition is registered at the port, and
in the next cycle its length and ``truncated`` bit tell a finished
descriptor, a notice and a cancel apart. Every descriptor writes its bits
49:3 into the copy store at the entry of its partition and slot, so a
cancel writes the entry of its lowest aborted slot, which holds nothing.
Every descriptor also writes its slot number into the partition's queue of
8 at the write pointer, but only a finished descriptor moves the pointer,
so notices and cancels are overwritten. A partition never holds more than
8 unreleased slots, so a queue is never full while its partition has a
slot open, and a store entry stays unchanged while its copy waits in a
queue or a group.

Each store entry has a pending flag and a late flag beside it. A notice
sets the pending flag of its entry, unless ``no_wait`` is set. Taking the
slot's finished descriptor from its queue clears both flags, and a cancel
clears those of the slots in its mask. A pending entry is a copy under
way, so a copy stays under way while its finished descriptor waits in a
queue.

The group table is a ring of 16 entries in opening order. An entry holds
the address index, channel and timestamp of the group's first copy, the
16-bit stamp of its opening, the copies mask, one slot number per
partition, and a sticky flag that is set once its hold has passed.
Entries from ``close`` to ``tail`` are the groups still in their hold. A
new group opens at ``tail``, and none opens while the entry at ``tail`` is
still in use, even if other entries are free. A closed group joins an
order queue of 16 for the combiner, and its entry is free again once the
combiner is done with it. The per-copy figures (SNR, length, flags) stay
in the copy store.

One finished descriptor is taken at a time:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - fetch
     - the next partition in turn with a queued finished descriptor, taken while ``enable`` is set and the close scan does not hold the store read; partition and slot registered
   * - load
     - the store entry read: address index, channel, timestamp
   * - window
     - timestamp + 470 registered
   * - compare
     - all 16 entries compared at once: open, same index and channel, no copy from this partition, and (timestamp + 470 - first timestamp) mod 2^20 at most 940
   * - update
     - joins the match in the lowest entry at or after ``close``, else the lowest match; with none, opens a group at ``tail`` with this cycle's stamp

A late entry leaves the compare for the idle state, and in the next cycle
its slot release goes to the combiner. A descriptor that may not open a
group also returns to the idle state, and in the next cycle the
registered match decides whether it joins one. Otherwise it stays in its
queue, and the next queue is served. A descriptor may open a group when
the entry at ``tail`` is free and no other partition is owed an entry.
The first partition whose descriptor stays in its queue for want of an
entry is owed the next one (``owed_valid``, ``owed_partition``), and the
debt is cleared when that partition's descriptor is taken. The debt is
needed because the fetch turns to the next queue every five cycles
whether or not it took a descriptor: without it, that rotation can fall
into step with the combiner's period and hand every freed entry to one
queue while another waits.

The hold is timed for the group at ``close`` only, the oldest group still
in its hold. Its stamp is held in a register, and the decision that its
hold has passed, (count - stamp) mod 2^16 at least 16 x ``HOLD_TIME``, is
made a cycle ahead, never in two cycles running and never in the cycle
before an update, so an update never sees a group leave its hold. The
decision sets the group's hold flag and advances ``close``. The 16-bit
count may wrap while a group waits, because the flag stays set.

A close scan visits the table entries in turn. At an open group whose
hold flag is set it closes the group at once when ``no_wait`` is set or no
store entry is pending. Otherwise a pass compares the group's key with
the 32 store entries, one a cycle through the fetch's store read, so the
fetch waits during a pass. The pass counts the partitions awaited and
takes the lengths of the group's own copies. The group then closes when
no partition is awaited, when its timestamp is 2^18 cycles old, or when
exactly one partition is awaited, two of its copies agree on a length B
and the group's timestamp is 118 x B + 5,312 cycles old. Copies and
awaited partitions are at most four together, so this is the early-close
rule of the interface manual. A group that closes with partitions awaited
takes a second pass that marks their pending entries late. A group never
closes in the cycle of a window step, a compare or a retry, so an update
joins only groups that its compare saw open. A pass takes about 45
cycles, so a group closes a few tens of cycles after its hold when
nothing is pending, and within about 16 x 45 cycles of the moment its
rule holds otherwise.

With ``no_wait`` at 1 and ``HOLD_TIME`` static, a copy's group closes
16 x ``HOLD_TIME`` + 1 to about 16 x ``HOLD_TIME`` + 34 cycles after its
update cycle, depending on where the scan stands.

Every group holds at least one unreleased slot, so at most 32 groups can
exist. No group waits for the matcher for ever: an open group closes at
the latest when its timestamp is 2^18 cycles old, a closed group waits
only for the combiner, and the combiner waits only for the host to drain
the output buffer. While no group can open, finished descriptors wait in
the queues, which a partition cannot overfill, and a partition that waits
for an entry takes one of the next four freed.

The status fields of ``TOP_STATUS`` count the groups opened and not yet
closed, and the closed groups not yet taken by the combiner, both
saturating at 15.

Combiner
--------

The combiner takes the closed group at the front of the order queue. Its
fields and its copies' store entries come through the 16-way table
selection and the copy store, so the matcher registers them and drops
``group_ready`` for a cycle after each group is done while the next
group's fields load. Neither changes until the combiner has finished with
the group. It waits in the taken state until the output buffer has a free
record space. In the setup cycle it registers each copy's weight, length
and word count ceil(length / 8), and loads the whitening register and the
CRC from ``TOP_CHAN_INDEX`` of the group's channel and ``CRC_INIT`` of its
address index.

Reads are issued one word offset a cycle to every copy whose own word
count exceeds the offset, so no read passes a copy's own length, and the
read stops at the record's word count once it is known. The read loop
takes 7 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - ``rd_en``, ``rd_addr`` in the top (word w issued at edge w)
   * - 1
     - partition input register
   * - 4
     - partition ``rd_data`` register
   * - 5
     - top read port register, one per partition
   * - 6
     - pair sums of copies 0 and 1 and of copies 2 and 3
   * - 7
     - hard bits of the weighted sum
   * - 8
     - dewhitened byte
   * - 9
     - CRC register, packing register, payload word write request
   * - 10
     - length, record word count and clamp flag, from dewhitened byte 1

The weighted sum is formed for all 8 soft bits of a word in two stages.
Between edges 5 and 6 each nibble is masked by its copy's remaining
length, multiplied by the copy's 4-bit weight and summed in pairs, copies
0 and 1 and copies 2 and 3, in 10 bits. Between edges 6 and 7 the two pair
sums are added in 11 bits, and the register takes the hard bits (sum
above 0). The remaining length of each copy falls by 8 with every word.

Until edge 10 the record's word count is taken as 256, so words 0 to 10
are read from every copy that is long enough even when the record is
shorter. These reads stay inside their slots, the bytes past the word
count are not passed on, and the pipeline has drained before the next
group starts.

The length is the header's 16 + 8L + 24 when that fits under the limit
min(2,048, longest copy), and the limit otherwise, in which case the
clamp flag forces ``crc_ok`` to 0. The record's ``truncated`` bit is set
when the header's L is over 251.

Dewhitening and CRC
-------------------

The whitening register steps 8 times a cycle, with an unrolled network
that matches the BLE sequence bit for bit, and each kept byte is XORed
with the 8 sequence bits. The CRC-24 also steps 8 times a cycle over the
dewhitened bytes, bit 0 of each byte first. It runs on over the 3
received CRC bytes, so that a packet whose CRC matches leaves the
register at 0, and ``crc_ok`` is the register's zero flag with no clamp.

Record writer
-------------

Dewhitened bytes are packed 4 to a word, and a payload word is written
at offset 3 + byte / 4 when its fourth byte arrives or when the record's
last byte arrives. Bits past the length in the last byte are cleared,
and bytes past the length are never packed, so the rest of the last word
is 0. After the last payload word, header words 0, 1 and 2 are written in
three cycles. In the cycle of the third, the combiner signals the record
complete to the output buffer, pulses ``release_valid`` with the slot
number to every contributing partition, and stores the combine time. In
the next cycle it frees the table entry.

A late copy's slot release uses the same release registers. The top holds
it in a register until the combiner takes it, in any cycle but the one in
which the combiner releases a group, so it goes out a cycle later when
the two meet.

For a 2,048-bit packet the last word is issued at edge 255, its byte is
dewhitened at edge 263 and packed into the last payload word at edge 264,
and the header words are registered at edges 265 to 267. The third is
registered beside its SRAM's pins at edge 268. ``COMBINE_CYCLES`` counts
from the setup cycle, one cycle before edge 0, so it is 268 for any
2,048-bit group, 32 under the budget of 300, and holds 9 bits because the
combiner never waits once it has read.

Output buffer
-------------

Record n is written to SRAM n mod 2, in space (n / 2) mod 4 (word
address 128 x space + offset). A count of stored records (0 to 8) gives
``space_ready`` to the combiner and the full bit of ``TOP_STATUS``. A
space is free again in the cycle after its last word has been read from
the SRAM.

The reader issues one SRAM read a cycle while a record is stored and
fewer than 2 words are in flight or held at the output. A write and a
read on the same SRAM in one cycle give the SRAM to the write, and the
read is issued in the next cycle. Each SRAM's ``A_DOUT`` goes straight
into its own register, and a 2:1 multiplexer feeds the stream output
register and its skid register. The word count of a record comes from P
in header word 0 as it passes the output register, which always happens
before offset 2 is read, so ``m_axis_tlast`` is set on offset 2 + P.
With 2 words in flight the stream moves at most 2 words in 3 cycles,
against the combiner's 1 word in 4.

AXI4-Lite slave and forwarding
------------------------------

The slave holds one write (address and data, taken in either order) and
one read, and answers each with a registered B or R response that holds
until it is taken. Top registers are read through the register file's
multiplexer in the cycle after the request is complete, and written by a
level that lasts one ``axil_clk`` cycle, so the register takes the same
value at two ``core_clk`` edges.

A forwarded request is a one-cycle level of ``axil_clk``, which is two
cycles of ``core_clk``. The forwarding unit starts a request only in the
first of them, registers the partition's ``cfg_valid``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, and sets the partition's outstanding
flag. While the port register of ``cfg_ready`` is 0 the request is held
pending. A ``cfg_rvalid`` of a partition with its flag set clears the flag
and is returned to the slave as a level of two ``core_clk`` cycles, which
the slave therefore sees at exactly one of its edges, whichever the
divider's phase. ``cfg_rdata`` is held in the port register of its
partition until the next response. A ``cfg_rvalid`` without the flag is
dropped. Pending and outstanding flags are cleared by the core reset, and
at every ``core_clk`` edge while ``axil_rst_n`` is 0. The response levels
and the port registers of ``cfg_rdata`` have no reset, so a core reset
changes them only at clock edges, and the response levels are 0 from the
second edge after it.

The slave forwards a write only when no read to the same partition is in
flight, and a read only when no write to the same partition is in flight
or issued in the same cycle, so the write goes first on a tie and a
partition never sees two requests. A forwarded request still waiting
when ``axil_core_up`` falls is answered SLVERR, and one that is complete
but not yet forwarded is answered SLVERR while the core is down. A
response level that the slave sees in the same cycle wins over the fall
of ``axil_core_up``.

The slave's flags are reset synchronously by ``s_axil_aresetn``, and its
address, data and strobe registers have no reset, since they are read
only behind the held flags. A write that the slave has issued therefore
reaches the forwarding unit or the register file with its address and
data intact, whatever the AXI4-Lite reset does.

.. list-table::
   :header-rows: 1

   * - Edge of ``axil_clk`` (``core_clk``)
     - Step of a forwarded access with the longest response
   * - 0 (0)
     - last of AW, W or AR taken
   * - 1 (2)
     - request level
   * - \- (3)
     - ``cfg_valid`` register
   * - \- (4)
     - partition takes the request (request cycle 3 to 4)
   * - \- (12)
     - ``cfg_rvalid``, 8 cycles after the request cycle, in the top's port register
   * - \- (13)
     - response level, held to edge 15
   * - 7 (14)
     - ``s_axil_bvalid`` or ``s_axil_rvalid``

The longest round trip is thus 7 cycles of ``axil_clk``, under the 8
allowed and under the 16-cycle minimum of ``s_axil_aresetn``. The shortest
partition response (2 cycles) gives 4 cycles of ``axil_clk``.

Verification
------------

``make unit-header`` runs two unit testbenches of the top, beside the
capture's, in Icarus on the RTL in ``rtl/``. Each must end with
``UNIT PASS`` and no ``FAIL`` line:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tests/unit/header/matcher_tb.v``, the matcher with the top's register block and a combiner stand-in
     - a group held for a copy under way and joined when it posts; three agreeing copies closing early and the fourth released late; the cap with an awaited copy that never posts; a cancel that withdraws an awaited copy; ``HOLD_TIME`` 0xFFF with a copy past the 16-bit wrap; a full table in which a joining descriptor is taken, one that must open waits and the other queues are served; ``no_wait``; two agreeing copies with two partitions awaited, which must not close early until a cancel; a copy that fits two open groups; a full table behind a held combiner with one copy of a packet queued behind a descriptor that must open a group and eleven more of other partitions queued behind the other copy, which must leave as one record with and without ``no_wait``; freed entries going to two waiting partitions in turn at four combiner periods; with ``no_wait``, one queue not served alone at three combiner periods while another queue's copy waits behind a descriptor that must open a group
   * - ``tests/unit/header/release_tb.v``, the whole top
     - a late copy's slot release through the combiner's release registers, also in the cycle in which the combiner releases a group

The benches in ``tests/unit/top`` (``make unit-top``) run ``drx_top``
with behavioural partitions that answer the configuration bus 2 to 8
cycles after a request, serve the three-cycle read port, and flag a read
or release of a free slot and a second outstanding request. The stand-in
partitions post a notice before each finished descriptor, and a cancel
where a run withdraws copies.
``make_cases.py`` builds the stimulus and the expected stream from
``model/top.py``, and ``run.sh`` builds the bench with Verilator and runs
it. Each run must end with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=combine``, both divider phases
     - 49 groups of 1 to 4 copies with random SNR, weak bit errors, shortened and truncated copies, 8 of them with unrelated soft bits and SNR at the weight steps; stream, ``RECORD_COUNT``, ``CRC_FAIL_COUNT`` and a 2,048-bit four-copy group's ``COMBINE_CYCLES``
   * - ``test=matcher``
     - copies 3.5 us apart (joined), 4.5 us apart (own group), across the timestamp wrap, two copies from one partition, other address or channel, a copy after its group closed
   * - ``test=stream stall=40``
     - host stalled until all 8 record spaces and the slots are full (``TOP_STATUS`` read), then 40% random stalls; AXI4-Stream hold rule and ``m_axis_tlast``
   * - ``test=wait``, ``test=nowait``
     - groups held for copies under way, withdrawn by a mask cancel, closed early with a late copy, at the 2^18 cap, and with ``no_wait`` cleared after the notices; each record within 1,000 cycles of its rule; ``LATE_COPY_COUNT`` and every slot free at the end
   * - ``test=axil``, both divider phases
     - write orders, byte strobes, unused and DECERR addresses, partial partition write, forwarding to every partition, write before read, parallel partitions, AXI reset and core reset in the middle of forwarded accesses, accesses in the first cycle after each reset, the round trip
   * - ``tb_four_state.v`` (Icarus)
     - every control output known after reset
