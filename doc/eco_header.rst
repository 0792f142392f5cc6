Latten-DRX header-error ECO
===========================

The header-error handling is now part of the design's RTL (Latten-DRX
interface manual, sections Descriptor and Grouping). The ECO's scripts
and patches in this manual apply to the sources of commit ``d93ba71``, at
which release 1.1's ECO was attempted, and are kept outside the build and
CI.

Release 1.1 keeps the copies of one packet together when some of them
read a wrong payload length from the header. It changes release 1.0's ECO
design (the base design with the access-address bit-error threshold) at
both levels, inside their frozen pins: each partition tells the top when
it starts to capture a packet, and the top's matcher waits for the copies
that it knows to be under way before it closes a group. Every partition
pin and every top port is as released.

The failure
-----------

A partition dewhitens its own 16 header hard bits, reads the payload length
L from bits 15:8 and captures 16 + 8L + 24 soft bits. It posts the
packet's descriptor when the capture ends. A copy whose length bits were
received wrong ends 8 us earlier or later for each unit of L (bit 7 wrong:
1,024 us), while release 1.0's matcher closes a group 16 x ``HOLD_TIME``
cycles after its first copy arrived (26 us after reset). Such a copy forms
a group of its own, so the host receives two records for one packet,
usually both with ``crc_ok`` 0 (design review, case S2). At 10 dB a copy
reads a wrong length bit with a probability of 3.4%, at 6 dB 28% (design
review, review of the header-error ECO).

Descriptors
-----------

A partition posts three kinds of descriptor on the frozen ``desc_valid``
and ``desc_data`` pins, at most one a cycle. Fields are those of the
interface manual.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``length``
     - ``truncated``
     - Posted
     - Other fields
   * - finished
     - 40 to 2,048
     - as before
     - when the capture of a slot ends and its SNR is known, as in release 1.0
     - as before
   * - notice
     - 0
     - 0
     - after the capture opens a slot
     - ``slot``, ``aa_index``, ``channel`` and ``timestamp`` of the new packet; ``snr`` and ``overflow`` 0
   * - cancel
     - 0
     - 1
     - after a receive clear aborts slots whose notice was posted
     - ``snr`` holds the mask of those slots (bit s for slot s), ``slot`` the lowest of them; every other field 0

Each open sets a notice-pending flag of its slot. In a cycle in which no
finished descriptor is posted, the capture posts a cancel if one is due,
and otherwise the notice of the lowest slot with its flag set, with the
fields from that slot's bank. A receive clear clears the flags of the
slots that it aborts, so a notice that was not yet posted is never posted,
and collects the slots whose notice was posted into the cancel mask. A
slot can be opened again only after the clear ends, and the cancel goes
ahead of any notice, so the top sees a slot's cancel before its next
notice. A finished descriptor is never preceded by a cancel of its slot.

``PACKET_COUNT`` counts finished descriptors only. ``RX_STATUS``,
``DROP_COUNT`` and the capture's timing are unchanged, and no notice is
posted for a packet dropped for want of a slot.

Matcher
-------

Copies are grouped as in release 1.0, by finished descriptors: a copy
joins an open group with the same address index and channel, whose first
copy's timestamp lies within 470 cycles of its own, and which has no copy
from that partition yet. Where several open groups qualify, it joins the
lowest entry at or after release 1.0's close pointer (the oldest group
still within its hold), else the lowest entry. A new group opens at the
table's tail, as in release 1.0, and none opens while the entry at the
tail is still in use, even if other entries are free.

Every descriptor writes the copy store's entry of its partition and slot,
as in release 1.0, so a cancel writes the entry of an aborted slot. Only
finished descriptors move a queue's write pointer. A notice sets its
entry's pending flag, which is held in a bank beside the store. The flag is cleared when the matcher takes the slot's finished
descriptor from its queue into a group, and a cancel clears the flags of
the slots in its mask. A pending entry is a copy under way, so a copy
stays under way while its finished descriptor waits in a queue.

An open group may close when all of these hold:

- 16 x ``HOLD_TIME`` cycles have passed since its first copy arrived
  (a flag per group, set once that time has passed, so the 16-bit count
  of elapsed cycles can wrap without harm);
- no partition without a copy in the group has a pending entry with the
  group's address index and channel and a timestamp within 470 cycles of
  the group's, or the group may close early (below), or its first copy's
  timestamp is 2^18 cycles (2,231 us) old. A capture is never longer than
  (32 + 2,048) symbols, about 244,400 cycles, so only an aborted capture
  that missed its cancel can reach that age.

A group may close early while copies are under way when the largest set
of its copies that agree on one length B (in soft bits) is larger than the
number of partitions awaited, and ``time_count`` is at least
118 x (32 + B) + 1,536 cycles past the group's timestamp (modulo 2^20).
By then a copy under way that read the same length would have posted, so
one still under way read a longer length, and is outvoted.

When a group closes with copies still under way, their store entries are
marked late. When the matcher takes the finished descriptor of a late
entry from its queue, it forms no group: the slot is released to its
partition without a record, and ``LATE_COPY_COUNT`` counts it. A cancel
clears the mark with the pending flag.

Groups close in any order, and a closed group joins a queue of up to 16
for the combiner, so records leave in the order in which their groups
closed, as before. A table entry becomes free when the combiner is done
with its group. A group whose copies have all been withdrawn (no finished
copy) never forms, since groups open on finished descriptors only.

The close decision is made by a scan. Release 1.0's close pointer visits
the groups in opening order and sets each one's hold flag once its hold
has passed, one group every two cycles at most. The scan then takes the
open groups whose hold has passed in turn and, while any store entry is
pending, compares the group's key with the 32 store entries one a cycle.
The scan reads the store through the fetch's own read and holds the
fetch during a pass. A group therefore closes a few tens of cycles after
its hold when nothing is pending, and within about 16 x 45 cycles
(6.1 us) of the moment its rule holds otherwise. A group never closes in
the cycle in which a copy is compared with it or joins it.
With ``HOLD_TIME`` 0 the median record leaves about 1 us after its last
copy, against 28 us in release 1.0 at the reset value. Groups whose rules
hold close in the order in which the scan reaches them, which can differ
from their opening order.

A late entry stays pending until its finished descriptor is taken, so
another open group with the same key (one partition's second copy opened
a group of its own) also waits for it, or closes early by the same rule.

Notices and cancels are taken whatever the value of ``enable``, which
only stops the matcher from taking finished descriptors from the
queues.

The matcher takes a finished descriptor whenever it can join an open
group, and waits only when the descriptor must open a group and the table
is full; the queues are served in turn, so a waiting partition does not
hold the others.

A late copy's slot release goes out through the combiner's release
registers, which drive the partitions' ``release_valid`` and
``release_slot`` pins as before. It waits while the combiner releases a
group, and goes out in a later cycle.

Combiner
--------

The record's ``truncated`` bit is set when the combined, dewhitened header
gives L over 251, no longer when any copy was truncated, so a copy that
read a long length cannot mark a good record. Everything else is as in
release 1.0: L comes from the combined header, clamped to 2,048 and to the
longest copy's length, and a copy contributes zeros past its own length.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x004
     - ``TOP_CTRL``
     - RW
     - 0
     - bit 0 ``enable``: the matcher takes descriptors; bit 1 ``no_wait``: 1 ignores notices, so groups close on ``HOLD_TIME`` alone as in release 1.0 (a few tens of cycles after the hold rather than one), and late entries already marked are still released
   * - 0x050
     - ``LATE_COPY_COUNT``
     - RO
     - 0
     - copies released without a record because their group had closed, wrapping

The reset values give the fix. A release 1.0 driver, which writes 1 to
``TOP_CTRL``, leaves ``no_wait`` at 0. ``HOLD_TIME`` keeps its reset value
0x0C0, so such a driver sees release 1.0's latency for groups that wait
for nothing. Software that sets ``HOLD_TIME`` to 0 gets records about 1 us
after the last copy.

Resets
------

``rst_n`` clears the pending and late flags, the order queue and the
counter with the rest of the matcher. A receive clear of one partition
aborts its captures; its cancel withdraws their pending entries, so
groups waiting for them close at once. The AXI4-Lite reset does not reach
the matcher.

What stays as in release 1.0
----------------------------

- A copy received alone (the other receivers missed the packet) with a
  wrong length still leaves as a record with ``crc_ok`` 0: no other copy
  carries the right header.
- Copies that all read a length shorter than the true one are clamped to
  the longest and fail CRC. At 6 dB all four read short with a probability
  of 2.5e-4.
- The sample interval of 7 cycles and the combine time (268 cycles for a
  2,048-bit packet) are unchanged, since notices are capture control and
  the combiner's read loop is untouched.

Costs and the alternatives turned down
--------------------------------------

The review of the fix (design review, cases H1 to H14) measured the plan
and its alternatives with the reference model and an event model of
slots, queues, the group table and the combiner. Those figures are
estimates from models, not from the RTL.

.. list-table::
   :header-rows: 1

   * - Rule
     - Packets delivered at saturation, 12 / 10 / 8 / 6 dB
     - Record latency p50 / p99 at 10 dB
     - Extra records with ``crc_ok`` 0 at 10 dB, 200 ms
   * - release 1.0
     - 100 / 100 / 100 / 99.7%
     - 28 / 30 us
     - 218
   * - wait for every copy, groups closed in opening order
     - 94.5 / 85.0 / 66.1 / 60.0%
     - 28 / 1,026 us
     - not counted
   * - wait for the slowest copy by timestamp (no notices)
     - 70.4 / 62.1 / 42.8 / 41.1%
     - 2 / 2,088 us
     - not counted
   * - notices with a capture that extends uncertain length bits
     - 66.3 to 81.4% at 12 dB
     - 56 to 513 us (p50)
     - not counted
   * - release 1.1, ``HOLD_TIME`` 0
     - 100 / 100 / 100 / 98.5%
     - 1.0 / 2.9 us
     - none from outvoted copies (released as late copies)

Saturation is eight busy channels on all four receivers with packets
150 us apart on each channel. Waiting by timestamp alone holds every group
that fewer than four receivers caught for 2.2 ms. Extending the capture
over uncertain length bits keeps a weak receiver's channel busy for
hundreds of microseconds and never saves a lone copy, since the combiner
takes its length from the same wrong header.

The fix costs, by estimate before synthesis, about 200 flops and 1,000
cells in the top and 20 flops and 150 cells in each partition. Its
latency is that of the slowest copy that agrees with the majority, at most
the cap, and a copy under way holds its group's slots until it posts or
is outvoted.

Verification
------------

The reference model gains the fix behind options whose defaults keep
every earlier case byte for byte (``make eco-model-base`` passes, and
``python3 eco/cases.py`` gives the ECO cases unchanged): notices and
cancels in the capture, a matcher that waits as above
(``top.WaitingMatcher``), and ``truncated`` from the combined header.
``eco/header/cases.py`` makes the release's cases in
``tests/cases/header_*``. A receiver can hear chosen PDU bits inverted, and
each expected record is the model's combination of the group that the
waiting matcher forms. The generator refuses a case whose grouping
changes under five spreads of timing (descriptor latency, timestamps
moved by 100 cycles, a close scan of 0 or 560 cycles), whose records
close less than 3 us apart, which needs more than eight slots on a
receiver, or whose outcome is not the one the packet was meant to give.

The testbench is release 1.0's ECO bench with ``eco/header/tb.patch``.
Each run below runs at threshold 0 and at threshold 3 (``_t3`` cases),
and each checks that a release 1.0 driver's write of 1 to ``TOP_CTRL``
reads back 1, and that ``PACKET_COUNT`` counts finished descriptors.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``header_one``
     - one copy of four read short, and read long by bit 0 (the group waits), bit 2 and bit 7 (outvoted and released late), on each receiver in turn; 8 late copies counted
   * - ``header_many``
     - two of four wrong; all four wrong in different bits; a lone wrong copy (``crc_ok`` 0); L = 0 read long by bit 0 and by bit 7; errors in the header's low byte
   * - ``header_window``
     - copies 3.5 us apart wait for each other, copies 4.5 us apart form separate groups and are not awaited
   * - ``header_hold``
     - ``HOLD_TIME`` 0xFFF: a group that waits past the 16-bit wrap closes 1.1 us after its last copy, and a group that the hold closes
   * - ``header_resets``
     - an ADC reset of receiver 2 while a group waits (its cancel, then the record of three copies 1.5 us later); the AXI reset while a group waits; receiver 2 held in reset across two packets; ``rst_n`` while a group waits, then ``LATE_COPY_COUNT``, ``TOP_CTRL`` and the counters read as cleared
   * - ``header_no_wait``
     - ``TOP_CTRL`` = 3 gives release 1.0's split records
   * - ``header_table``
     - 15 one-copy groups fill the table while a group waits, and its last copy is still taken (record 1.5 us after it)
   * - ``header_stall``
     - the host stalled while 24 groups fill the output buffer and the table, across two packets 190 us apart on one channel: one four-copy record each
   * - ``header_frame``
     - eight channels decide in one frame on every receiver, each packet with one short copy: no notice lost
   * - ``header_saturation``
     - eight busy channels on all four receivers, packets 150 us apart, one copy with bit 7 inverted: ``DROP_COUNT`` 0, every record within 13.5 us of its last copy
   * - ``header_long_packets``
     - a 2,048-bit packet with one copy short and one truncated, joined as four copies with ``truncated`` 0 and ``crc_ok`` 1; a 124-byte packet with bit 7 read long on one receiver; two weak truncated copies that the group waits for

``make header-bench`` runs the design file's 12 runs, the sign-off
configuration's extra runs and the long runs of
``eco/header/long_runs.txt``: 44 runs, all passing on the release RTL of
``cde6923`` (2026-12-28).
The 19 runs of release 1.0's ECO bench pass with ``combine_cycles`` 268
and a sample interval of 7 cycles. Each header run prints the longest
record latency after the last copy: about 1.5 to 2 us for most groups,
12 to 18 us for a group that closed early on a majority, and 29 us with
``no_wait``. Two faults planted in a copy of the RTL were caught: a hold
flag that is not sticky (``header_hold`` missed its deadline by 79 us),
and a fetch that stops on a full table (``header_table`` gave its records
in the wrong order).

One earlier run changes its expectation. The staggered test-mode replays
of ``axil`` rely on release 1.0 closing a group exactly 16 x ``HOLD_TIME``
+ 1 cycles after its first copy, and with notices their copies now wait
for each other. The release 1.1 bench runs them with ``no_wait`` set and
the copies 169 cycles apart, which keeps the same sample grid modulo a
frame, and adds one replay with the wait on that expects one record of
four copies with equal SNR bytes.

Two copies truncated to the same 2,048 soft bits agree with each other,
so where two good copies and two truncated ones are under way the
truncated copy that posts second can be outvoted, and the record's
``copies`` field then depends on the order of a few cycles. The case
generator avoids that order; the interface allows either outcome.

``make header-unit`` runs three unit testbenches in Icarus: the capture
(eight notices with an SNR completion among them at every offset from 23
to 29 cycles, none lost; a finished descriptor never ahead of its notice;
one cancel with exactly the slots whose notice went out;
``PACKET_COUNT``), the matcher with the register block (a group held for
a copy under way; the early close of three agreeing copies and the late
release; the cap; a cancel; ``HOLD_TIME`` 0xFFF past the 16-bit wrap; a
full table with joinable copies; ``no_wait``; two agreeing copies with
two partitions awaited; a copy that fits two groups), and the late-copy
release through the combiner's release registers. All three pass.

ECO netlists
------------

The layout change is made on release 1.0's ECO databases as that release's
ECO was made on the base design: the changed logic is inserted beside its
unit, only the touched nets are routed, and repair runs on the final
wires. The netlist steps need no database (``make header-rx-netlist
header-top-netlist``, ``eco/header/layout/run.sh``). Each synthesizes the
release's RTL with the level's own settings, finds the registers whose
inputs changed by SAT, copies their input cones from the new synthesis
and writes the patch. The netlist that the database holds with the patch
applied is then proved equal to the new synthesis by ABC's equivalence
checker at every register, macro input and output, because Yosys' pairing
of same-named nets can pass a register whose cone reads a changed net. A
patch with one pin connection removed fails the proof at exactly that
register.

The patch must name the cells as the database names them. The partition's
database is release 1.0's ECO partition: the base synthesis with release
1.0's patch applied, whose new cells took names of their own. Release
1.0's composed netlist (``build/eco_rx/1_synth.v``) names the gates of the
two modules that it synthesized again (the detector and the register
block) after that synthesis instead, and a first patch made on it
reconnected a pin ``A2`` of ``u_regs/_1793_``, which is a three-input NOR
without that pin in the database. The partition's patch is therefore made
on the base synthesis, whose capture unit release 1.0 left as it was, with
the new synthesis' capture unit composed into it; it is proved on the base
synthesis with release 1.0's patch and this one applied, flat and named as
the database names its cells, against the new synthesis of the whole
partition. The top's database holds the base top's netlist unchanged
(release 1.0 added nothing to the top), so its patch is made on the base
top's synthesis, flattened with the changed modules kept apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers changed (new)
     - Cells added, removed
     - Nets new, existing nets touched
     - Proof
   * - partition
     - 55 (17): the notice-pending and cancel flags, ``packet_event`` now a register, ``desc_data`` and ``desc_valid``
     - 343 (326 gates, 17 registers), 213
     - 343, 265
     - equal at 22,402 points
   * - top, RTL of ``03e9cff``
     - 3,131 (293)
     - 16,497, 17,600
     - 16,497, 4,900
     - equal at 15,579 points
   * - top, restructured RTL (``dafaf88``)
     - 534 (352)
     - 5,094, 992
     - 5,094, 3,384
     - equal at 15,771 points
   * - top, release RTL (``cde6923``)
     - 534 (352)
     - 5,161, 1,008
     - 5,161, 3,374
     - equal at 15,771 points

The top's flat synthesis grows by 13,400 cells with that RTL because ABC
runs once on the whole top with a delay target far below its estimate of
the critical path, and rebuilds the matcher around selections that drive
700 to 1,004 loads each; the same script on the matcher alone swings by
30% either way. The netlist step therefore synthesizes the top with the
changed modules kept as modules of their own (``keep_changed.tcl``). Even
so, that RTL changes the inputs of most of the matcher's registers (the
copy store's 1,472 bits through a new write enable, the group table's
1,088 bits through allocation at the lowest free entry, the head fields
through a new selection), so the patch would replace the matcher. The
RTL was then restructured to keep release 1.0's store writes, ring
allocation, queue entries, fetch states and head selection. Of the 178
existing registers whose inputs still change, 62 are in the matcher
(queue pointers, ``group_open``, ``head``, fetch state) and 116 elsewhere
(the output buffer's write data and addresses, the AXI4-Lite read data,
the combiner's release and write registers). Most of the gates added are
the close scan's own group selection, length capture, early close and
cap.

The release RTL writes the matcher's copy lengths and the combiner's late
release slot through constant selects. With a select at a variable offset
(``copy_length[12*current_partition +: 12]``) the RTL is right, and so is
Yosys' reading of it, but Yosys writes that reading as a select with a
negative offset, which Verilator reads as zero beyond the first field. The
sign-off's mutant check simulates the RTL as Yosys reads it, so its run
with no mutant on failed ``axil``: a replayed group closed early, before
its fourth copy, on copy lengths of 0 (agreed end 5,312 cycles against
11,920). A four-line test shows the same in Verilator and the right value
in Icarus; the constant selects give the right value in both.

ECO layout
----------

Both levels are changed on release 1.0's ECO databases as ``make
signoff`` builds them (``build/eco_rx/6_final.odb``,
``build/eco_top/6_final.odb``), never by a new run of either level's flow.
The steps are release 1.0's ECO steps (``eco/layout/run.sh``,
``eco/layout/insert.tcl``, ``eco/layout/top.sh``), run into
``build/header_rx`` and ``build/header_top``:

#. Insertion (``insert.tcl``): fill and filler cells out, the patch's
   cells and nets created and connected, dead gates swept back to
   registers, macros and ports, the new cells placed by a global placement
   of their own with every other cell locked, new registers on the clock
   leaf, reset and shift enable of a register beside them and into the
   scan chain after the nearest scan register, the new cones sized and
   buffered on the placement estimate, and only the nets whose pins
   changed routed again. The outline, every pin and every macro are
   compared with the start database before the database is written.
#. Repair rounds of the flow (``flow/scripts/fix_rounds.sh``) on the
   routed wires, each on a fresh extraction, the partition with both
   corners in one session and the top one corner a session; then the
   partition's shift-mode check and the flow's final stage, and the GDS.
#. The partition's abstract at fast, typical and slow, one corner a
   session.

The top differs where its patch is larger than the partition's:

- The top's new cones hang on released logic across the whole strip: a
  decode of the combiner's state, sized for its two loads in release
  1.0, came to drive new gates beside each of the four partitions, 4 mm
  apart (-14.0 ns on the placement estimate after the first repair, on a
  trial of the insertion on the top's global-route database). A second
  repair before the route (``ECO_REPAIR_NEIGHBOURS``) may size and buffer
  every cell but the port cells, as the repair rounds do, with the
  released cells kept where they stand; a resized cell is legalized with
  the new ones and its nets are routed again. On the trial it gave
  -0.39 ns before the route.
- The 352 new registers fill the clock leaves beside them, which the tree
  built to the Liberty fanout limit of 8. A register whose nearest leaf
  within 60 um is full gets a copy of the nearest register's leaf driver
  on the same inputs, placed at the register; later registers join that
  copy while it has room (78 copies on the trial).
- The resizer's pin swap disconnects pins of nets that it was told not to
  touch (ODB-0372, a known fault of the resizer), so the top's first
  repair goes without it.
- The insertion and the repair rounds time the top against release 1.0's
  ECO partition views: the 1.1 partition keeps every pin, pin shape and
  the abstract's obstructions, and its change lies inside the capture
  unit, behind registered descriptor outputs. The repaired top is then
  timed against the 1.1 partition's own views (``make
  header-top-layout``); where it misses there, the rounds run again from
  the insertion with those views.
- The insertion asks the global route for its congestion map before the
  detailed route (``build/header_top/reports/eco_insert/congestion.rpt``),
  but OpenROAD writes that map only from a full global route, and the
  insertion's route is incremental: on the release top it wrote none and
  reported only that it finished with congestion (GRT-0115). The map was
  therefore not read before this route; the detailed route's violations
  and the repair rounds' figures stand in for it, and a full global route
  of the placed top (``ECO_PLACE_ONLY``) is the way to read it. The trial's
  placement put most new cells beside the matcher, in the middle of the
  strip between the two output-buffer SRAMs
  (``doc/images/header_top_final.png`` shows the result).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make header-rx-layout``
     - the partition's patch on release 1.0's ECO partition, through repair, the final stage and GDS, into ``build/header_rx``
   * - ``make header-rx-abstract``
     - the 1.1 partition's LEF and Liberty at fast, typical and slow
   * - ``make header-top-layout``
     - the top's patch on release 1.0's ECO top, repair, timing against the 1.1 partition's views, GDS with the 1.1 partition in every instance and the merge check, into ``build/header_top``
   * - ``make header-top-merged-selftest``
     - the merge check on release 1.0's ECO top, where it must fail
   * - ``make header-rx-frozen``, ``make header-top-frozen``
     - the macros of each 1.1 database against release 1.0's ECO database of its level (``make header-frozen-selftest``: the check must name an SRAM moved by one site in the top)
   * - ``make header-rx-scan``, ``make header-top-scan``
     - scan shift through every chain of each level, the top with the 1.1 partition's netlist in each instance
   * - ``make header-flat-timing``
     - flat timing of release 1.1, both modes at both corners, all four instances, into ``build/flat/header``
   * - ``make header-pictures``
     - the pictures of both layouts with the cells that release 1.0's ECO database does not hold in red

The sign-off configurations ``signoff/drx_rx_header.toml`` and
``signoff/drx_top_header.toml`` start ``[frozen]`` from release 1.0's ECO
database of their level and keep the ports, pins, pin order and outline.
Their ceilings on cells added and nets rerouted come from the patch: the
partition's 343 cells with a shift enable buffer for each of its 17 new
registers, a third more for repair (480), and its 642 nets routed on
purpose with a third more for repair and half as many again for the
neighbours that the detailed router moves (1,290); the top's 5,161 cells with a shift enable
buffer for each of its 352 new registers and a clock leaf copy for every
eight, half as much again for repair, since its new nets span the strip
(8,400), and its 9,283 nets with half as much again for repair and half as
many again for the router's neighbours (21,000).
