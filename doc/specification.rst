Latten-DRX specification
========================

Latten-DRX is the four-receiver Bluetooth LE diversity-combining baseband
of a monitoring probe chip, in IHP SG13G2 at 117.5 MHz. Four identical
receive partitions (``drx_rx``, instances ``u_rx0`` to ``u_rx3``) each
take 10-bit I/Q at 16 MS/s from one antenna, split the 16 MHz window into
eight 2 MHz channels, demodulate GFSK into 4-bit soft bits, detect
configured access addresses and store each packet's soft bits in their
own buffer. The top (``drx_top``) groups the copies of one packet that
the four receivers caught, weights their soft bits by SNR, sums them,
dewhitens the result, checks its CRC-24 and streams one record per packet
to the host. Pins, registers and formats are given in the Latten-DRX
interface manual; this manual gives the function, the clocking and the
physical plan.

Each partition has four two-port 512x32 SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) and the top two single-port 512x32
SRAMs (``RM_IHPSG13_1P_512x32_c2_bm_bist``), 18 in all.

Sizing parameter
----------------

``CHANNELS`` is the number of channels per receiver, 4 or 8 (the FFT
needs a power of two), with a default of 8. The window is 2 MHz x
``CHANNELS`` wide, and the sample rate and the throughput scale with it.
The memories do not change with it. The value chosen for the design, and
the cell counts that decided it, are recorded in the run table.

RTL freeze
----------

The RTL is frozen at commit ``c48a850``. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The first full layout pass of both levels (runs
``drx_rx_route_01``, ``drx_rx_route_02`` and ``drx_top_route_01``) called
for no RTL change.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``drx_out_buffer``
     - Each output SRAM's controls, address and write data come from
       registers beside its pins, one cycle after the write and read
       decisions. The read path gains one stage to match.
     - Sign-off of ``drx_top_route_03``: setup -1.716 ns at the slow
       corner from ``u_combiner.write_valid`` through the address
       multiplexer to ``A_ADDR[0]`` of ``u_out_buffer.u_sram_0``
       (7.989 ns), since one register drives the address multiplexers
       of both SRAMs, which stand a millimetre apart.
   * - ``drx_combiner``
     - The weighted sum is formed in two registered steps, pairs of
       copies first. The read loop takes the spare cycle and stands at
       its limit of 7.
     - Extraction of ``drx_top_route_04`` after its detailed route:
       setup -0.80 ns at the slow corner from ``u_combiner.rd_data_in``
       through the four-copy sum (5.7 ns of logic) and 260 fF of wire to
       ``u_combiner.hard[2]``; repair on the routed wires reached
       -0.32 ns, since the copies arrive from partitions up to 4.7 mm
       apart.
   * - ``drx_aa_compare``, ``drx_aa_detect``, ``drx_rx_regs``, ``drx_rx``
     - The comparator counts differing bits and matches up to the
       bit-error threshold ``AA_THRESHOLD`` (0 to 3), which the detector
       holds for each frame.
     - The late change: the detector accepts a programmable 0 to 3 bit
       errors in the access address, set through the partition's
       configuration bus (Latten-DRX access-address bit-error ECO).
   * - ``drx_capture``, ``drx_matcher``, ``drx_combiner``, ``drx_top_regs``, ``drx_top``
     - Each partition posts a notice when it opens a packet and a cancel
       when a receive clear aborts one. The matcher waits for the copies
       under way before it closes a group, closes early when the copies
       that agree on a length outnumber those awaited, releases an
       outvoted copy without a record and closes groups in any order.
       The record's ``truncated`` bit comes from the combined header.
       ``TOP_CTRL.no_wait`` and ``LATE_COPY_COUNT`` are added.
     - Design review, case S2: a copy that reads a wrong length bit posts
       far earlier or later than the others, forms a group of its own,
       and the host receives two records for one packet
       (Latten-DRX header-error ECO).

Both changes keep every pin of both levels. The figures that decided the
form of the second, and the alternatives turned down, are given in the
Latten-DRX header-error ECO manual, sections The failure and Costs and
the alternatives turned down.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port ``clk``
     - 8.51 ns
     - all core logic of both levels
   * - ``axil_clk``
     - ``core_clk`` divided by 2 in the top
     - 17.02 ns
     - AXI4-Lite slave; its rising edges coincide with rising edges of ``core_clk``
   * - ``axil_clk_out``
     - forwarded on output port ``axil_clk``
     - 17.02 ns
     - the host's AXI4-Lite clock; AXI4-Lite port delays refer to it
   * - ``adc_clk0`` to ``adc_clk3``
     - ports ``rx0_adc_clk`` to ``rx3_adc_clk`` (``adc_clk`` in the partition)
     - 62.5 ns
     - sample capture and the write side of each sample FIFO
   * - ``core_clk`` in scan shift
     - port ``clk``
     - 40 ns
     - every domain, through the test multiplexers

``core_clk`` and ``axil_clk`` form one synchronous family, and paths
between them are timed. The ADC clocks are asynchronous to everything else
and to each other. Data crosses from each ADC domain to ``core_clk`` only
through the sample FIFO, whose Gray-coded pointers pass two-flop
synchronizers.

The divide-by-2 flop that makes ``axil_clk`` has no functional reset and
runs through every reset, so that ``rst_n`` never shortens or stops the
AXI4-Lite clock. Both starting phases are legal. Simulation starts it from
a random value (Verilator) or sets it explicitly (the four-state check).

In test mode (``test_mode`` = 1) a clock multiplexer in each partition
selects ``clk`` in place of ``adc_clk``, and one in the top selects
``clk`` in place of the divided clock, so every scan chain shifts on
``core_clk``. Timing in the scan-shift mode holds ``test_mode`` at 1 and
leaves ``scan_en`` free, so that both shift paths and capture paths,
including those between former clock domains, are timed at 25 MHz, with no
asynchronous clock groups.

Resets
------

Each reset's effect and minimum length are given in the interface manual.
``rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer on ``core_clk`` in the top and in each partition.
Inside a partition it also resets both sides of the sample FIFO: the read
side runs on the partition's core reset, and the write side's reset
passes a reset synchronizer on ``adc_clk``. The AXI4-Lite slave sees
``rst_n`` only through a two-flop synchronizer on ``axil_clk`` that has no
reset of its own, so its readies change only at ``axil_clk`` edges.

``s_axil_aresetn`` is synchronous to ``axil_clk``. The slave takes it as
a synchronous reset of its flags, and the readies and the forwarding unit
read a register of it on ``axil_clk``, so no register of either clock sees
it between ``axil_clk`` edges. The slave's address and data registers have
no reset, so a write already issued reaches the core whole.

An ADC reset, synchronized into ``core_clk`` by a two-flop synchronizer,
becomes the partition's receive clear. It is a synchronous clear of the
sample FIFO's read pointer, the filter bank, FFT, demodulator, detector
and the capture of open packets, and it masks the FIFO's overflow events.
The FIFO's write side is reset only once the receive clear is 1, so the
read side never sees the write pointer jump back, and it is released by
the ADC reset itself, so the release alone sets the first sample kept.
The receive clear frees the slots of aborted packets, posts a cancel of
those whose notice was posted, and leaves registers, counters, posted
descriptors and the buffer read path untouched. The other receivers never
see it.

Every reset synchronizer takes ``test_mode`` and passes its reset port
straight through while ``test_mode`` is 1, as does the register of
``s_axil_aresetn``, so that no scan pattern can reset a chain.
``cfg_ready`` is 0 during a partition's core reset and ``m_axis_tvalid``
during the top's, both from the assertion of ``rst_n``. The AXI4-Lite
ready outputs are 0 from the first ``axil_clk`` edge that samples
``s_axil_aresetn`` low, and from the second or third ``axil_clk`` edge
after ``rst_n`` falls. The slave itself stays out of the core reset, so an
access that it takes between the fall of ``rst_n`` and that edge is still
answered: a top-register write then has no effect, and a forwarded access
whose response has not reached the top is answered SLVERR (interface
manual, AXI4-Lite behaviour).

Receive partition
-----------------

A partition takes one complex sample every 7 core cycles at most
(117.5 MHz / 7 = 16.79 MS/s, 4.9% above the ADC rate). Every unit is
scheduled on this 7-cycle sample slot. A frame is the filter bank's
output for one decimation step, one sample per channel, every 4 input
samples (28 cycles at full rate).

Sample capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

``adc_i`` and ``adc_q`` are registered on ``adc_clk`` and written into an
8-entry asynchronous FIFO. The core side reads it first-word fall-through.
A sample that meets a full FIFO is lost and counted in
``FIFO_OVERFLOW_COUNT``, and the capture marks any open packet with
``overflow``.

Channelizer
~~~~~~~~~~~

A 2x-oversampled polyphase filter bank of ``CHANNELS`` branches, with
decimation ``CHANNELS`` / 2 and a prototype low-pass filter of 8 taps per
branch, feeds a ``CHANNELS``-point FFT. The delay line is a register
array. Three complex-by-real multiply-accumulate units serve the 16 taps
that each input sample needs; every multiplier's product is registered
before its accumulator. The FFT is a time-shared radix-2 butterfly with
the frame rotation that 2x oversampling needs. The bank is odd-stacked:
channel m is centred at (2m + 1 - ``CHANNELS``) MHz from the window
centre, so that the window holds exactly ``CHANNELS`` whole channels and
none straddles the Nyquist edge. The window centre is set 1 MHz off a BLE
channel. Each frame gives one complex sample per channel, at 4 MS/s, with
the channel's centre moved to 0 Hz. The fixed-point design is given under
Unit numerics.

Demodulator
~~~~~~~~~~~

A pipelined CORDIC gives each channel sample's phase, and the phase step
from the channel's previous sample is its instantaneous frequency. A
per-channel frequency offset is subtracted from it. The offset estimate is
the midpoint of two running means of the symbol-integrated frequency, one
over symbols decided 1 and one over symbols decided 0, so that an
address or payload with unequal numbers of ones and zeros does not bias
it. Symbols within three soft steps of the estimate do not update the
means, and a corrected symbol of more than 384 units (375 kHz), which only
noise with no settled packet produces, clears both. A mean that an earlier
signal left beyond a new packet's level is corrected by the packet's own
symbols close to the estimate. Once a few of them arrive without a clear
symbol of that mean's class, each one updates that mean, and the estimate
reaches the packet within its preamble (Demodulator unit manual, Stale
means). The estimate is frozen while a packet is
pending or open on the channel.

The corrected frequency is summed over one symbol (4 samples at
1 Msym/s). Each frame completes the symbol of one of the 4 sampling
phases, phase = frame number mod 4, for every channel. The sum is
quantized to a 4-bit soft bit from -7 to +7; the hard bit is 1 when the
soft bit is positive. An eye metric per channel and phase, a running mean
of the soft bit's magnitude, ranks phases for the detector.

Access-address detector
~~~~~~~~~~~~~~~~~~~~~~~

Each channel and sampling phase keeps a 32-bit history of hard
decisions, newest bit in bit 31, so that after an access address has been
received the history equals it. Four comparators, one for each configured
address, are time-shared over channels and phases. The comparator is its
own module. It counts the bits in which the history differs from the
address and matches when the count is at most ``AA_THRESHOLD``, so at
the reset value 0 a match needs all 32 bits equal. A channel is armed
when it is enabled in ``channel_mask``, ``enable`` is set and no packet is
pending or open on it.

The first match on an armed channel makes it pending. Matches on that
channel in the same frame and the three frames after it are collected,
since together these frames complete every sampling phase once. At the end
of the third frame the packet opens on the candidate with fewest bit
errors, then the largest eye metric, then the lowest phase, then the
lowest address index. No payload symbol is lost, because the first header
symbol of any candidate phase ends four frames after that phase's match.
The timestamp is the match cycle referred back to the first bit of the
access address.

Capture
~~~~~~~

At an open the capture allocates the lowest free of the 8 slots. With no
free slot the packet is dropped and counted, and the channel is armed
again. The capture packs 8 soft bits of the chosen phase into each
32-bit word and writes it to the slot. It dewhitens the first 16 hard
bits (the PDU header), using the channel's BLE index from
``CHAN_INDEX_m``, to learn the payload length L from header bits 15:8,
and stops after 16 + 8L + 24 soft bits. This fills a 2,048-bit slot at
L = 251. A packet with L over 251 is cut at 2,048 soft bits and marked
truncated. The channel is then armed again and the descriptor is posted.
At the open the capture also posts a notice of the new packet, and a
receive clear that aborts packets whose notice was posted is followed by
a cancel of them (interface manual, Descriptor).

The SNR estimate uses the captured soft bits only. With n soft bits s,
A = sum \|s\| and B = sum s^2, the descriptor's SNR is

   snr = min(255, floor(4 A^2 / max(1, n B - A^2)))

that is, four times the ratio of the squared mean magnitude to the
variance of the magnitude.

Buffer
~~~~~~

SRAM k holds slots 2k and 2k + 1. Port A is the capture's write port and
port B the top's read port. The read path is three cycles from port to
port: ``rd_addr`` is registered at the input, the SRAM reads on the next
edge, each SRAM's ``B_DOUT`` is registered in a flop beside its pins, and
a 4:1 multiplexer feeds the output register that drives ``rd_data``.
Clock to ``B_DOUT`` is 6.6 ns at the slow corner (6.9 ns with derate)
against 8.51 ns, so nothing but wire stands between ``B_DOUT`` and its
register.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The register file answers the configuration bus as the interface manual
describes. Counters saturate or wrap as listed there.

Top
---

Time base
~~~~~~~~~

A free-running 20-bit count of core cycles (wrapping every 8.9 ms) is
registered out to all four partitions with equal delay.

Matcher
~~~~~~~

Each partition's finished descriptors enter a queue of 8 entries. The
matcher takes one descriptor at a time, from the queues in turn, and
groups copies by access-address index, channel and timestamp as they
arrive (interface manual, Grouping): a copy joins an open group with the
same index and channel whose first copy's timestamp differs from its own
by at most 470 cycles (4 us) modulo 2^20, and which has no copy from that
partition yet. Otherwise it opens a new group in the group table of 16
entries. A group closes once 16 x ``HOLD_TIME`` cycles have passed since
its first copy arrived and no copy that fits it is under way. With copies
under way it closes, once the hold has passed, by the early-close rule
or when its timestamp is 2^18 cycles old. It closes whether or not the combiner is free.
``HOLD_TIME`` has 12 bits, so the hold is at most 65,520 cycles, far
below half the timestamp wrap (2^19 cycles). Closed groups wait in
closing order for the combiner, which releases their slots when it has
read them, and their entries are then free.

A descriptor that joins an open group needs no entry, so it is taken even
while every entry is in use. The table is a ring in opening order, and one
that must open a group waits in its queue while the entry after the one
opened last is in use, even if another is free. The other queues are
served meanwhile.
The first partition whose descriptor waits for an entry is owed the next
one freed, and until it has taken it, the other partitions' descriptors
may join groups but not open them. Freed entries therefore go to the
waiting partitions in turn, and a partition that waits for an entry takes
one of the next four freed, whatever the combiner's period.

Partitions must be configured with the same address table and channel
indices, since the top groups by address index and channel.

Combiner
~~~~~~~~

The combiner reads the slots of a group in lockstep, one word a cycle
from each contributing partition at the same word offset. Each copy's
4-bit weight is

   weight = min(15, max(1, floor((snr + 8) / 16)))

The weighted sum of the copies' soft bits is formed for all 8 soft bits
of a word in two registered steps. Copies 0 and 1, and copies 2 and 3,
are summed in pairs beside their partitions, and the next cycle adds the
two pair sums. The sign of the sum is the hard bit: a sum above 0 gives
1, a sum of 0 or below gives 0. A copy contributes zeros past its own
length.

The number of soft bits combined is 16 + 8L + 24, with L from the
combined and dewhitened header, clamped to 2,048 and to the longest copy's
length, so a read never leaves its slot. The record is marked truncated
when the combined header gives L over 251, so a copy that read a long
length cannot mark a good record. From the top's ``rd_addr``
register to the registered weighted sum is 7 cycles (1 out, 3 in the
partition, 1 back into the top, 1 to weight and sum each pair, 1 to add
the pairs), the limit. A 2,048-bit
packet takes 256 read cycles, so of the 300-cycle budget 44 remain for
latency, dewhitening, CRC and the record header.

Dewhitening and CRC
~~~~~~~~~~~~~~~~~~~

Whitening is the BLE sequence (polynomial x^7 + x^4 + 1), seeded from the
channel's BLE index in ``TOP_CHAN_INDEX_m``: register position 0 is 1 and
positions 1 to 6 hold the index, most significant bit in position 1. The
CRC-24 uses polynomial x^24 + x^10 + x^9 + x^6 + x^4 + x^3 + x + 1,
preset from ``CRC_INIT_k`` of the group's address index, and covers the
header and payload; its 24 bits are sent most significant bit first. Both
run 8 bits a cycle. ``crc_ok`` is 1 when the received CRC equals the
computed one.

Output buffer and host stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two single-port SRAMs each hold four records of 128 words. Record n
goes to SRAM n mod 2, so the writer and the stream reader usually use
different SRAMs. When both need one SRAM in one cycle, the write wins and
the read waits a cycle. The SRAM's clock to ``A_DOUT`` is 6.5 ns at the
slow corner, so its output is registered before the stream's output
register. Each SRAM's controls, address and write data are registered
beside its pins, so a write or read takes effect one cycle after it is
decided. When all eight record spaces are full, the combiner waits.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave runs on ``axil_clk``. Accesses to the top's registers complete
in the top; accesses to a partition window are forwarded to that
partition's configuration bus in ``core_clk`` and answered when the
partition responds. The longest round trip to a partition is under 8
cycles of ``axil_clk``, which the 16-cycle minimum of ``s_axil_aresetn``
exceeds.

Floorplan
---------

The die is a strip with the four partitions in a row along its south
edge and the top's own logic in a strip along its north edge. Each
partition's ADC pins lie on the south edge under it, and every other pin
of the block lies in one field at the middle of the north edge.

A partition's outline follows from 52% utilization (standard cells and
macros over the core). The repaired routed partition (run
``drx_rx_route_02``) holds 782,172 um2 of standard cells, fill left out,
and 602,601 um2 of SRAMs, 53.41% of its 2,592,587 um2 core. At 52% the
core needs 2,663,025 um2. Its width stays two SRAM columns and a 170 um
channel, 1,541.28 um, so it is 458 rows (1,731.24 um) tall, 2,668,326 um2
at 51.90%. The partition is then 1,546.08 x 1,738.80 um (2,688,324 um2),
and the die, with the same margins, channels and 490 um top strip, is
6,314.40 x 2,249.10 um (14.20 mm2). The layouts from run
``drx_rx_route_03`` on use this outline. The earlier core of 445 rows
(1,682.10 um) was derived from the first synthesis with 18% assumed for
the tree, hold and repair buffers; they came to 24%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place
   * - partition core
     - 1,541.28 x 1,731.24 um (458 rows) for 52%
   * - partition SRAMs
     - two columns flush with the west and east core edges along the south edge; upper row ``MX`` (pins north, facing the logic), lower row ``R0`` (pins south) over a 61 um strip of its interface registers; each row's outer edge (the lower row's south edge, the upper row's north edge) on an edge of the global router's 7.2 um cells, since a cell that an SRAM covers in part has no vertical capacity
   * - partition pins
     - north pins in about 200 um at the middle of the north edge; ADC pins in 120 um at the middle of the south edge, under the channel between the SRAM columns
   * - partition keep-out under the north pins
     - no cells in the top 10 um of the core over 220 um centred under the north pin field, since the pins' vertical wires need every track of the global-routing cells there
   * - channel between partitions
     - 30 um, plain (no cells and no signal routing)
   * - west and east margins beside the partitions
     - 20 um, no cells and no signal routing, so that no top net leaves the strip around the partitions
   * - top strip
     - 490 um tall along the north edge
   * - output SRAMs
     - ``R0`` in the top strip's north half, 10 um under the core's north edge, one each side of the north pin field and 151 um from it; no cell rows between an SRAM and the core's north edge
   * - die
     - 6,314.40 x 2,249.10 um for 52% (aspect 2.81), margins of 20 um west, east and south

The top strip was planned at 300 um for 13,000 cells of the top's own
logic. The top came out at about 25,000 cells, whose wiring needed 81% of
a 300 um strip's horizontal tracks, so the strip was widened to 490 um to
keep half of them free. The die is therefore less elongated than the 3.5
that the chip floorplan asked for.

The top's synthesis maps the matcher as a module of its own
(``flow/drx_top/keep_matcher.tcl``), which gives 32,343 cells. Mapped
flat with the rest of the top it gave 48,331 cells, and the global route
of that netlist overflowed by 1,040 in the strip.

The top's north pin field is 400 um wide, with an output SRAM 151 um to
each side of it. A 200 um field overflowed the top's global route in the
gap between the SRAMs, where every north pin net turns south. With the
SRAMs 20 um from a 400 um field, the port buffers and the AXI4-Lite logic
crowded the gaps beside it, hold buffers stood in the row between the east
SRAM and the core's edge, and their nets crossed the SRAM, where Metal2 to
Metal4 are blocked (run ``drx_top_route_01``).

The top's clock tree drives its own registers and the output SRAMs. Each
partition's ``clk`` pin has a branch of its own from the clock port, padded
so that the pin sees the clock earlier than the top's registers by the
partition's insertion delay (the clock tree path of its slow timing view).
The ``axil_clk`` divider takes the clock at the port, and its clock input is
padded until the ``axil_clk`` registers' mean arrival meets that of the
``core_clk`` registers. The ``axil_clk`` registers have a tree of their own
behind the test multiplexer, and the ``axil_clk`` port's output buffer is
one of its leaves, so that the forwarded clock leaves with the registers'
clock. In test mode the multiplexer's ``clk`` input takes the divider's
padded clock, so that the ``axil_clk`` registers shift with the others.
The scan chains of the top end with its ``axil_clk`` registers, so that a
chain crosses into that domain once.

In the partition, the sample FIFO's test clock leg (``clk`` into the
FIFO's clock multiplexer) is taken from a leaf of the core tree with no
delay buffers of its own, so that in the shift mode the FIFO's registers
stand within the port-skew limit of the mean arrival.

Partitions route signals on Metal1 to Metal5, with Metal1 rails, Metal5
straps over the SRAMs across their Metal4 supply pins, and TopMetal1
straps that carry the partition's supply pins. The top routes signals on
Metal1 to Metal5 and carries power on TopMetal1 and TopMetal2.

Unit interfaces
---------------

Inside a partition the units pass these signals. Widths assume
``CHANNELS`` = 8; channel indices are 3 bits wide in every case. All are
in ``core_clk``. ``rx_clear`` is the receive clear, a synchronous clear
that is 1 for at least 2 cycles while the ADC reset, synchronized into
``core_clk``, is active.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - sample FIFO (``drx_adc_fifo``)
     - channelizer
     - ``sample_valid``, ``sample_i[9:0]``, ``sample_q[9:0]``; back ``sample_take``
     - first-word fall-through; ``sample_take`` pops the head in the cycle it is 1, at most once every 7 cycles
   * - channelizer (``drx_channelizer``)
     - demodulator
     - ``chan_valid``, ``chan_index[2:0]``, ``chan_i[15:0]``, ``chan_q[15:0]`` (signed)
     - one frame is ``CHANNELS`` samples in index order 0 upwards, at most one a cycle, one frame per 4 samples taken
   * - demodulator (``drx_demod``)
     - detector, capture
     - ``sym_valid``, ``sym_channel[2:0]``, ``sym_phase[1:0]``, ``sym_soft[3:0]`` (signed, -7 to +7), ``sym_hard``, ``sym_metric[7:0]``
     - one symbol per channel per frame, in channel order; ``sym_phase`` is the frame number mod 4, frames counted from 0 after ``rx_clear`` or reset
   * - detector (``drx_aa_detect``)
     - demodulator
     - ``freeze_mask[7:0]``
     - 1 where a packet is pending in the detector or open in the capture
   * - detector
     - capture
     - ``match_valid``, ``match_channel[2:0]``, ``match_phase[1:0]``, ``match_aa_index[1:0]``, ``match_timestamp[19:0]``
     - one pulse per decision, after that channel's symbol of the deciding frame and at least 16 cycles before the next frame's first symbol
   * - capture (``drx_capture``)
     - detector
     - ``open_mask[7:0]``
     - set within 4 cycles of ``match_valid`` when a slot was free; cleared within 4 cycles of the packet's last soft bit
   * - capture
     - buffer (``drx_buffer``)
     - ``wr_en``, ``wr_addr[10:0]``, ``wr_data[31:0]``
     - one word a cycle at most; ``wr_addr`` is slot (10:8) and word (7:0)
   * - register file (``drx_rx_regs``)
     - detector, capture
     - ``rx_enable``, ``channel_mask[7:0]``, ``aa_enable[3:0]``, ``aa_table[127:0]`` (address k in bits 32k+31:32k), ``chan_index_table[47:0]`` (channel m in bits 6m+5:6m), ``aa_threshold[1:0]`` (detector only)
     - static while traffic runs, but for ``aa_threshold``, which the detector takes once per frame
   * - capture, FIFO, channelizer
     - register file
     - ``drop_event``, ``packet_event``, ``overflow_event``, ``sample_take``, ``slots_in_use[7:0]``, ``open_mask[7:0]``
     - one-cycle events count once each

The detector and the demodulator sample the masks once per frame, when
they take the frame's channel 0, and the detector samples the threshold
with them, so a change of either takes effect from the next frame in the
RTL exactly as in the reference model. A packet's
capture takes the soft bits of its channel and chosen phase from the
frames after the deciding frame.

``time_count`` is 0 in the first cycle after the top's synchronized core
reset is released and counts core cycles from there.

Unit numerics
-------------

The fixed-point design and the cycle timing of each unit, which the
reference model follows bit for bit, are given in the unit manuals:
Channelizer, Demodulator, Access-address detector, Capture and buffer,
Partition control, and Top.

Reference model
---------------

``model/`` holds an integer-exact Python model of the partition chain and
of the top. It works frame by frame: the open and pending masks that one
frame's detector and capture produce take effect from the next frame.
``model/gfsk.py`` also generates the stimulus in ``tests/cases/``.
