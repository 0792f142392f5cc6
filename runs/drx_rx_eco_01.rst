Bit-error ECO on the frozen partition layout
============================================

The first run of the ECO's layout stage (``eco/layout``, commits
``2a6854c`` onward, 4 threads) took the frozen routed database of
``drx_rx_route_06`` and the patched RTL at ``e6c3739`` through synthesis,
the cone insertion and its incremental route, the flow's repair rounds on
the routed wires, the final stage and GDS, and then the whole sign-off
command on ``signoff/drx_rx_eco.toml``.

Netlist and edits
-----------------

SAT in Yosys found 76 registers whose inputs changed (72 in the detector,
10 of them new, and 4 in the register block, 2 of them new) and kept 50
named nets of the frozen logic, among them 30 bits of the comparators'
history. The patch copied their cones from the new synthesis:

.. code-block:: text

   cones: u_aa_detect: 4160 inputs and nets compared, 100 differ; 72 registers changed (10 new), 0 outputs changed, 36 of 74 named nets kept
   cones: u_regs: 1332 inputs and nets compared, 2 differ; 4 registers changed (2 new), 2 outputs changed, 14 of 14 named nets kept
   patch: 1542 cells to add (12 registers, 1530 gates), 1542 new nets, 4931 pins to connect
   eco: 1542 cells added, 4931 connections, 64 existing pins moved
   eco: 621 dead cells removed
   eco: 1973 nets routed again

Placement and route
-------------------

The first attempt legalized the new cells at the mean place of the cells
on their nets. Cells that share nets fell together there, 50 um tiles near
the address table's registers held over 90% of cells, the global route
ended with congestion (GRT-0115), and the detailed route stood at 4,593,
2,628 and 2,372 markers after its first three passes, about ten minutes
each. It was stopped. A global placement of the new cells alone (the rest locked) was tried
next. It spread them over most of the core (x from 253 to 1,527 um) and
raised the estimated wire length from 1,871,599 um to 2,049,545 um, so it
was not used. Three free sites on each side of each new gate kept the
tiles below 90% for 1,944,277 um (largest move 173 um). The global route
then had no overflow, and the detailed route cleared from 4,313 markers
at its first pass to 3 after five passes, which stayed to the twentieth
(33 minutes).

Repair rounds
-------------

The new cones come without synthesis' buffers, and their nets were far
over the limits on the routed wires. The first round read them so and
repaired them:

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold, electrical, antenna)
     - edits
     - route
   * - 1
     - -10.45 ns (TNS -184.79 ns), +0.05 ns, 53, 4
     - 71 buffers on 33 nets for slew and fanout, then 96 buffers, 257 cells sized up and 76 pin swaps for setup, which read +0.051 ns on the placement estimate (407 cells, 752 nets)
     - 3,466 markers at the first pass, 0 after five (44 minutes)
   * - 2
     - -4.48 ns (TNS -23.88 ns), +0.05 ns, 0, 3; ``clk`` open
     - 66 buffers, 82 cells sized up, 102 pin swaps, 9 stronger drivers, which read +0.034 ns on the estimate (161 cells, 338 nets)
     - stopped at 3,452 markers after its first pass, so that the sign-off run could end within the time left

The worst path after round 1 runs from ``u_demod/sym_phase[1]`` through
the history multiplexer, which the patch copied where its output nets
were not named in both netlists, and the comparator tree into
``cand_hits[2]``, 24 cells in all:

.. code-block:: text

   u_aa_detect/cand_hits[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.95   14.43   -4.48 (VIOLATED)
   u_aa_detect/cand_hits[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.93   13.34   -3.41 (VIOLATED)
   u_aa_detect/cand_errors[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  9.86   12.26   -2.40 (VIOLATED)
        3    0.182    1.182    1.094    7.366 ^ u_aa_detect/eco__1895_/Y (sg13g2_nor2_2)
        1    0.107    1.497    1.579   13.123 v u_aa_detect/eco__2920_/Y (sg13g2_nand3_1)

Eleven endpoints missed, all ``cand_hits`` and ``cand_errors``. The
repair's estimate read +0.05 ns where the extraction of the routed wires
read -4.48 ns, since the placement estimate of the new nets is far shorter
than their routes through the padded cells. Round 1 also cut the clock
port from its buffer, as in round 5 of ``drx_rx_route_06``, which round 2
routes again.

The database of round 1 went through the final stage and GDS
(``5_4_fix_1``, 16:00) with these misses.

Sign-off
--------

The whole sign-off command on ``signoff/drx_rx_eco.toml`` (4 jobs, 68
minutes, without ``--record``) gave:

.. code-block:: text

   SIGNOFF FAIL drx_rx_eco (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack, electrical, goals, record; not applicable: rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row for the ECO yet,
and a failing run was not recorded. ``goals`` fails on the ceiling of
rerouted nets (3,305 against 2,630), while cells added stayed under
theirs (1,710 against 2,050). The ceiling counted the stage's 1,973 nets
and a third more for repair, and left out the neighbours that the detailed
router moves: the stage and round 1 together routed at most 2,725 nets
again. Mutants (100% and 95%), coverage, gate-level bench, equivalence,
RTL, DRC, IR drop and the frozen check passed. The other failures: Its failures come from the stopped
repair and from the stage's shift enable:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -4.4777 ns (at least 0), u_demod/sym_phase[1]$_DFF_PN0_/Q to u_aa_detect/cand_hits[2]$_DFF_PN0_/D; 11 of 14144 endpoints miss, by 23.88 ns in all
   FAIL  electrical   16 of 19 items passed
           fail fanout/scan_shift/slow_1p08V_125C: 4 pins over; worst fanout11617/X 12 (at most 8), fanout11622/X 12 (at most 8)
   FAIL  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: net12418 on Metal4 at rebuffer12421/A (ratio 215.43, at most 200.00), ...
   FAIL  routing      5 of 6 items passed
           fail opens: 1 of 36782 signal nets open: clk (port clk on Metal2 at 786.240 1738.440 um does not reach clkbuf_0_clk/A)
   FAIL  lvs          9 of 10 items passed
           fail opens: 1 opens: clk is in 2 pieces, the smallest with the port clk (786.24, 1738.44)
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 36780 loaded nets have no or partial parasitics (unrouted or open?): clk

The clock port and the antennas are what round 2 repairs: its extraction
found the clock port open and re-routes it with the tree's rule taken
off, and it repairs antennas. The four buffers over the fanout limit
drive the shift enable of the new registers, which took the shift enable
net of the register beside them. The flow's rounds repair the functional
mode only, where the shift enable is constant and its nets are skipped,
so the stage's shift step now repairs the shift mode as well (committed
after this run, not run).

Equivalence with the ECO netlist passed, which proves the cone insertion
and the sweep of dead gates register by register, and so did sign-off's
frozen check of ports, pins, pin order and outline, and ``make
eco-rx-frozen`` (4 macros with the same master, place and orientation).
Hold met at both corners in both modes (+0.053 ns at the fast corner),
so the shift hops of the new registers met without delay cells.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_06``
     - ``drx_rx_eco_01``
   * - setup, slow
     - +0.260 ns
     - -4.478 ns, 11 endpoints, TNS -23.88 ns
   * - hold, fast (both modes)
     - +0.053 ns
     - +0.053 ns
   * - slew, capacitance, fanout
     - none
     - 4 shift enable buffers at a fanout of 12 (shift mode)
   * - antenna nets
     - none
     - 3 (worst ratio 261.56 against 200)
   * - routing, LVS
     - clean
     - ``clk`` open, otherwise clean
   * - DRC
     - clean
     - clean (3 of 3 items)
   * - equivalence, RTL, gate-level bench
     - passed
     - passed (6, 6 and 22 items)
   * - IR drop, power
     - passed
     - passed, 43.4 mW
   * - cells added, removed, nets rerouted
     - 
     - 1,710, 621, 3,305
   * - utilization
     - 51.41%
     - 51.84%

Not run
-------

The second repair round was stopped, and the stage's shift step, the
abstracts (``make eco-rx-views``) and the scan shift simulation of the ECO
partition (``make eco-rx-scan``) were not run. Setup, antennas, the clock
port and the shift enable's fanout stand missed. The top has not been
reassembled with the ECO partition, and flat timing of the ECO was not
run.
