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
     - divide-by-2 flop, test clock multiplexer, reset synchronizers
   * - ``drx_time_base``
     - ``core_clk``
     - 20-bit count and one output register per partition
   * - ``drx_matcher``
     - ``core_clk``
     - descriptor port registers, copy store, queues, group table
   * - ``drx_combiner``
     - ``core_clk``
     - read issue, read port registers, weighted sum, record writer, slot release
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

Four synchronized resets are formed. ``rst_n`` is synchronized on
``core_clk`` for the core logic. ``s_axil_aresetn`` is synchronized on
``axil_clk`` for the slave. ``rst_n`` is also synchronized on
``axil_clk`` by a reset synchronizer, whose output drops the slave's
readies in the cycle that the core reset is asserted, and by a two-flop
data synchronizer (``axil_core_up``), which reports to the slave that the
core is running. The readies are held low until both have released, and
the data synchronizer releases no earlier than the core's own reset
synchronizer, because every ``axil_clk`` edge is also a ``core_clk``
edge. The partitions receive ``rst_n`` unsynchronized and synchronize it
themselves.

Time base
---------

The count is 0 in the first cycle after the core reset is released. Each
partition has its own copy of the count in a register beside its pins
(kept apart in synthesis), so the copies reach the partitions with equal
delay one cycle after the count. The matcher uses the low 16 bits of the
count for its hold timers.

Matcher
-------

The descriptor of each partition is registered at the port. In the next
cycle its bits 49:3 are written into the copy store at the entry of that
partition and slot, and the slot number is pushed into the partition's
queue of 8. A partition never holds more than 8 unreleased slots, so
neither the queue nor the store entry can be overrun, and a store entry
stays unchanged until its slot is released.

The group table is a ring of 16 entries in opening order. Entries from
``head`` to ``close`` are closed and wait for the combiner, entries from
``close`` to ``tail`` are open. An entry holds the address index,
channel and timestamp of the group's first copy, the cycle stamp of its
opening, the copies mask and one slot number per partition. The per-copy
figures (SNR, length, flags) stay in the copy store.

One descriptor is taken at a time, in three cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - fetch
     - lowest-numbered partition with a queued descriptor, taken while ``enable`` is set and the table is not full; address index, channel, timestamp and timestamp + 470 registered
   * - compare
     - all 16 entries compared at once: open, same index and channel, no copy from this partition, and (timestamp + 470 - first timestamp) mod 2^20 at most 940
   * - update
     - joins the oldest match that is still open and not closing in this cycle, else opens a group at ``tail`` with this cycle's stamp
   * - every cycle
     - the oldest open group closes when (count - stamp) mod 2^16 reaches 16 x ``HOLD_TIME``
   * - combiner done
     - ``head`` advances and the entry is free
   * - full
     - 16 entries in use: the matcher stops taking descriptors and the queues hold them

All groups share one hold time, so they close in opening order, and only
the oldest open group needs a timer comparator. ``HOLD_TIME`` is meant to
be static while traffic runs. A copy therefore arrives in the matcher 4
cycles after ``desc_valid`` when it finds the matcher idle, and its group
closes 16 x ``HOLD_TIME`` + 1 cycles after its update cycle. Release
1.1's matcher (header-error ECO manual, Matcher) closes groups in any
order through a close scan, 16 x ``HOLD_TIME`` to 16 x ``HOLD_TIME`` + 34
cycles after the first copy when no copy is under way.

Every group holds at least one unreleased slot, so at most 32 groups can
exist. Sixteen entries cannot deadlock, because no group waits for the
matcher: an open group closes on its timer, a closed group waits only for
the combiner, and the combiner waits only for the host to drain the
output buffer. While the table is full, descriptors wait in the queues,
which a partition cannot overfill.

The status fields of ``TOP_STATUS`` count open groups (``tail`` -
``close``) and closed groups not yet taken by the combiner, both
saturating at 15.

Combiner
--------

The combiner takes the closed group at ``head`` and reads its fields and
its copies' store entries directly, since neither changes until the
combiner has finished with it. It waits in the taken state until the
output buffer has a free record space. In the setup cycle it registers
each copy's weight, length and word count ceil(length / 8), and loads
the whitening register and the CRC from ``TOP_CHAN_INDEX`` of the
group's channel and ``CRC_INIT`` of its address index.

Reads are issued one word offset a cycle to every copy whose own word
count exceeds the offset, so no read passes a copy's own length, and the
read stops at the record's word count once it is known. The read loop
takes 6 cycles.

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
     - hard bits of the weighted sum
   * - 7
     - dewhitened byte
   * - 8
     - CRC register, packing register, payload word write request
   * - 9
     - length, record word count and clamp flag, from dewhitened byte 1

The weighted sum is formed for all 8 soft bits of a word in the stage
between edges 5 and 6: each nibble is masked by its copy's remaining
length, multiplied by the copy's 4-bit weight and summed over the four
copies in 11 bits, and the register takes the hard bits (sum above 0).
The remaining length of each copy falls by 8 with every word.

Until edge 9 the record's word count is taken as 256, so words 0 to 10
are read from every copy that is long enough even when the record is
shorter. These reads stay inside their slots, the bytes past the word
count are not passed on, and the pipeline has drained before the next
group starts.

The length is the header's 16 + 8L + 24 when that fits under the limit
min(2,048, longest copy), and the limit otherwise, in which case the
clamp flag forces ``crc_ok`` to 0.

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

For a 2,048-bit packet the last word is issued at cycle 255, its byte is
packed at edge 263, the header words are registered at edges 264 to 266,
and the last one is in the SRAM at edge 267. ``COMBINE_CYCLES`` is
therefore 267 for any 2,048-bit group, 33 under the budget of 300, and
holds 9 bits because the combiner never waits once it has read.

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
dropped. Pending and outstanding flags are cleared by the core reset and
for as long as the AXI4-Lite reset is active.

The slave forwards a write only when no read to the same partition is in
flight, and a read only when no write to the same partition is in flight
or issued in the same cycle, so the write goes first on a tie and a
partition never sees two requests. A forwarded request still waiting
when ``axil_core_up`` falls is answered SLVERR, and one that is complete
but not yet forwarded is answered SLVERR while the core is down.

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

The unit benches in ``tests/unit/top`` run ``drx_top`` with behavioural
partitions that answer the configuration bus 2 to 8 cycles after a
request, serve the three-cycle read port, and flag a read or release of a
free slot and a second outstanding request. ``make_cases.py`` builds the
stimulus and the expected stream from ``model/top.py``, and ``run.sh``
builds the bench with Verilator and runs it.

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
   * - ``test=axil``, both divider phases
     - write orders, byte strobes, unused and DECERR addresses, partial partition write, forwarding to every partition, write before read, parallel partitions, AXI reset and core reset in the middle of forwarded accesses, accesses in the first cycle after each reset, the round trip
   * - ``tb_four_state.v`` (Icarus)
     - every control output known after reset
