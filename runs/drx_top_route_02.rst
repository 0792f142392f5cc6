Top routed on the partition's routed abstract
=============================================

The top was taken from its floorplan through detailed routing, density
fill and GDS on the abstract of the routed partition of run
``drx_rx_route_03`` (commits ``e776ad5`` to ``77d5878``; 6 threads to the
global route, 8 for the detailed route). The repair stage, not yet run
on the top, was left out (``TOP_ECO=0``): the final views come from the
detailed route.

Clock tree
----------

- Both corners in one session mixed them in the divided ``axil_clk``'s
  latency. After the tree the flow read -4.33 ns of hold where a session
  with the fast corner alone reads -0.13 ns, and -1.02 ns of setup into
  the ``axil_clk`` registers where the slow corner alone reads +2.05 ns;
  the shift-mode hold repair had added 1,135 buffers on such paths. The
  top's sessions now load one corner: the slow one, and the fast one for
  hold repair (``hold.tcl``; ``eco_hold.tcl`` in the repair stage).
- The tree builder took the ``axil_clk`` port's output buffer for a clock
  buffer already in place and built no tree for the 113 ``axil_clk``
  registers (CTS-0105), which the test multiplexer drove alone. The buffer
  now comes off before the tree and hangs on the nearest leaf after it.
- In test mode the multiplexer's ``clk`` input hung on the core tree's
  second level, behind 31 delay buffers at the root: the shift mode saw
  the ``axil_clk`` registers 1.7 ns after the mean. It now takes the
  divider's padded clock. The divider's padding runs in rounds (0.06 ns
  from the core registers' mean, was -0.80 ns after one).
- In the shift mode the ``axil_clk`` port is a generated clock, as in the
  functional mode, and not a data output (it missed its 20 ns output
  budget by 0.28 ns as data).

After the tree, at the flow's estimate (slow corner alone): setup
+0.08 ns; functional hold repaired with 98 buffers and shift-mode hold
with 22 (fast corner alone), against 4 and 1,135 before.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - variant
     - overflow
     - setup at the estimate (ns)
   * - ``drx_top_route_01``: SRAMs 20 um from the pin field
     - 2,895 after 100 passes
     - -48.1
   * - SRAMs 151 um from the field, no rows above them (5 passes, partition's pre-route abstract)
     - 130
     - -0.78
   * - the same, 100 passes
     - 9
     - -34.27
   * - west and east margins closed to signal routing (100 passes)
     - 32
     - -1.90

In ``drx_top_route_01`` hold buffers stood in the row between the east
SRAM and the core's north edge, and their nets crossed the SRAM. With the
SRAMs 151 um from the field and no rows above them, the overflow fell to
130 in five passes. The router's further passes then cut it to 9 by
taking nets out of the strip, down the west margin, along the south edge
and up the east margin: a 960 um net between (3031, 1918) and (3980, 1930)
had guides along the whole die. The west and east margins now carry no
signal routing. The last 32 overflows stand at the SRAMs' inner lower
corners and are left to the detailed router.

Detailed routing and sign-off
-----------------------------

The detailed router took 41 minutes at 8 threads (20 passes, 7 markers
left); the final stage and GDS followed the detailed route directly
(``TOP_ECO=0``). The die is 6,314.40 x 2,249.10 um (14.20 mm2).

The sign-off command was run on the top twice: every check but ``drc``
and ``levels`` in one run (``--record``, 8 jobs, 24 minutes), then
``crossings``, ``power``, ``ir``, ``lvs`` and ``levels`` (``--out
build/signoff/drx_top_b``, 24 minutes) once the partition's report of
``drx_rx_route_04`` existed and the top's resets had their
``[[crossing]]`` entries; power, IR and LVS of the first run had stopped
for want of that report. The kit's DRC deck was not run on the top.

The project's own checks on the routed top: channels (30 um, no cell and
no signal wire in them), TopMetal2 spacing (widest line 4.00 um) and the
IR split (0.07% on each rail at ``u_rx3``, 0.02% of it in the top) pass;
the scan shift simulation passed 20 of 20 chains (two-state). Flat timing
(``make flat-timing``) fails on the top's own setup and hold misses only:
every crossing of a partition edge has positive slack (least 0.054 ns of
hold), and each partition's registers stand within 0.05 ns of the top
registers' mean clock arrival.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, equiv, rtl, structure, placement, grid, corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -5.527 ns at the slow corner, ``u_out_buffer.read_record[0]`` to ``A_REN`` of ``u_out_buffer.u_sram_0`` (274 of 9,356 endpoints, 172.2 ns in all); hold -0.033 ns (2 endpoints)
   * - electrical
     - 125 slew misses (worst 3.99 ns against 2.51 ns) and 35 capacitance misses (worst 525.8 fF at ``u_out_buffer.read_record[0]``) at the slow corner
   * - antenna
     - 110 nets, worst ratio 727
   * - routing
     - 7 Metal4 markers, 2 shorts, at the east output SRAM's supply pins
   * - gatesim
     - test ``axil`` fails from seeds 2 and 3 on the synthesised and the final netlist (register 0x204)
   * - macros
     - the partition's abstract of ``drx_rx_route_04`` differs in its obstructions from that of ``drx_rx_route_03``
   * - crossings, power, ir (second run)
     - pass; 221.8 mW on the workload, static drop 0.049%
   * - lvs (second run)
     - the same 2 shorts
   * - levels (second run)
     - the partition's own sign-off stands at FAIL (``drx_rx_route_04``)
   * - drc
     - not run

Every miss of timing, slew, capacitance and antenna is of a routed
layout with no repair after routing: the repair stage
(``flow/scripts/eco_hold.tcl`` and ``eco.tcl``) was written for the top in
this pass and has not been run on it. The ``axil`` gate-level failure
appears on the synthesised netlist as well, so it does not come from the
layout; it was not analysed.
