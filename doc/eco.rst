Latten-DRX access-address bit-error ECO
=======================================

The bit-error threshold is now part of the design's RTL (Latten-DRX
interface manual, section Bit-error threshold). The ECO's scripts and
patches in this manual apply to the sources of commit ``fa4c34e``, at
which release 1.0's ECO was run, and are kept outside the build and CI.

The ECO design lets the access-address detector of each receive partition
accept up to 3 bit errors in the 32-bit address. The number of errors is
written through the partition's existing configuration bus, at the
register address that the base design reserves. The top forwards that
address unchanged, so it needs no change. The outline, pins and macros of
both levels stay as in the frozen design.

Register
--------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x40
     - ``AA_THRESHOLD``
     - RW
     - 0
     - bits 1:0: number of bit errors (0 to 3) that a match may have; bits 31:2 read 0 and are ignored on write

With the reset value 0 the ECO design behaves as the base design, which
needs all 32 bits equal. The register takes the partition's synchronized
core reset, so it is 0 after ``rst_n``. An ADC reset and the AXI4-Lite
reset leave it as it is. The base design answers a read of 0x40 with 0
after any write, so reading back a 3 after writing one tells the designs
apart (``RX_ID`` is the same in both). Each partition has its own
register, and partitions holding different values are legal.

Detection
---------

The comparator ``drx_aa_compare`` counts the bits in which a history
differs from an address. It reports a match when the count is at most the
threshold, and gives the count on ``errors``, saturated at 3. The match is
formed from a count that keeps 3 and 4 apart, so a history 4 or more bits
away never matches. The detector ranks candidates as before: fewest
errors, then largest eye metric, then lowest phase, then lowest address
index.

The detector takes the threshold with each frame's channel 0 symbol, as
it takes the open mask, and compares every symbol of that frame under the
value taken. A write therefore applies from the first frame whose channel
0 symbol reaches the detector after the write's response. The reference
model, which works by frame, applies it from the same frame.

A write can meet a decision window that is already open on a channel.
The window keeps the candidates found in its earlier frames under the old
value, compares its later frames under the new one, and decides among all
of them by the usual ranking. A lowered threshold can therefore still open
a packet on a candidate that the new value would refuse. An open packet
does not read the threshold, so a write never changes a packet being
captured. Software that wants no mixed window writes the register while
``enable`` is clear.

Above threshold 0 a window can open a frame or two earlier than in the
base design, on a phase that decides the address with errors. It still
covers all four phases, and a phase with few errors lies at most half a
symbol ahead of the best one, so the exact phase falls inside the window
(design review, case E6).
The offset estimate freezes at the earlier frame, so the soft bits and the
SNR of a packet can differ slightly from the base design's.

Limits on the address table
---------------------------

Three outcomes follow from accepting errors. None needs a change in the
design, but each restricts the addresses that software enables together
with a threshold.

An early open happens when a history before an address ends already lies
within the threshold of an enabled address. The history s symbols before
the end of address a holds the last bits of the preamble and 32 - s bits
of a, and, for s over 8, s - 8 air bits that are not known in advance.
With d known bits differing from an enabled address b and u unknown bits,
the chance of an early open on one phase is the sum over e from 0 to
t - d of C(u, e) / 2^u. The packet then opens up to 31 symbols early on b,
captures the wrong bits and leaves as a record that fails CRC, while the
real address meets an open channel and is ignored. A threshold at which an
address reaches its own shifted history with u = 0 must not be used with
that address. For example, 0x08155555 lies 3 bits from its own history 2
symbols early, so at threshold 3 every packet on it opens 2 symbols early.
``python3 eco/cases.py table`` lists the pairs of a table that come within
reach. In the testbench's table the largest chance is 2^-12 per phase, for
0x8E89BED6 sent and 0xEF6B2D35 enabled, 20 symbols early at threshold 3
(3 known bits differing, 12 unknown). Every other pair stays below 6e-6,
and no pair exceeds 1e-6 at thresholds 1 and 2.

Two enabled addresses fewer than 2t + 1 bits apart can both lie within t
bits of one history. Each copy then opens on the address that its own bit
errors bring closer, so the copies of one packet may open on different
indices. The top groups by index, so such a packet leaves as two records,
one checked with the wrong CRC initial value. Enabled addresses must
differ in at least 2t + 1 bits (7 at threshold 3). Equal addresses still
open on the lower index.

Noise alone opens packets. A random history lies within t bits of one
address with a probability of sum over e from 0 to t of C(32, e) / 2^32.
Each channel gives 4 million histories a second (one per phase and
symbol), so a partition with 8 channels and 4 addresses enabled opens, on
noise:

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
packet finds its channel busy on one receiver about 2% of the time
(design review, case E12). False packets count in ``PACKET_COUNT``, or in
``DROP_COUNT`` when no slot is free, and leave as records with ``crc_ok``
0 that count in ``CRC_FAIL_COUNT``.

Implementation
--------------

The frozen RTL, testbench and flow scripts stay as they are, so that make
still rebuilds the frozen database. The ECO is a set of patches in
``eco/`` that make applies to copies:

.. list-table::
   :header-rows: 1

   * - Patch
     - Applied to
     - Change
   * - ``eco/rtl.patch``
     - ``build/eco/rtl``
     - ``drx_aa_compare``, ``drx_aa_detect``, ``drx_rx_regs`` and the wiring in ``drx_rx``
   * - ``eco/tb.patch``
     - ``build/eco/tb``
     - the threshold runs, base runs at a threshold, the read-back in run ``axil``, and the four-state check's read of 0x40
   * - ``eco/unit.patch``
     - ``build/eco/tests/unit/demod``
     - the demodulator and detector unit testbench with a threshold that changes by frame

``drx_aa_compare`` counts differing bits as thermometer codes that
saturate at 4 (bit k set for a count above k), merged in a balanced tree
of five levels, each one AND-OR deep. The threshold then only selects one
bit of the final code, and ``errors`` is two gates from it. The
comparators stay in the cycle of the symbol, with no pipeline stage.

``drx_aa_detect`` gains two flops that hold the threshold for the frame.
Its ranking logic is unchanged in the RTL, but the frozen netlist lacks
part of it: with ``errors`` tied to 0, synthesis removed the 8
``cand_errors`` flops and the fewest-errors terms of the pick and of the
window update. The layout change must therefore come from a synthesis of
the three patched modules, not from the comparators alone.

``drx_rx_regs`` holds ``AA_THRESHOLD`` in two flops with a plain enable
rather than a clock gate, so the layout change adds no cell to the clock
tree beyond the new flops' leaves. The ECO adds 12 flops in each partition
(8 ``cand_errors``, 2 held thresholds, 2 for the register).

The path through the comparator into the candidate register decides
whether the change fits the 8.51 ns period. A trial synthesis of
``drx_aa_detect`` alone (Yosys with ABC's default script to the slow
1.08 V 125 C library, OpenSTA at 8.51 ns with 250 ps uncertainty, ideal
clocks, no wires, inputs 0.5 ns after the clock, RTL at ``59e7dcf``)
gave:

.. list-table::
   :header-rows: 1

   * - Design
     - Arrival at ``cand_hits``
     - Slack
     - Arrival at ``cand_errors``
     - Cell area of the detector
   * - base
     - 3.33 ns
     - 4.70 ns
     - (removed)
     - 72,746 um2
   * - ECO
     - 3.26 ns
     - 4.79 ns
     - 3.05 ns
     - 78,108 um2

The tree is no slower than the equality it replaces, because ABC
restructures both around the history multiplexer, and the held threshold
only selects a bit at the end. On the routed frozen partition the base
comparator's path has 2.60 ns of setup slack (design review, case E1,
run ``drx_rx_route_04``), 2.1 ns less than in the trial, so the ECO's
path should keep about as much in place, before the longer wires of the
change. These figures are estimates without wires.

Should the ECO's timing on final wires miss, a register stage after the
comparators is allowed. It moves ``match_valid`` one cycle later (still
18 cycles before the next frame at the full rate, against 16 required)
and adds 1 to ``TIMESTAMP_OFFSET``, and the reference model does not
change.

The layout change starts from the frozen routed database of the
partition. The cells of the three patched modules are placed in the free
space near the detector, taking filler out where they go, only the
touched nets are routed, and timing is repaired on the final wires. The
new flops are scan flops stitched into the existing chains. The
partition's outline, pins and macros are compared with the frozen
database by script. At the top the four instances are reassembled with
the ECO partition's views, and the top's own layout is not changed,
except by repair on its final wires.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-rtl``
     - copies ``rtl/``, ``tb/`` into ``build/eco`` and applies the patches; ``ECO_FROM=HEAD`` takes the frozen files from a commit rather than the working tree
   * - ``make eco-bench``
     - all 19 runs of the ECO testbench: the design file's 11, the sign-off configuration's extra 6, and ``noise`` and ``workload`` at threshold 3, which are too long for sign-off
   * - ``make eco-unit``
     - the patched unit testbench of the demodulator and detector
   * - ``make eco-compare-proof``, ``make eco-compare-proof-selftest``
     - a SAT proof in Yosys that the comparator equals a plain bit count for every history, address and threshold, and its self-test, which requires the proof to fail on a comparator that matches from the count saturated at 3
   * - ``make eco-xcheck``
     - the four-state check of the ECO top after reset, which also reads ``AA_THRESHOLD`` and requires 0 with no unknown bit
   * - ``make eco-cases``
     - writes the threshold runs' stimulus (``eco/cases.py``) into ``tests/cases``
   * - ``make eco-model-base``
     - writes the base runs' stimulus again with the changed model and requires it equal to ``tests/cases``
   * - ``make eco-function``
     - ``signoff`` on ``signoff/drx_rx_eco.toml``: lock, design, bench, coverage and mutants
   * - ``make eco-rx-synth``
     - synthesis of the patched partition RTL with the partition's synthesis settings, into ``build/eco_rx/orfs``
   * - ``make eco-rx-layout``
     - the layout change on the frozen routed database, through the repair rounds, the final stage and GDS, into ``build/eco_rx``
   * - ``make eco-rx-views``
     - the ECO partition's abstract (LEF, and Liberty at the fast, typical and slow corners, one corner a session) and its hand-off views
   * - ``make eco-rx-frozen``
     - the macros of the ECO partition against the frozen database (``scripts/check_frozen.tcl``)
   * - ``make eco-rx-scan``
     - the scan shift simulation through every chain of the ECO partition
   * - ``make eco-rx-signoff``
     - ``signoff`` on ``signoff/drx_rx_eco.toml``, every check

ECO layout
----------

The layout change is made on the frozen routed database of the
partition (``build/drx_rx/6_final.odb``, run ``drx_rx_route_06``), which
the stage reads and never writes. Everything it makes goes to
``build/eco_rx``. The frozen database is built by the flow only when it is
missing, so a change in the flow's scripts never moves the frozen design
under the ECO.

Netlist
~~~~~~~

The patched RTL is synthesized with the partition's own settings
(``flow/drx_rx/config.mk``). ABC's mapping of unchanged modules differs
from run to run (the capture, FFT and filter bank modules came out
different from the frozen netlist), so only the two patched modules that
synthesis keeps as modules of their own, ``drx_aa_detect`` (with the
comparators inside) and ``drx_rx_regs``, are taken from the new
synthesis. The top module keeps its frozen synthesis, and only the
threshold connections of those two instances change, to the named wires
``aa_threshold[1:0]`` of the new top. This netlist is the ECO's
synthesized netlist for sign-off (``build/eco_rx/1_synth.v``).

Each input of every register and clock gate of the two modules, each
module output, and each net that keeps its RTL name in both netlists is
compared between the frozen and the new module as a function of register
outputs and module inputs, by SAT in Yosys (``equiv_simple`` on a
combinational copy of each module). An input that is not proved equal
marks its register as changed.

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs and nets compared
     - Not proved equal
     - Registers changed
     - Of them new
     - Named nets kept
   * - ``drx_aa_detect``
     - 4,160
     - 100
     - 72: ``cand_hits`` (4), ``cand_errors`` (8), ``threshold_held`` (2), ``match_aa_index`` (2), ``match_phase`` (2), ``match_timestamp`` (20), ``state_ring`` (34)
     - 10
     - 36 of 74 (the comparators' history and the clock gates' enables)
   * - ``drx_rx_regs``
     - 1,332
     - 2
     - 4: ``aa_threshold`` (2), ``cfg_rdata[1:0]`` (2)
     - 2
     - 14 of 14

The 34 ``state_ring`` bits are the window state that holds the fewest
errors, and ``match_*`` follow from the pick by fewest errors, which the
frozen netlist had reduced away (design review, case E3).

Edits
~~~~~

Each changed register gets the fan-in cone of its new input, copied gate
for gate from the new netlist, down to register outputs, module inputs
and the named nets that were proved equal, where the frozen logic is
kept. New registers keep their synthesized names, and the existing
registers keep theirs, so that sign-off matches them by name. A net of
the frozen design is found by the database pin that drives it, since
repair renamed and split nets after synthesis. Synthesis' buffers are not
copied, as the flow's floorplan stage removes them too, and repair buffers
the nets again. Gates whose outputs lose every load are removed, back to
registers, macros and ports.

The new cells start at the mean place of the cells on their nets, the
existing cells fixed, and are then placed by a global placement of their
own at a target density of 0.7, with every existing cell locked. They are
legalized with one free site on each side of each new gate. The placer
spreads the cells by density and keeps the cells of each comparator tree
together, where legalizing the mean places pushed cells that share nets
up to 173 um apart through tiles that the frozen cells fill to 75 to 100%
(run ``drx_rx_eco_02`` gives the figures). The filler and the metal fill
are removed first and inserted again by the stage and the final stage.

A new register takes the clock leaf net and reset of the nearest existing
register of its module on the same clock and reset, among leaves that
have fewer than 8 sinks (the Liberty fanout limit that the clock tree was
built to). It takes that register's shift enable too, unless the net
already has 8 loads. The two registers then share a new buffer on that
net, so that the shift mode keeps the limit. A new register is
scan-stitched after the nearest scan register, ahead of that register's
successor, which is found through the hold buffers on the shift path.

Before their route, the new cones are sized and buffered on the placement
estimate, since they come without synthesis' buffers. Every other cell,
and every net with a pin on one, is kept as it is during that repair. The
existing drivers whose nets gained new loads are left to the repair
rounds on the routed wires.

Only the nets of new cells, the nets that lost a load and the shift nets
of the new registers lose their wires. They are routed by an incremental
global route and the detailed router, which keeps all other wires. The
stage compares the outline, every pin shape and every macro with the
frozen database before it writes its result, and stops on a difference.

Repair and views
~~~~~~~~~~~~~~~~

Timing, slew, capacitance and fanout are repaired on the routed wires by
the flow's repair rounds (``flow/scripts/fix_rounds.sh``), both corners,
each round on a fresh extraction in a session of its own. Those rounds
repair in the functional mode only, where the shift enable is constant,
so the stage then times the shift mode at both corners on a fresh
extraction and runs one repair round in that mode when it misses. Fanout
there is counted with antenna diodes aside, as sign-off counts it,
because two shift enable nets of the frozen layout carry 9 and 6 diodes.
The flow's final stage, GDS and abstract scripts follow unchanged, each
on ``build/eco_rx``.

Results
~~~~~~~

Run ``drx_rx_eco_02`` (the run record gives its course and the figures of
``drx_rx_eco_01``) took the stage through its steps, two repair rounds
(the second found nothing), the shift step, the final stage and GDS, and
then the whole sign-off command with ``--record``, which gave SIGNOFF
PASS (30 checks passed; rebuilt, levels, faults and record not
applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``drx_rx_route_06``)
     - ECO (``drx_rx_eco_02``)
   * - cells added by the patch, of them registers
     - 
     - 1,542, 12
   * - gates removed as dead
     - 
     - 621
   * - cells added by the stage before the route, by the repair rounds
     - 
     - 51 buffers (46 for fanout, 5 shift enable), 27 (24 buffers, 3 hold buffers)
   * - nets routed again by the stage, by the first round
     - 
     - 2,029, 44
   * - sign-off ``cells_added``, ``nets_rerouted`` (ceilings 2,050 and 3,950)
     - 
     - 1,620 and 3,120
   * - setup, slow corner
     - +0.260 ns
     - +0.111 ns (frozen logic into ``u_regs/sample_count[30]``); the comparator path into ``cand_hits[2]`` +0.245 ns
   * - hold, fast corner, both modes
     - +0.053 ns
     - +0.050 ns
   * - slew, capacitance, fanout, antennas
     - none
     - none
   * - routing, LVS, DRC
     - clean
     - clean (DRC with the kit's deck)
   * - equivalence with the ECO netlist, RTL, gate-level bench
     - 
     - passed (6, 6 and 22 items)
   * - mutants, all and control logic
     - 
     - 100% and 95%
   * - utilization, power on the workload, IR drop
     - 51.41%, 42.9 mW, 0.054%
     - 51.76%, 43.1 mW, 0.054%

The comparator paths, which missed by 4.48 ns in ``drx_rx_eco_01``, met
once the new cells were placed by their own global placement. Their new
nets came to a median of 24 um of routed wire, against 97 um, and only 2
of them were routed over twice their bounding box, against 111. ``make
eco-rx-frozen`` found the 4 macros with the same master, place and
orientation.

ECO top
-------

The ECO leaves the top's RTL, netlist and layout as they are. The top
forwards each partition's configuration window whole, so
``AA_THRESHOLD`` needs no change in the top, and the ECO partition keeps
the frozen outline, pins and macros. The ECO top is therefore the frozen
top's final layout (``build/drx_top``, round 17 of run
``drx_top_route_06``) with the ECO partition's layout in its four
instances. It is timed against the ECO partition's views, and it is
repaired on its own wires only where it misses against them.

Stage
~~~~~

``make eco-top-layout`` (``eco/layout/top.sh``) reads the frozen top and
writes everything to ``build/eco_top``. Its steps are:

#. The frozen top's final DEF is read again with the ECO partition's
   abstract by the flow's ``final_lef.tcl``, as the frozen top's final
   stage read it with the partition's own. The netlists and the nominal
   parasitics are written from the new database, and the frozen top's
   synthesized netlist is copied as the ECO top's.
#. The database is extracted by ``flow/scripts/extract.tcl`` and timed
   by ``flow/scripts/timing.tcl`` in both modes, one corner a session, at
   the slow and the fast corner, with the ECO partition's Liberty.
#. Only when a session finds negative slack or a slew, capacitance or
   fanout violation, the flow's repair rounds run on the top's final
   wires, starting from a copy of the frozen repaired database
   (``FIX_START=5_4_frozen``), and the flow's final stage and the timing
   step follow. Otherwise the step says so and changes nothing.
#. The DEF is streamed with the ECO partition's GDS in every instance.
   ``eco/layout/merged.py`` then requires that the top places the
   partition cell four times and that this cell equals the ECO
   partition's GDS, shape for shape and instance for instance.

The partition's views are read from ``build/eco_rx/abstract`` and
``build/eco_rx/6_final.gds``. ``ECO_RX_VIEWS`` and ``ECO_RX_GDS`` point
the stage at other copies, and ``make eco-top-layout`` builds the
partition's views first when they are missing.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-top-layout``
     - the stage above, into ``build/eco_top``
   * - ``make eco-top-merged-selftest``
     - the merge check on the frozen top's GDS, where it must fail, since the frozen top's instances hold the frozen partition
   * - ``make eco-top-signoff``
     - ``signoff`` on ``signoff/drx_top_eco.toml``, every check, into ``build/eco_top/signoff``
   * - ``make eco-flat-timing``
     - ``make flat-timing`` on the sign-off netlists and parasitics of the ECO top and the ECO partition, both modes at both corners with all four instances, into ``build/flat/eco``

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/drx_top_eco.toml`` includes the top's locked limits and carries
the modes, port budgets, inserted scan and crossings of the top's own
configuration unchanged. Its design file ``eco/drx_top_eco.json`` is the
top's, with the patched RTL of ``build/eco/rtl`` and the ECO testbench.
The ECO partition's sign-off runs 17 runs of that testbench, and a design
file takes at most 12. The design file has ``workload``, ``single``,
``back_to_back``, ``resets``, ``stall``, ``diversity``, ``axil``,
``phase_channels``, ``addresses`` and the three threshold runs. The extra
bench has ``saturation``, ``outer_channels`` and ``offsets``, which test
the filter bank, the demodulator and the sample rate that the ECO leaves
alone, and ``single`` and ``phase_channels`` at threshold 3.

The macro ``drx_rx`` names the ECO partition's abstract, its Liberty at
the three corners, its GDS and its sign-off report, so the check
``levels`` needs the ECO partition's own SIGNOFF PASS. ``-D
eco_rx=FOLDER`` points these at another build of the partition.

The ``[frozen]`` table starts from the frozen top's final DEF and keeps
the ports, netlist, placement, pins, pin order and outline, and every
metal and cut layer from Metal1 to TopMetal2. The database that the stage
writes is byte for byte the frozen top's, because the ECO partition's
abstract equals the frozen one, and the sign-off command refuses a start
that is the final file itself. The DEF from which both were read serves
as the start instead. The ECO's targets at the top are no cell added and
no net rerouted, since the frozen top misses nothing against the ECO
partition's views. Should a later build of those views need repair at
the top, the targets and the kept netlist, placement and layers must be
derived again from that repair.

Results
~~~~~~~

Run ``drx_top_eco_01`` took the stage first through trial views of the
ECO partition (an abstract of the final layout of ``drx_rx_eco_01``), and
then through the ECO partition's own views once that partition had passed
its sign-off. Both abstracts equal the frozen partition's LEF line for
line, so the database that the stage writes is the frozen top's. Only
the Liberty views differ, in the arcs of the partition's ports, and the
top's own figures did not move:

.. list-table::
   :header-rows: 1

   * - Figure (the flow's extraction and timing)
     - Frozen partition's views
     - ECO partition's views
   * - setup, functional, slow corner
     - +0.275 ns
     - +0.275 ns
   * - hold, functional, fast corner
     - +0.061 ns
     - +0.061 ns
   * - hold, scan shift, fast corner
     - +0.050 ns
     - +0.050 ns
   * - slew, capacitance, fanout
     - no violation
     - no violation
   * - least setup slack into and out of a partition, slow corner
     - +1.80 ns, +1.23 ns
     - +1.85 ns, +1.18 ns
   * - least hold slack into and out of a partition, fast corner
     - +0.15 ns, +0.13 ns
     - +0.13 ns, +0.16 ns

The stage therefore ran no repair round, added no cell and routed no net.
Its repair path, run once on its own with the trial views, found nothing
to repair in one round under the flow's margins, and the flow's final
stage then wrote the frozen top's database again, byte for byte.

Flat timing of the ECO design (``make eco-flat-timing``, on the top's
sign-off netlist and parasitics and those of the ECO partition's passing
sign-off run) passed in both modes at both corners with all four
instances:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output hold
     - Least setup and hold at a crossing
   * - functional, slow
     - +0.111 ns
     - +0.193 ns
     - +0.368 ns
     - +2.503 ns, +0.377 ns
   * - functional, fast
     - +2.429 ns
     - +0.054 ns
     - +0.120 ns
     - +6.140 ns, +0.078 ns
   * - scan shift, slow
     - +7.157 ns
     - +0.193 ns
     - +0.346 ns
     - +33.993 ns, +0.377 ns
   * - scan shift, fast
     - +15.373 ns
     - +0.050 ns
     - +0.008 ns
     - +37.629 ns, +0.078 ns

The ECO partition's registers see ``core_clk`` up to 0.23 ns after the
top's at the slow corner, against 0.14 ns in the frozen design, and the
output hold in scan shift at the fast corner fell from +0.029 ns to
+0.008 ns.

On the ECO partition's views and its passing report, sign-off of the ECO
top with every check but DRC, power, IR drop, coverage, mutants, gate-level
simulation and the RTL comparison gave SIGNOFF PARTIAL, with 24 checks
passed and none failed: among them frozen (0 cells added, 0 nets
rerouted), slack (setup +0.275 ns, hold +0.050 ns), LVS, bench, goals
and levels.

The whole sign-off run of the ECO top (``--record``, 4 jobs, at
``99fe61e``) then gave SIGNOFF PASS with 31 checks, DRC of the merged GDS
and levels among them (setup +0.275 ns, hold +0.050 ns, 223.1 mW). Flat
timing of the ECO design on its outputs and those of ``drx_rx_eco_02``
passed in both modes at both corners (setup +0.111 ns, hold +0.050 ns,
output hold +0.008 ns in scan shift at the fast corner). An earlier DRC
run on the trial views was stopped without a verdict when its extra
decks, which probably read the partitions flat since the trial partition
had not passed, ran out of memory beside two other sign-off runs.

Verification
------------

The reference model's comparator (``model/detector.py``) counts
differing bits and matches up to the threshold, with ``errors`` saturated
at 3. The case generator takes a threshold for each receiver and sample,
and can expect records that the model gives where no packet was sent for
them (false and early opens), with their copies grouped as the top groups
them. With threshold 0 the model writes the stimulus of all twelve base
runs byte for byte as committed (``make eco-model-base``), so the base
runs keep their expected results. The same comparison fails when the model
matches at threshold 1, on the stimulus of ``workload``, ``back_to_back``
and ``offsets``.

The stimulus of the ECO's runs is written by ``eco/cases.py`` into
``tests/cases``. A packet with e bit errors is sent with e bits of its
address inverted, bit 0 kept so that its preamble stays that of the
configured address. Thresholds change in steps at marked samples, while
earlier packets are still being captured. The generator requires that no
address ends within 12 us before a step or 20 us after it, and that the
model gives the same packets whether each step applies 3 us earlier or
8 us later, since the testbench writes the four partitions in turn and the
detector applies a value from a frame edge. The testbench fails a step
written more than 8 us after its mark.

The testbench patch adds the file of the threshold runs and an argument
``+threshold=N``, with which a base run takes the stimulus made for that
threshold and writes it with the configuration. In run ``axil`` the base
testbench expects 0 from 0x40 after writing 3, which is the base design's
reserved register; the ECO testbench expects 3, and 3 again after writing
0xFFFF_FFFF. No other base check changes.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Stimulus
     - What it checks
   * - ``threshold``
     - four steps in which partition n has threshold 0 to 3 in turn (each partition takes each value once), then all at 3, then all at 0; in each step packets with 0 to 4 address errors on all receivers, and two on one receiver alone with t and t + 1 errors; a clean packet at 12 dB
     - a copy from exactly the partitions whose threshold reaches the packet's errors, on all four receivers and on one; thresholds changed while packets are captured; a window that opens on a 3-error phase and decides on an exact one; read-back of every value in every partition beside its neighbours
   * - ``threshold_resets``
     - threshold 2, then receiver 1's ADC reset inside a packet, the AXI4-Lite reset inside the next, the core reset inside a third; packets with 1 and 0 errors after it, then threshold 1
     - after each reset alone, a read in its first cycle (the kept value after the ADC and AXI4-Lite resets, 0 after the core reset) and a write in the same cycle to another partition; a 1-error packet refused after the core reset and taken once 1 is written
   * - ``threshold_table``
     - a table of address 0, address 0 with 3 bits inverted, 0x08155555 and 0xEF6B2D35, at threshold 3 and then 0; an address-0 packet after 12 air bits that agree with 0xEF6B2D35; copies of one address-0 packet with 0 and 2 errors
     - early opens on a shifted history and a split of one packet's copies over two indices, each record as the model gives it (``crc_ok`` 0 where it fails), and the same packets whole at threshold 0
   * - ``noise``
     - 1.2 ms of noise on every receiver at threshold 3
     - each false packet that the model opens, and no other
   * - ``single``, ``phase_channels`` and ``workload`` with ``+threshold=3``
     - the base runs' packets at threshold 3, with noise drawn so that the model opens no false packet
     - every base check of these runs at threshold 3; SNR bytes equal to the model's, so that the phase chosen at threshold 3 is the model's

Results
~~~~~~~

Every run passed in ``make eco-bench THREADS=2`` at ``c08b6bb``
(Verilator, two runs at a time on a machine shared with layout runs). The
19 runs took 55 s together, counted run by run, and the build of the
testbench took most of the target's 19 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``workload``
     - pass, ``FIGURE combine_cycles 268``
     - 12.8
   * - ``saturation``
     - pass, ``FIGURE sample_cycles 7.00``
     - 1.1
   * - ``outer_channels``, ``offsets``, ``resets``, ``axil``, ``phase_channels``, ``addresses``
     - pass
     - 0.6, 0.8, 2.6, 3.1, 1.4, 1.0
   * - ``threshold``, ``threshold_resets``, ``threshold_table``
     - pass
     - 2.5, 1.8, 3.8
   * - ``single``, ``diversity``, ``stall``, ``back_to_back`` (extra bench)
     - pass
     - 1.9, 1.0, 1.6, 1.2
   * - ``single`` and ``phase_channels`` at threshold 3 (extra bench)
     - pass
     - 1.4, 0.9
   * - ``noise``
     - pass, 1 false packet (partition 3, channel 1, 96 soft bits, ``crc_ok`` 0) as the model gives
     - 4.8
   * - ``workload`` at threshold 3
     - pass, ``FIGURE combine_cycles 268``
     - 10.9

The same runs passed at ``8ecf2f9``, with the frozen testbench from
before ``f09551f``, in 79 s (``axil`` 7.0 s). The stimulus of
``threshold``, ``threshold_table`` and ``noise`` written again by
``eco/cases.py`` came out equal to ``tests/cases`` file for file.

The run ``threshold`` sends each error count to each partition at each
threshold. Counted over the copies (one packet heard by one receiver),
the design took and refused exactly these:

.. list-table::
   :header-rows: 1

   * - Threshold
     - 0 errors
     - 1 error
     - 2 errors
     - 3 errors
     - 4 errors
     - One receiver alone (t, t + 1 errors)
   * - 0
     - 8 taken
     - 8 refused
     - 4 refused
     - 4 refused
     - 4 refused
     - taken, refused
   * - 1
     - 4 taken
     - 4 taken
     - 4 refused
     - 4 refused
     - 4 refused
     - taken, refused
   * - 2
     - 4 taken
     - 4 taken
     - 4 taken
     - 4 refused
     - 4 refused
     - taken, refused
   * - 3
     - 8 taken
     - 4 taken
     - 8 taken
     - 8 taken
     - 8 refused
     - taken, refused

In ``threshold_resets`` 7 copies with 2 errors were taken at threshold 2
(receiver 1 lost its copy of the first packet to its ADC reset), four
copies with 1 error were refused after the core reset, four exact ones
were taken, and four with 1 error were taken once threshold 1 was
written. In ``threshold_table`` the packet on 0x08155555
opened 2 symbols early on all four receivers and left as a 40-bit record
with ``crc_ok`` 0, the packet on address 0 after the 12 prefix bits opened
20 symbols early on 0xEF6B2D35 (index 3) and left as a 504-bit record with
``crc_ok`` 0, and the copies with 2 of the 3 distinguishing bits inverted
opened on index 1 (copies 0011, ``crc_ok`` 0) while the clean ones opened
on index 0 (copies 1100). At threshold 0 all three arrived whole.

``make eco-compare-proof``, its self-test and ``make eco-xcheck`` passed
at ``c08b6bb``, as at ``59e7dcf``. The self-test's counterexample is a
history 4 bits from the address at threshold 3, and the four-state check
read ``AA_THRESHOLD`` as 0 after 518 samples. The unit testbench
(``make eco-unit``) passed there too: 30,400 symbols, 30,395 candidate
registers compared with the model (hits and errors of all four
addresses), 15 decisions with their errors, among them the packets with 1
to 3 errors at thresholds 1 to 3, a 4-error packet refused at 3, and a
window whose threshold fell from 2 to 0 after it opened and that decided
with 2 errors. Thresholds change in the middle of a frame's symbols,
between channels 3 and 4.

These checks of the project's own were each seen to fail on a copy of the
ECO RTL with one fault planted:

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Seen
   * - runs ``threshold``, ``threshold_resets`` and ``axil``
     - the frozen RTL in place of the ECO's
     - 70, 32 and 4 errors (read-back, missing and extra copies)
   * - unit testbench
     - detector comparing under the register's value in every cycle, without the hold per frame
     - 11 mismatches from frame 1,984 (candidates, freeze mask, decisions)
   * - unit testbench
     - comparator matching from the count saturated at 3
     - 17,716 mismatches from symbol 4,800 on
   * - ``make eco-compare-proof``
     - the same comparator (``make eco-compare-proof-selftest``)
     - proof fails
   * - ``make eco-xcheck``
     - ``AA_THRESHOLD`` without its reset
     - read of 0x140 returns X
   * - ``make eco-model-base``
     - model matching at threshold 1
     - three base cases differ

Sign-off
~~~~~~~~

``signoff/drx_rx_eco.toml`` includes the partition's locked limits and
names the ECO design file ``eco/drx_rx_eco.json``, whose RTL is the
patched copy in ``build/eco/rtl``. The design file's bench has 11 runs
(eight base runs and the three threshold runs). Six more stand in the
configuration's extra bench, which counts for coverage and mutants but
not at a release: ``single``, ``diversity``, ``stall`` and
``back_to_back``, which test the top more than the partition, and
``single`` and ``phase_channels`` at threshold 3. The layout part of the
configuration joins with the ECO script. The run
``make eco-function THREADS=2 ECO_SIGNOFF=build/review_cols`` at
``43ed1fb`` (``--out build/review_cols/function``, 21 minutes) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - bench
     - 11 of 11 runs pass; 30.8 s of simulation in all (``rtl_simulation_s``)
     - all pass
   * - coverage, lines
     - 99.7% (1,040 of 1,043); 99.1% by the design file's runs alone
     - 90%
   * - coverage, branches
     - 99.6% (551 of 553); 99.1% by the design file's runs alone
     - 90%
   * - mutants, all modules
     - 30 of 30 (100%); 1 proved equivalent and 1 set aside (a clock gate's test pin) were drawn again
     - 85%
   * - mutants, control logic
     - 19 of 20 (95%)
     - 70%

The lines and branches that no run reaches are the two of ``drx_snr``
that the base design leaves, for the reasons that the verification manual
gives. The surviving mutant is the base design's: the FFT's output hold
(``pick_valid``) stuck at 1. An earlier run at ``cbd7f78`` left 18 of 20
in control logic, with the pick by fewest errors among the addresses of
one symbol surviving, since no run had two enabled addresses both within
reach of one history with the higher index closer in partition 0. Run
``threshold_table`` now has such a pair, and the mutant fails it.

The same run at ``59e7dcf`` gave the same coverage and the same mutant
verdicts. The design file's runs took 30.8 s together in this run,
within the 40 s that the sign-off command asks for. At ``59e7dcf`` they
took 52 s, when the base run ``axil`` took 7 s with the frozen
testbench's test-mode replays (``c21e8bd``). The frozen testbench's
changes since (``f09551f``, ``c8f6b29``) reach the ECO testbench through
its patch.

Design review
~~~~~~~~~~~~~

The design review's cases on the ECO (rows E1 to E13) are covered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Test or run
     - Result
   * - E1
     - trial synthesis and timing of the detector (Implementation); sign-off timing of the ECO partition
     - trial as tabled; sign-off of ``drx_rx_eco_01`` missed setup by 4.478 ns on 11 endpoints of the comparator paths; ``drx_rx_eco_02``, with the new cells placed by their own global placement, met it (+0.245 ns into ``cand_hits[2]``, +0.111 ns in all) without the register stage (ECO layout, Results)
   * - E2
     - ``make eco-compare-proof`` and its self-test; unit testbench (every candidate register); run ``threshold`` (t + 1 errors refused at every threshold, 4 errors at 3); mutants
     - proved, and the self-test fails on the saturated count; passed; passed; a mutant of the comparator's tree caught by ``threshold``
   * - E3
     - the layout change from a synthesis of the three patched modules, checked by equivalence
     - 72 changed registers of the detector (8 ``cand_errors`` among them) and 4 of the register block, found by SAT and brought in with their cones; sign-off equivalence of ``drx_rx_eco_01`` with the ECO netlist passed
   * - E4
     - the ECO's outline, pin and macro comparison, DRC, LVS and utilization
     - ``drx_rx_eco_02``: sign-off's frozen check (ports, pins, pin order, outline) and ``make eco-rx-frozen`` (4 macros) passed; DRC and LVS clean
   * - E5
     - unit testbench at thresholds 0 to 3 with each decision's errors; ``single`` and ``workload`` at threshold 3
     - passed, 15 decisions with 0 to 3 errors equal to the model's
   * - E6
     - run ``threshold`` (a window opening on a 3-error phase and deciding on an exact one, required by the generator); ``phase_channels`` at threshold 3
     - passed, all 24 records of ``threshold`` with the model's SNR bytes
   * - E7
     - run ``threshold_table``: 0x08155555 on its own shifted history, and the testbench table's pair with its 12 prefix bits; ``python3 eco/cases.py table``
     - passed, both early opens as the model gives them; the table's worst pair 2.4e-4 per phase at threshold 3
   * - E8
     - run ``threshold_table``: address 0 and its 3-bit neighbour, copies with 0 and 2 errors
     - passed, the copies with 2 errors on index 1 and the clean ones on index 0; the mutant without the pick by fewest errors caught
   * - E9
     - the threshold held per frame in the detector; unit testbench with a change in the middle of a frame and one inside an open window; runs ``threshold`` and ``threshold_resets`` with writes while packets are captured
     - passed; the unit testbench fails without the hold (table above); no top-level run writes inside a decision window, which the unit testbench alone covers
   * - E10
     - run ``threshold_resets`` (a read and a write in the first cycle after each reset alone); run ``resets``; ``make eco-xcheck``
     - passed; no run places a reset inside a pending decision window
   * - E11
     - run ``axil`` of the ECO testbench (3 after writing 3, and after 0xFFFF_FFFF) and of the frozen testbench (0 after writing 3, ``make bench`` at ``81b3def`` with the RTL and testbench of ``c08b6bb``)
     - passed on both
   * - E12
     - run ``noise``, model and design compared; the rates under Limits on the address table
     - passed, 1 false packet in 4.8 ms of receiver time against 0.8 expected, too few to test the rate
   * - E13
     - unit testbench comparing ``cand_hits``, ``cand_errors`` and each decision's errors through the hierarchy; packets with 0 to 4 inverted bits, bit 0 kept
     - passed, 30,395 candidates and 15 decisions compared

Not run
~~~~~~~

The ECO partition's layout of ``drx_rx_eco_02`` passed sign-off, and its
abstracts and scan shift simulation (4 of 4 chains) passed as well.
The unit testbench was run with Verilator only, at
8 channels. The runs ``noise`` and ``workload`` at threshold 3 are in
``make eco-bench`` only, not in sign-off.

The planted faults of the table above were not tried again at
``c08b6bb``. No top-level run writes ``AA_THRESHOLD`` inside a
decision window, and no run places a reset inside one. The single false
packet of ``noise`` does not test the rates on noise, which rest on the
reference model. A noise run of about 100 ms of receiver time (about 16
false packets at threshold 3) would. The testbench patch applies to the
frozen testbench of ``c08b6bb`` with its ``axil`` hunk 2 lines from where
the patch puts it. ``patch --fuzz=0`` accepts such an offset, so a
patch that has moved is not refused.
