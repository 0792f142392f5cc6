Latten-DRX interface
====================

This manual gives what is seen at the pins and in the registers of both
levels, the receive partition ``drx_rx`` and the top ``drx_top``. A
verification engineer should be able to predict every output from it and
from the reference model. Times are in cycles of ``core_clk`` (8.51 ns)
unless stated otherwise. All buses are little-endian and bit 0 is the
least significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     - core clock, 117.5 MHz; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_clk``
     - out
     - 1
     - ``axil_clk_out``
     - AXI4-Lite clock for the host, ``clk`` divided by 2
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``axil_clk``
     - AXI4-Lite reset, active low, synchronous
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``axil_clk``
     - write data and byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - write response (OKAY 00, SLVERR 10, DECERR 11)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - ``axil_clk``
     - read data and response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - read data handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - host stream data
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - host stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of a record
   * - ``rxN_adc_clk`` (N = 0 to 3)
     - in
     - 1
     - ``adc_clkN``
     - sample clock of receiver N, 16 MHz. A partition keeps every sample at up to one sample every 7 core cycles (16.79 MHz).
   * - ``rxN_adc_rst_n``
     - in
     - 1
     - async
     - reset of receiver N's sample domain, active low
   * - ``rxN_adc_i``, ``rxN_adc_q``
     - in
     - 10, 10
     - ``adc_clkN``
     - in-phase and quadrature samples, two's complement
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: every clock is ``clk`` and resets bypass their synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``core_clk``
     - scan chains; bits 4N+3 to 4N belong to partition N, bits 19 to 16 to the top

Partition ports
---------------

Every partition port is registered inside the partition, and the top
registers every signal that it sends to or receives from a partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``adc_clk``, ``adc_rst_n``
     - in
     - 1, 1
     - sample clock and its reset
   * - ``adc_i``, ``adc_q``
     - in
     - 10, 10
     - samples, captured on the rising edge of ``adc_clk``
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - configuration request strobe and direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - byte address within the 256-byte window, write data
   * - ``cfg_ready``
     - out
     - 1
     - the partition accepts requests
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - response strobe and read data
   * - ``desc_valid``, ``desc_data``
     - out
     - 1, 50
     - packet descriptor: finished, notice or cancel
   * - ``release_valid``, ``release_slot``
     - in
     - 1, 3
     - slot release
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 11
     - buffer read request; address is slot (10:8) and word (7:0)
   * - ``rd_data``
     - out
     - 32
     - buffer read data
   * - ``time_count``
     - in
     - 20
     - time base from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - scan controls and chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Configuration bus
~~~~~~~~~~~~~~~~~

A request is a one-cycle pulse of ``cfg_valid`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The partition accepts it only in a cycle
in which ``cfg_ready`` is 1, and ``cfg_ready`` is 0 while the
partition's synchronized core reset is active. Every accepted request
gives exactly one ``cfg_rvalid`` pulse, in order, between 2 and 8 cycles
after the request cycle. For a read, ``cfg_rdata`` holds the register; for
a write it is 0, and the write has taken effect by the response cycle.
The requester keeps at most one request outstanding. Bits 1:0 of
``cfg_addr`` are ignored. Reads of unused or reserved addresses return 0,
and writes to them and to read-only registers have no effect.
``cfg_rdata`` is 0 in every cycle without ``cfg_rvalid``.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``RX_ID``
     - RO
     - 0x4452_5801
     - identification
   * - 0x04
     - ``RX_CTRL``
     - RW
     - 0
     - bit 0 ``enable``: detection runs; bits 15:8 ``channel_mask``: a 1 arms the channel for detection
   * - 0x08
     - ``AA_ENABLE``
     - RW
     - 0
     - bits 3:0: a 1 enables access address k
   * - 0x10 + 4k (k = 0 to 3)
     - ``AA_k``
     - RW
     - 0
     - access address k, bits 31:0, transmitted bit 0 first
   * - 0x20 + 4m (m = 0 to 7)
     - ``CHAN_INDEX_m``
     - RW
     - 0
     - bits 5:0: the BLE channel index (0 to 39) carried by channel m, for dewhitening
   * - 0x40
     - ``AA_THRESHOLD``
     - RW
     - 0
     - bits 1:0: the number of bit errors (0 to 3) that an access-address match may have; bits 31:2 read 0
   * - 0x44
     - ``RX_STATUS``
     - RO
     - 0
     - bits 7:0 slots in use; bits 15:8 channels with an open packet
   * - 0x48
     - ``FIFO_OVERFLOW_COUNT``
     - RO
     - 0
     - samples lost to a full sample FIFO, saturating at 0xFFFF_FFFF
   * - 0x4C
     - ``DROP_COUNT``
     - RO
     - 0
     - packets dropped for want of a free slot, saturating
   * - 0x50
     - ``PACKET_COUNT``
     - RO
     - 0
     - finished descriptors posted, wrapping
   * - 0x54
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples taken from the sample FIFO by the filter bank, wrapping
   * - 0x58
     - ``COUNT_CLEAR``
     - WO
     - \-
     - writing bit 0 clears ``FIFO_OVERFLOW_COUNT``, bit 1 ``DROP_COUNT``, bit 2 ``PACKET_COUNT``, bit 3 ``SAMPLE_COUNT``

Channel m of a partition is centred at (2m + 1 - ``CHANNELS``) MHz from the
centre of its window, so with 8 channels channel 0 is at -7 MHz and
channel 7 at +7 MHz. In a partition built with ``CHANNELS`` = 4, bits
15:12 of ``RX_CTRL`` and ``CHAN_INDEX_4`` to ``CHAN_INDEX_7`` hold what is
written and have no effect, and bits 15:12 of ``RX_STATUS`` read 0.

Bit-error threshold
~~~~~~~~~~~~~~~~~~~

A history matches an enabled access address when the two differ in at
most ``AA_THRESHOLD`` bits, so at the reset value a match needs all 32
bits equal. A written value applies from the first frame whose channel 0
symbol the detector takes after the write's response, as the masks do,
and a packet already open does not read it. Software that wants no
decision window to see two values writes the register while ``enable`` is
clear. Each partition has its own register, and partitions may hold
different values. Only the core reset clears it.

Accepting errors restricts the addresses that may be enabled together at
threshold t:

- Enabled addresses must differ in at least 2t + 1 bits (7 at threshold
  3). Otherwise one history can lie within t bits of two of them.
- The history s symbols before address a ends holds the last bits of the
  preamble, the first 32 - s bits of a and, for s over 8, s - 8 air bits
  that are not known in advance. With d known bits differing from an
  enabled address b and u unknown bits, the chance that a packet opens
  early on b on one phase is the sum over e from 0 to t - d of
  C(u, e) / 2^u. A threshold at which an address reaches its own shifted
  history with u = 0 must not be used with that address, since every
  packet on it then opens early. For example, 0x08155555 lies 3 bits from
  its own history 2 symbols early. ``python3 eco/cases.py table`` lists
  the pairs of a table that come within reach.

Noise alone opens packets. A random history lies within t bits of one
address with a probability of the sum over e from 0 to t of
C(32, e) / 2^32, and each channel gives 4 million histories a second (one
per phase and symbol). A partition with 8 channels and 4 addresses
enabled therefore opens, on noise:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Chance per history and address
     - False packets per second and partition
   * - 0
     - 2.3e-10
     - 0.03
   * - 1
     - 7.7e-9
     - 1.0
   * - 2
     - 1.2e-7
     - 15.8
   * - 3
     - 1.3e-6
     - 164

The rate scales with the number of enabled channels and addresses. A
false packet holds its channel and a slot for 16 + 8L + 24 soft bits, with
L read from noise, about 1.06 ms on average, so at threshold 3 a real
packet finds its channel busy on one receiver about 2% of the time. False
packets count in ``PACKET_COUNT``, or in ``DROP_COUNT`` when no slot is
free, and leave as records with ``crc_ok`` 0 that count in
``CRC_FAIL_COUNT``.

Descriptor
~~~~~~~~~~

``desc_valid`` is a one-cycle pulse, and ``desc_data`` is 0 in every other
cycle. A partition posts at most one descriptor a cycle, of three kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``length``
     - ``truncated``
     - Posted
     - Other fields
   * - finished
     - 40 to 2,048
     - as below
     - when the capture of a slot has ended and its SNR is known
     - as below
   * - notice
     - 0
     - 0
     - after the capture opens a slot
     - ``slot``, ``aa_index``, ``channel`` and ``timestamp`` of the new packet; ``snr`` and ``overflow`` 0
   * - cancel
     - 0
     - 1
     - after a receive clear aborts slots whose notice was posted
     - ``snr`` holds the mask of those slots (bit s for slot s) and ``slot`` the lowest of them; every other field 0

A finished descriptor goes out first in its cycle. In a cycle without one
the partition posts a cancel when one is due, and otherwise the notice of
the lowest slot whose notice is still to go. A receive clear withdraws the
notices not yet posted of the slots that it aborts and collects the slots
whose notice was posted into one cancel. A slot can be opened again only
after the clear has ended, and the cancel goes ahead of every notice, so
the top sees a slot's cancel before its next notice. A finished
descriptor is never preceded by a cancel of its slot, and no notice is
posted for a packet dropped for want of a slot.

A partition holds at most eight slots that the top has not released, so
no finished descriptor ever meets a full queue in the top. The fields of
a finished descriptor are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``slot``
     - slot that holds the soft bits
   * - 4:3
     - ``aa_index``
     - matched access address
   * - 7:5
     - ``channel``
     - channel of the partition
   * - 27:8
     - ``timestamp``
     - ``time_count`` at the first bit of the access address
   * - 35:28
     - ``snr``
     - SNR estimate over the captured soft bits
   * - 47:36
     - ``length``
     - soft bits captured, 40 to 2,048
   * - 48
     - ``truncated``
     - the header gave more than 2,048 soft bits
   * - 49
     - ``overflow``
     - the sample FIFO overflowed while the packet was captured

The timestamp lies within 118 cycles (one symbol) of the cycle in which
the first sample of the first access-address bit reached the ADC pins,
with the ADC at 16 MS/s. With one sample every 7 cycles it falls up to
176 cycles further back.

Buffer and read port
~~~~~~~~~~~~~~~~~~~~

Slot s holds 256 words at buffer word address 256 s. Soft bit i of a
packet (bit 0 is the first header bit, after the access address) is
stored in word i / 8 of its slot, bits 4 (i mod 8) + 3 to 4 (i mod 8), as
a 4-bit two's complement value from -7 to +7. Positive values mean bit 1.
Nibbles past the end of a packet in its last word are 0.

A read is ``rd_en`` with ``rd_addr`` in one cycle. If the partition
samples ``rd_addr`` at clock edge n, ``rd_data`` holds the word from edge
n + 3 until edge n + 4, so the fixed latency is three cycles and one read
can be issued every cycle. ``rd_data`` is 0 three cycles after a cycle
without ``rd_en``. The top reads only slots whose descriptor has been
posted and not yet released, and capture writes only free slots, so the
two ports of a buffer SRAM never meet on one address.

Slot release
~~~~~~~~~~~~

``release_valid`` for one cycle with ``release_slot`` frees that slot. A
release of a slot that is already free has no effect. A released slot can
be allocated again from the next cycle on. The top releases the slots of a
group when it has combined them, and the slot of a late copy without a
record (Grouping).

Top registers
-------------

The AXI4-Lite address space is 4 KB. The top's own registers lie at
0x000 to 0x0FF. Partition N's 256-byte window lies at 0x100 (N + 1), and a
request to it is forwarded whole to that partition's configuration bus,
with ``cfg_addr`` set to the address's low 8 bits. Addresses from 0x500
on are answered DECERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x4452_5854
     - identification
   * - 0x004
     - ``TOP_CTRL``
     - RW
     - 0
     - bit 0 ``enable``: the matcher takes finished descriptors; bit 1 ``no_wait``: 1 ignores notices, so groups close on ``HOLD_TIME`` alone
   * - 0x008
     - ``HOLD_TIME``
     - RW
     - 0x0C0
     - bits 11:0: a group closes no earlier than 16 x ``HOLD_TIME`` cycles after its first copy. A new value applies at once to every group still in its hold.
   * - 0x010 + 4k (k = 0 to 3)
     - ``CRC_INIT_k``
     - RW
     - 0x55_5555
     - bits 23:0: CRC-24 initial value for access address k
   * - 0x020 + 4m (m = 0 to 7)
     - ``TOP_CHAN_INDEX_m``
     - RW
     - 0
     - bits 5:0: BLE channel index of channel m, for dewhitening
   * - 0x040
     - ``RECORD_COUNT``
     - RO
     - 0
     - records written to the output buffer, wrapping
   * - 0x044
     - ``CRC_FAIL_COUNT``
     - RO
     - 0
     - records whose CRC failed, wrapping
   * - 0x048
     - ``COMBINE_CYCLES``
     - RO
     - 0
     - bits 8:0: cycles from the last group's first read to its record being complete in the output buffer
   * - 0x04C
     - ``TOP_STATUS``
     - RO
     - 0
     - bits 3:0 groups open and bits 7:4 groups closed and waiting, both saturating at 15; bit 8 output buffer full
   * - 0x050
     - ``LATE_COPY_COUNT``
     - RO
     - 0
     - copies released without a record because their group had closed, wrapping

With the reset values a group that waits for no copy closes about 26 us
after its first copy. With ``HOLD_TIME`` at 0 the median record leaves
about 1 us after its last copy (an estimate from models).

Top registers take byte strobes: only bytes whose ``WSTRB`` bit is 1 are
written. Reads of unused addresses in 0x000 to 0x0FF return 0 with OKAY.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The write address and write data may arrive in either order, or
  together. The slave takes each when it has no write of its own pending
  and performs the write once it holds both.
- The slave holds at most one write and one read. When a complete write
  and a read are both waiting for a partition's bus in the same cycle, the
  write goes first. Otherwise requests are served in the order in which
  they became complete. A read of a top register that completes in the
  same ``axil_clk`` cycle as a write to it returns the value from before
  the write.
- A write to a partition window with ``WSTRB`` other than 1111 is answered
  SLVERR and is not forwarded.
- A response from a partition for which no request is outstanding is
  dropped.
- Every response (B or R) is held until its ready is seen.

The slave sees ``rst_n`` only through a two-stage synchronizer on
``axil_clk``. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
fall at the second rising edge of ``axil_clk`` after ``rst_n`` falls, or at
the third when ``rst_n`` falls within a flop's setup window of an edge, so
a transfer can still be taken at that edge. They rise again at the second
(or third) edge after ``rst_n`` rises. Every access taken is answered
once. An access from 0x500 on is answered DECERR as usual, and a
top-register access OKAY. A write to a top register made after
``rst_n`` fell has no effect, and a read returns, bit by bit, the
register's value or its reset value. An access to a partition window is
answered OKAY if the partition's response had passed the top's port
register when ``rst_n`` fell, and SLVERR otherwise.

The slave samples ``s_axil_aresetn`` at every rising edge of ``axil_clk``.
The first edge at which it is low clears the slave. The readies,
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from that edge, and held
accesses and responses not yet taken are dropped. The readies return at
the first edge at which ``s_axil_aresetn`` is sampled high. Apart from the
slave, only the pending and outstanding flags of the forwarding to the
partitions change. A complete write that the reset meets takes effect
whole or not at all. It takes effect whole if the slave issued it before
the edge that samples the reset low, and not at all otherwise. The slave
issues a write at the edge after it holds both its address and its data,
or later while a read of the same partition is in flight. An issued
forwarded write completes in its partition, and its response is dropped.

Grouping
--------

The top groups the copies of a packet by their finished descriptors. A
copy joins an open group with the same address index and channel whose
first copy's timestamp lies within 470 cycles (4 us) of its own, modulo
2^20, and which has no copy from that partition yet. Where several open
groups qualify, it joins the one in the lowest entry of the 16-entry group
table at or after the entry of the oldest group still in its hold, else
the one in the lowest entry. Otherwise it opens a new group, so a group
whose copies have all been withdrawn never forms.

A finished descriptor that joins an open group is taken when it reaches
the matcher, even while every entry of the group table is in use. The
table is used as a ring, so a new group takes the entry after the one
opened last, and a descriptor that must open a group waits in its
partition's queue while that entry is in use, even if another entry is
free. The entries freed then go to the waiting partitions in turn, so a
waiting partition opens its group within the next four entries freed.
Each partition's queue is taken in order.

A copy is under way from its notice until the matcher takes its finished
descriptor from the queue, or until a cancel withdraws it. An open group
may close when both of these hold:

- 16 x ``HOLD_TIME`` cycles have passed since its first copy opened it;
- no partition without a copy in the group has a copy under way with the
  group's address index and channel and a timestamp within 470 cycles of
  the group's, or the group may close early (below), or its first copy's
  timestamp is 2^18 cycles (2,231 us) old.

A capture is never longer than (32 + 2,048) symbols, about 244,400 cycles,
so only a copy whose cancel was lost could reach that age. A group may
close early while copies are under way when the largest set of its copies
that agree on one length B (in soft bits) is larger than the number of
partitions awaited, and ``time_count`` is at least 118 x (32 + B) + 1,536
cycles past the group's timestamp, modulo 2^20. By then a copy under way
that read the same length would have posted, so one still under way read
a longer length and is outvoted.

A group closes a few tens of cycles after its rule holds when no copy is
under way, and within about 6.1 us otherwise. Groups close in the order in
which the matcher finds their rules holding, which can differ from the
order in which they opened. When a group closes with copies still under
way, those copies are late. A late copy stays under way, so another open
group with the same key also waits for it or closes early by the same
rule. When its finished descriptor arrives, the top forms no group,
releases its slot without a record and counts it in ``LATE_COPY_COUNT``.

With ``no_wait`` at 1 notices are ignored, so a group closes on its hold
alone, 16 x ``HOLD_TIME`` + 1 to about 16 x ``HOLD_TIME`` + 34 cycles after
its first copy opened it, and copies already late are still released.
Notices and cancels are taken whatever the value of ``enable``.

Host stream
-----------

Each combined packet is one record of 3 header words and P payload
words, with ``m_axis_tlast`` on the last word. The stream follows AXI4-
Stream rules: a word moves when ``m_axis_tvalid`` and ``m_axis_tready``
are both 1, and ``m_axis_tvalid``, once 1, stays 1 with the same data
until the word moves. Records leave in the order in which their groups
closed.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 11:0
     - ``length``: soft bits combined, from 40 to 2,048
   * - 0
     - 14:12
     - ``channel``
   * - 0
     - 16:15
     - ``aa_index``
   * - 0
     - 20:17
     - ``copies``: bit N set when partition N contributed
   * - 0
     - 21
     - ``crc_ok``
   * - 0
     - 22
     - ``truncated``: the combined header gave L over 251
   * - 0
     - 23
     - ``overflow``: some copy saw a sample FIFO overflow
   * - 0
     - 31:24
     - P, the number of payload words, ceil(``length`` / 32)
   * - 1
     - 19:0
     - ``timestamp`` of the group's first copy
   * - 1
     - 31:20
     - 0
   * - 2
     - 8N+7:8N
     - ``snr`` of partition N's copy, 0 when absent
   * - 3 to 2 + P
     - 31:0
     - dewhitened hard bits; PDU bit i is in payload word i / 32, bit i mod 32

The PDU bits are the header, payload and CRC in the order sent. Bits past
``length`` in the last payload word are 0. ``crc_ok`` is forced to 0 in a
record whose length was clamped below the one its combined header gives,
which includes every header over 2,048 soft bits. A record whose combined
header fits takes ``crc_ok`` from its CRC, even when a copy was truncated.

Order and collisions
--------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Case
     - Outcome
   * - AXI4-Lite
     - write address and data in different cycles or orders
     - the write happens when both have been taken
   * - AXI4-Lite
     - read and write complete in the same cycle
     - the write is forwarded first, then the read
   * - AXI4-Lite
     - read and write of one top register complete in the same cycle
     - the read returns the value from before the write
   * - Partition buffer SRAM
     - capture writer and top reader
     - never on one address: the top reads only posted, unreleased slots
   * - Output buffer SRAM
     - record writer and stream reader in one cycle on the same SRAM
     - the write wins and the read waits one cycle
   * - Detector
     - two matches on one channel within one decision window
     - one packet opens, on the match with fewest bit errors, then largest eye metric, then lowest phase, then lowest address index
   * - Detector
     - a match on a channel with an open packet
     - ignored
   * - Detector
     - ``enable``, a channel's ``channel_mask`` bit or an address's ``AA_ENABLE`` bit cleared under a packet pending or open on that channel or address
     - the packet is still captured and posted
   * - Detector
     - ``AA_THRESHOLD`` written while a channel's decision window is open
     - candidates of the frames before the new value applies are kept, later frames are compared under the new value, and the window decides among all of them, so a lowered threshold can still open a packet on a candidate that the new value would refuse
   * - Detector
     - two enabled addresses fewer than 2t + 1 bits apart at threshold t
     - a copy opens on whichever address its own bit errors bring closer, so the copies of one packet may open on different indices and leave as separate records, one checked with the wrong ``CRC_INIT_k``
   * - Detector
     - a history before the address ends lies within the threshold of an enabled address
     - the packet opens there, early, and its record fails CRC; the real address then meets an open channel and is ignored
   * - Capture
     - a match with no free slot
     - packet dropped, ``DROP_COUNT`` incremented
   * - Matcher
     - a finished descriptor against a full queue
     - cannot occur: each partition holds at most eight unreleased slots
   * - Matcher
     - descriptors of several partitions waiting to open groups on a full table
     - the freed entries go to them in turn, and joining copies are taken meanwhile
   * - Matcher
     - two copies from one partition that fit one group
     - the second opens a group of its own
   * - Matcher
     - a copy that fits two open groups
     - it joins the lowest table entry at or after that of the oldest group still in its hold, else the lowest entry
   * - Matcher
     - a finished copy of a partition whose group has closed while it was under way
     - its slot is released without a record and ``LATE_COPY_COUNT`` counts it
   * - Matcher
     - groups whose rules hold in a different order from their opening
     - they close in the order in which the matcher finds them, and records leave in closing order
   * - Matcher
     - two good copies and two copies truncated at 2,048 soft bits under way together
     - the truncated copies agree with each other, so the one that posts second can be outvoted and released late; the record's ``copies`` field may hold either outcome
   * - Slot release
     - a late copy's release while the combiner releases a group
     - the combiner's goes out, the late copy's in a later cycle
   * - Matcher
     - copies exactly 470 cycles apart
     - they match; tests keep copies at least 0.5 us inside or outside the window
   * - Slot release
     - release of a free slot
     - no effect

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 32 cycles of ``core_clk``, and 4 cycles of every running ADC clock
     - clears all core logic of the top and the partitions, every register, queue, group, record and counter, both sides of every sample FIFO, and the pending and outstanding flags of the forwarding to the partitions. ``cfg_ready`` and ``m_axis_tvalid`` fall as ``rst_n`` is asserted, without waiting for a clock edge. The AXI4-Lite slave itself is not cleared, and its readies fall at an ``axil_clk`` edge (AXI4-Lite behaviour). ``axil_clk`` keeps running.
   * - ``s_axil_aresetn``
     - 16 cycles of ``axil_clk``
     - clears the AXI4-Lite slave at the first ``axil_clk`` edge that samples it low: held accesses, responses not yet taken, and the pending and outstanding flags of the forwarding. A write that the slave has issued completes whole, and the response of a forwarded access in flight is dropped. Nothing else changes.
   * - ``rxN_adc_rst_n``
     - 4 cycles of ``rxN_adc_clk``
     - flushes receiver N's sample FIFO on both sides, clears its filter bank, FFT, demodulator and detector state, and aborts every packet being captured on receiver N, freeing its slots without a finished descriptor. A cancel withdraws those whose notice was posted, so that groups waiting for them can close. Registers, counters, posted descriptors and the other receivers are untouched. A packet whose access address began a few symbols before the reset ended may still be detected from the samples that follow, since the filter bank's delay puts the first decisions after the reset into the oldest places of the detector's history.

``rst_n`` and ``rxN_adc_rst_n`` are asserted asynchronously and released
through a synchronizer in each domain. An ADC reset reaches the core side
of its partition as the receive clear, two or three ``core_clk`` edges
after the pin, and the write side of its sample FIFO is reset only from
then on, so ``SAMPLE_COUNT`` and ``FIFO_OVERFLOW_COUNT`` change only at
``core_clk`` edges. After ``rst_n`` and ``rxN_adc_rst_n`` are both high,
the first sample that receiver N keeps is the one on the third rising edge
of ``rxN_adc_clk`` (the fourth when the later release falls within a
flop's setup window of an edge), and frame 0 of its channelizer starts
with that sample. The AXI4-Lite reset follows the AXI rule and is sampled
on ``axil_clk``. While ``test_mode`` is 1, every reset synchronizer and
the register that samples ``s_axil_aresetn`` pass their reset port
straight through.
