Top repaired in rounds on its routed wires
==========================================

The routed database of ``drx_top_route_05`` (RTL ``4782642``, 0 markers
after its detailed route) was repaired in rounds on its routed wires
(``flow/scripts/fix_rounds.sh``, 8 threads for rounds 1 to 9, then 6 to
14 by round), against the partition's
timing views of ``drx_rx_route_06``. Each round extracts the database in
a session of its own, repairs hold at the fast and the slow corner in both
modes, each in a session with one corner loaded, then repairs slew,
capacitance and setup at the slow corner and routes the touched nets. The
flow's scripts changed between rounds as each cause below was found, so a
clean rebuild repeats the rounds with the final scripts and will not give
the same cells.

Why the first round did not converge
------------------------------------

In ``drx_top_route_05`` the detailed route of the first round started at
8,227 markers. A diagnostic session recorded every net's guides before and
after the incremental global route: only 123 nets, all of them touched by
the round, had new guides, so the global route was not the cause. The
markers sat on the nets that the round's hold sessions had left without
wires (60 to 84 markers on each ``u_out_buffer.sram_wdata_*`` net):

.. code-block:: text

   diag: 123 old nets with changed guides, 245 nets without wire
   violation type: Short  srcs: net:net12373 net:u_combiner.rd_data_in\[2\]  on Layer Metal3

Those sessions insert hold buffers with no global route running, so the
nets keep the guides of their old pins, and the detailed router tore
through their neighbours to follow them. The routing session now takes
each such net off one pin and puts it back after the incremental global
route has started, which marks it for rerouting (``e6c3739``). The same
round then routed from 3,560 markers to 0 in five passes.

Causes found in the later rounds
--------------------------------

.. list-table::
   :header-rows: 1

   * - round
     - finding
     - change
   * - 2
     - the scan-mode hold session stopped on ``s_axil_rdata[22]`` (RSZ-3009), an endpoint inside the margin behind a port net that the resizer may not buffer
     - a stopped hold repair no longer ends the round (``55d9c07``)
   * - 2
     - hold of the core_clk to axil_clk crossing at the slow corner, -0.193 ns (``u_cfg_forward.read_done_1`` to ``u_axil_slave.s_axil_rresp[1]``), which no session repaired; fanout of 9 to 12 seen only in scan shift
     - hold sessions at the slow corner in both modes, electrical repair in every session that finds a miss (``b246584``)
   * - 3
     - the output SRAMs' read paths at -0.021 ns: their clock pins saw the clock 1.26 ns after the registers on ``A_DOUT`` (5.02 against 3.76 ns), behind the tree builder's chain of 30 delay buffers on the macro tree
     - clock stage ``flow/scripts/clock_eco.tcl``: the macro tree's root takes the clock 7 buffers (0.67 ns) earlier; routed to 0 markers (``b246584``)
   * - 4
     - three nets over the slew or capacitance limit for four rounds (2.94 ns on a 491 um net from an ``a22oi_1``): the resizer judged them on its own wire estimate
     - a buffer at the driver of each net that the extraction finds over a limit (``a88963d``)
   * - 4
     - a pin swap read +0.113 ns on the resizer's estimate and -0.008 ns at the next extraction
     - the top's setup margin on the routed wires is 0.25 ns (``a88963d``)
   * - 6
     - ``u_matcher.current_timestamp[10]`` at -0.03 to -0.05 ns for three rounds, behind a ``buf_2`` on 0.37 pF and an ``o21ai_1`` on 0.11 pF, both slewing over 1 ns
     - on a path that misses setup at the extraction, a stage slewing over 0.8 ns takes the next buffer size or a buffer at the gate's output (``3ff8b6c``)
   * - 7
     - three short buffer nets (4 to 9 um) came out of the incremental global route without guides and stayed unrouted with no marker
     - such nets get guides over their pins (``b4dd545``)
   * - sign-off
     - the final netlist named the rounds' buffers with a leading digit, which Yosys can't read
     - the final stage gives such names a letter (``b46008f``)
   * - sign-off
     - the axil_clk divider was a port register (``scan_in[18]`` on its scan input) 2.32 ns before the core registers' mean, against 0.5 ns; 254 ps of clock slew at its pin at the typical corner, against 150 ps; the top's database carried the obstructions of the earlier partition abstract
     - the clock stage takes the divider out of its chain and sizes up its clock pad; the final database is read again from its DEF with the partition's final abstract (``80d50ea``)
   * - 10, 11
     - with the divider's clock 0.3 ns earlier, ``s_axil_rdata[22]`` and ``[21]`` missed hold in scan shift at the fast corner (-0.032, -0.017 ns) behind dont_touch port nets; the resizer stopped on them (RSZ-3009), and round 11 was taken for clean because only its routing session counted
     - a delay cell ahead of such a port's buffer; a round is clean only when every session is (``df34558``)
   * - 11
     - a hold session that found a miss it could not repair wrote the database without its fillers, and the later sessions passed it on (35,305 instances against 217,171)
     - a session that doesn't route places the fillers back (``44a7e43``)

Rounds
------

Figures are the flow's extraction at the start of each round, which equals
sign-off's (``drx_rx_route_06``). Setup and slew are at the slow corner in
the functional mode; hold is the worst of both corners and both modes.

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - electrical misses
     - cells new or resized
     - markers at the first pass
   * - 1
     - -1.00
     - -0.20 (fast)
     - 26
     - 309
     - 3,560
   * - 2
     - -0.03
     - +0.05
     - 6
     - 31
     - 605
   * - 3
     - -0.02
     - -0.18 (slow)
     - 6
     - 11
     - 129
   * - clock stage
     - -0.05
     - 
     - 
     - 7 removed
     - 
   * - 4
     - -0.05
     - -0.18 (slow)
     - 6
     - 19
     - 253
   * - 5
     - -0.01
     - +0.05
     - 6
     - 10
     - 445
   * - 6
     - -0.03
     - -0.16 (slow)
     - 1
     - 3
     - 183
   * - 7
     - +0.01
     - +0.05
     - 0
     - 1
     - 101
   * - 8
     - -0.05
     - +0.05
     - 0
     - 2
     - 82
   * - 9
     - +0.27
     - +0.05
     - 0
     - none, clean
     - 
   * - clock stage
     - +0.27
     - 
     - 
     - divider unstitched, pad sized up
     - 71
   * - 10
     - +0.27
     - -0.03 (fast, scan shift)
     - 0
     - 6
     - 44
   * - 11
     - +0.27
     - -0.03 (fast, scan shift, two output ports)
     - 0
     - none, taken for clean
     - 
   * - 12
     - +0.27
     - -0.03 (fast, scan shift, two output ports)
     - 0
     - 3 delay cells
     - 22

Final stage
-----------

The ninth round found nothing to repair, and the final stage, GDS and the
whole sign-off command followed (8 jobs). That run, and a second one after
the clock stage's divider changes, were stopped once their first failures
were read; the final database of the twelfth round went to the run whose
figures are given below. No thirteenth round was run to confirm the
twelfth's three delay cells on a fresh extraction; the sign-off run took
that place. The first sign-off attempt
stopped in Yosys on the final netlist: the rounds had named their buffers
after the round (``5_4_fix_8_stage_net_116634``), and the netlist writer
leaves a name that starts with a digit bare. The final stage now puts a
letter in front of any such name, and the rounds name their buffers with
a letter first (``b46008f``).

The top was placed and routed on the partition abstract of
``drx_rx_route_04``, whose obstruction starts 1.775 um from the
partition's west edge, and is merged with the layout of
``drx_rx_route_06``, whose abstract starts it at 1.295 um (a clock wire at
1.92 um). A one-off scan of the top's final DEF found no top wire within
0.21 um of that strip on any layer, against 828 wire pieces in a strip of
the same kind along the partitions' north edge, where the pins are. The
scan is not kept as a check; the sign-off DRC of the merged GDS is the
check.

Sign-off
--------

``signoff run signoff/drx_top.toml --record`` (14 jobs) on the final
database of the twelfth round, at commit ``547099f``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, crossings, grid, placement, equiv, antenna, bench, coverage, mutants (28 of 30, 18 of 20), gatesim, parasitics, corners, macros, exceptions, constrained, sdc, power, ir, routing, lvs, rtl
     - pass
   * - slack
     - pass in both modes at three corners: setup +0.272 ns (functional, slow), hold +0.052 ns (scan shift, fast), output hold +0.054 ns (``s_axil_rdata[25]``, scan shift, fast); the pending row ``drx_top:slack:*`` was then found unused and removed
   * - electrical
     - open under its pending row: six inputs (``rst_n``, the four ``adc_rst_n`` and one more) meet logic with no buffer (port_buffers)
   * - clocks
     - fail: ``crc_fail_count[8]`` at 246 ps of clock slew at the typical corner (150 allowed); the axil_clk divider a port register in scan shift, 2.48 ns before the mean at the slow corner (1.2 allowed)
   * - drc
     - the kit's deck with its extra rules: 5 Metal4 minimum-area markers (M4.d, 0.114 um2 against 0.144) in one extra deck, inside each partition 2.9 um below its north edge on a Metal4 patch under a Via4 of the partition's own pin wiring (``cfg_addr[4]``, and one more in ``u_rx1``); the main decks (front, wells, back) and four more extra decks found nothing; the last extra deck had run 98 minutes without finishing when this record was written, so the run's verdict, levels, goals and record are not known
   * - levels, goals, record
     - not reached when this record was written (the run was still in its last DRC deck)

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of this run
and of ``drx_rx_route_06``, all four partition instances:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - output hold (ns)
   * - func, slow
     - +0.257
     - +0.206
     - +0.393
   * - func, fast
     - +2.452
     - +0.055
     - +0.141
   * - scan shift, slow
     - +7.309
     - +0.206
     - met
   * - scan shift, fast
     - +15.403
     - +0.052
     - -0.009 (``s_axil_rdata[25]``)

The top alone read ``s_axil_rdata[25]`` inside the 0.05 ns hold margin,
while flat timing, whose mean clock arrival counts the partitions'
registers too, read it 0.05 ns lower. Output ports now take a delay cell
below 0.1 ns of hold (``c2e1dd8``).

After the run
-------------

The clock stage was extended (``4ebcf45``): the divider's scan enable is
tied low, ``crc_fail_count[8]`` and ``cfg_wdata[12]`` get leaf buffers of
their own, and the six bare inputs get port buffers. Round 13 on that
layout was clean in every session (setup +0.28 ns, hold +0.05 ns at the
fast corner in scan shift, +0.20 ns at the slow corner); round 14 found
nothing either. With the output ports' 0.1 ns hold margin in the
sessions' reports (``c2e1dd8``), round 15 gave two ports a delay cell in
scan shift, round 16 a diode, and round 17 was clean in all five
sessions:

.. list-table::
   :header-rows: 1

   * - session of round 17
     - setup (ns)
     - hold (ns)
     - output ports under 0.1 ns of hold
   * - fast corner, functional
     - 
     - +0.06
     - 0
   * - fast corner, scan shift
     - 
     - +0.05
     - 0
   * - slow corner, functional
     - +0.28
     - +0.26
     - 0
   * - slow corner, scan shift
     - +11.64
     - +0.26
     - 0

That layout has had no sign-off run. Taken through the final stage in a
folder of its own and extracted by ``flow/scripts/extract.tcl``, whose
SPEF equals sign-off's, it passed ``make flat-timing`` in both modes at
both corners with all four partition instances:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - output hold (ns)
   * - func, slow
     - +0.257
     - +0.206
     - +0.393
   * - func, fast
     - +2.452
     - +0.055
     - +0.141
   * - scan shift, slow
     - +7.315
     - +0.206
     - +0.371
   * - scan shift, fast
     - +15.405
     - +0.050
     - +0.029

The scan-shift check on that final database passed 20 of 20 traced chains
(two-state; the top's four-state shift was not run), and named the
axil_clk divider as held out of the chains, its scan enable tied low and
its scan input on its data. Its self-test still fails on the broken
partition as expected. On the signed layout of round 12 the same check
had failed on the divider, which was then off its chain with its scan
enable live.

Sign-off of round 17
--------------------

The final stage, GDS, abstract and extraction were made from round 17
(``make top-gds``, 14 threads; final stage and GDS in about a minute).
The first whole sign-off run on it was stopped after its clocks and
electrical checks passed, because the pending rows of both still stood
and would have failed the run; ``signoff run --only clocks`` confirmed
the clock items, and both rows were removed (``79a8435``). The next run
(12 jobs) passed every check up to DRC, found the same five M4.d markers
in the extra rules, and was then killed by the kernel for want of memory
while three other sign-off runs shared the machine; it left no verdict.
The run below was started again at ``de772cc``, 8 jobs, with the other
runs made the kernel's first choice.

Cause of the M4.d markers
~~~~~~~~~~~~~~~~~~~~~~~~~

The DRC check of a top keeps, from each hardened partition, only the
metal near the top's own wiring, as merged polygons of the partition's
cell. KLayout merges only shapes with equal properties, and the GDS
carries each wire's net name as a property while the via cells carry
none. At each marker a Metal4 patch of ``cfg_addr[4]`` (0.20 x 0.57 um,
0.114 um2) overlaps the Metal4 of a Via4 and a Via3 below it; merged as
drawn the shape is 0.146 um2, above the 0.144 um2 of M4.d. The check's
own ``checked.gds`` holds the patch alone. The partition's own run,
which reads the GDS without the black-box step, finds nothing there. The
pending row is marked ``tool:``, and ``block_area`` (``make
check-layout-top``) measures each such marker on the merged metal and
fails on one under the limit; its self-test fails on a lone 0.114 um2
patch.

``signoff run signoff/drx_top.toml --record`` (8 jobs, 2 h 23 min, most
of it two of the nine DRC decks):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8601 s
           note: black boxes, not checked inside: drx_rx (passed in build/signoff/drx_rx/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS drx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - round 12 (``547099f``)
     - round 17 (``de772cc``)
   * - setup, functional, slow
     - +0.272 ns
     - +0.275 ns
   * - hold, scan shift, fast
     - +0.052 ns
     - +0.050 ns
   * - electrical
     - 6 port inputs without buffer
     - pass
   * - clocks
     - 246 ps clock slew, divider 2.48 ns before the mean
     - pass (clock slew 118 ps)
   * - DRC markers counted
     - 5 (M4.d)
     - 0
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - IR drop, top
     - \-
     - 0.059% (0.71 mV)
   * - power, typical corner
     - \-
     - 222.3 mW
   * - verdict
     - none (last deck unfinished)
     - SIGNOFF PASS

On the same layout ``make flat-timing`` passed in both modes at both
corners (setup +0.257 ns, hold +0.050 ns, output hold +0.029 ns;
``runs/excerpts/flat_drx_top_route_06.txt``), ``make scan-shift-top``
passed 20 of 20 chains two-state, and ``make check-layout-top`` passed
channels, TopMetal2 spacing and the IR split (0.07% per rail at
``u_rx0``, 0.02% of it in the top). The top's ``--release`` run was
started and stopped to free memory for the run above; run again on
2026-12-27 at ``a3e20fe`` (8 jobs, 40 minutes), it gave SIGNOFF PASS
with 31 checks passed (``runs/excerpts/release_drx_top.txt``). The same
day, ``make scan-shift-top SCAN_TOP_FOUR_STATE=1`` passed all 20 chains
in the four-state shift as well (1,466 s in Icarus).

