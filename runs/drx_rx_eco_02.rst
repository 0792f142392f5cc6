Bit-error ECO placed by a global placement of the new cells
===========================================================

The second run of the ECO's layout stage took the same patch as
``drx_rx_eco_01`` (1,542 cells, 621 dead gates removed) on the frozen
routed database of ``drx_rx_route_06`` through the stage's steps
``insert``, ``fix``, ``shift``, ``final`` and ``gds`` (commits ``81b3def``
and ``de772cc``, 4 threads), and then the whole sign-off command. The
synthesis and the ``netlist`` step were not run again: the patch of
``drx_rx_eco_01`` was taken as it stood.

Why the routed wires missed the estimate
----------------------------------------

The database of the first repair round of ``drx_rx_eco_01`` was timed on
its own extraction, with the place and net lengths of each cell on the
worst path. The path crosses the comparator tree between rows 1,383 and
1,629 um and back again, and 8 of its 22 nets were routed 2.0 to 3.8
times their bounding box:

.. code-block:: text

   cell                    master          place (um)        fanout  box (um)  routed (um)  slew (ns)
   u_aa_detect/eco__1895_  sg13g2_nor2_2   (1120.8, 1538.5)  3       291.1     763.1        1.182
   u_aa_detect/eco__1971_  sg13g2_nor2_2   (1110.7, 1383.5)  1       270.9     550.2        0.871
   u_aa_detect/eco__1973_  sg13g2_nand2b_2 (1131.4, 1580.0)  3       199.6     639.2        0.641
   u_aa_detect/eco__1989_  sg13g2_nor2_2   (1140.0, 1629.2)  1       169.0     518.6        0.718
   u_aa_detect/eco__2920_  sg13g2_nand3_1  (1129.4, 1444.0)  1       168.8     641.6        1.497

Three causes add up. The mean places of the new cells fell together, and
legalization in tiles that the frozen cells already fill to 75 to 100%
moved them 55 um on average and up to 173 um, so the four comparator
trees and the history multiplexer were interleaved over about 400 by
250 um. The new nets then had a median bounding box of 81 um (90th
percentile 220 um). In that crowd the router detoured: 111 of the 1,542
new nets were routed over twice their bounding box, against 12 of the
33,089 other nets, and the new nets' wire came to 1.36 times their boxes,
against 1.11. Finally, a cell that repair sizes or swaps has its nets
estimated from placement again, which removes the detours from the
resizer's view. Round 1 sized up 257 cells, nearly every stage of the
worst path among them, and read +0.051 ns where the next extraction read
-4.48 ns.

Fix
---

The stage now places the new cells by a global placement of their own,
every other cell locked, at a target density of 0.7, and legalizes them
with one free site on each side. The placer spreads them by density
without breaking up each tree. On the same placement estimate, as each
stage left the placement for its route (the buffering below included for
``drx_rx_eco_02``):

.. list-table::
   :header-rows: 1

   * - figure
     - mean places, 3 sites (``drx_rx_eco_01``)
     - global placement, 1 site (``drx_rx_eco_02``)
   * - largest move in legalization
     - 173.1 um
     - 47.7 um
   * - new nets' bounding boxes: sum, median, 90th percentile
     - 204,215 um, 81.0 um, 220.2 um
     - 91,504 um, 28.9 um, 92.9 um
   * - worst slack into ``cand_hits``, ``cand_errors``
     - -4.359 ns, -3.296 ns
     - +0.557 ns, +0.646 ns

Before their route, the new cones are sized and buffered on that estimate
with every other cell and every net that has a pin on one kept as it is.
This added 46 buffers on 12 nets over the fanout limit, and setup repair
at a margin of 0.3 ns found nothing to do inside the new cones. A new
register whose sibling's shift enable net already has 8 loads shares a
new buffer with that sibling (5 buffers), so that the shift mode keeps
the fanout limit that ``drx_rx_eco_01`` broke.

The stage added 1,593 cells and routed 2,029 nets again. Its detailed
route went from 2,680 markers after the first pass to 3 after the fifth,
and ended with 4, the spacing at the clock port that the frozen layout
has too (32 minutes in all). The routed new nets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_rx_eco_01``
     - ``drx_rx_eco_02``
   * - new nets' wire, and its ratio to their boxes
     - 228,841 um, 1.36
     - 53,435 um, 1.06
   * - median routed new net
     - 96.8 um
     - 24.0 um
   * - new nets routed over twice their box
     - 111
     - 2

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold, electrical, antenna)
     - edits
     - route
   * - 1
     - +0.11 ns, +0.04 ns, 14, 0
     - 24 buffers on 21 nets for fanout and slew (existing drivers whose nets took new loads), 3 hold buffers (27 cells, 44 nets)
     - 240 markers at the first pass, 3 at its end (16 passes, 24 minutes)
   * - 2
     - +0.11 ns, +0.05 ns, 0, 0
     - none: the loop stopped
     -

The worst setup path on the extraction of round 2 is frozen logic into
the sample counter (``u_regs/sample_count[30]``, +0.111 ns), and the
comparator path into ``cand_hits[2]`` stands at +0.245 ns. The clock port
stayed joined in both rounds.

The shift step timed the shift mode on a fresh extraction. The only two
fanout misses that OpenSTA reported there are shift enable buffers of the
frozen layout (``fanout11294``, ``fanout11886``) whose nets carry 9 and 6
antenna diodes, which sign-off leaves aside, as it did in
``drx_rx_route_06``. The first attempt of the step took them for misses
and was stopped before its repair session changed anything. The step now
counts fanout with the diodes aside (``eco/layout/shift_misses.py``, seen
to count a miss on a copy of the report with the limit lowered), found 0
and went on.

Sign-off
--------

A run of sign-off's frozen and goals checks alone
(``--out build/eco_rx/signoff_frozen``) gave 1,620 cells added and 3,120
nets rerouted. The stage and round 1 routed 2,073 nets on purpose, so the
detailed router moved 1,047 neighbours, half as many again. The ceiling
of 2,630 had left them out, as ``drx_rx_eco_01`` had already shown with
at least 580, and it is now derived with them (3,950, the configuration
gives the reasons).

The whole sign-off command on ``signoff/drx_rx_eco.toml`` (``--record``,
4 jobs, 73 minutes) then gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1028 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.11058 hold_slack_ns=0.050274 ...
   SIGNOFF PASS drx_rx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` took the ECO's figures from this run. The worst
setup path runs from ``u_adc_fifo.read_binary[3]`` into
``u_regs/sample_count[30]``, frozen logic that read +0.260 ns or more in
the frozen sign-off. Why it lost 0.15 ns was not analysed. Its nets may
be among the neighbours that the router moved.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_06``
     - ``drx_rx_eco_01``
     - ``drx_rx_eco_02``
   * - setup, slow
     - +0.260 ns
     - -4.478 ns, 11 endpoints
     - +0.111 ns
   * - hold, fast (both modes)
     - +0.053 ns
     - +0.053 ns
     - +0.050 ns
   * - slew, capacitance, fanout
     - none
     - 4 shift enable buffers at 12 (shift mode)
     - none
   * - antenna nets
     - none
     - 3
     - none
   * - routing, LVS
     - clean
     - ``clk`` open
     - clean
   * - DRC
     - clean
     - clean
     - clean (3 of 3 items)
   * - equivalence, RTL, gate-level bench
     - passed
     - passed
     - passed (6, 6 and 22 items)
   * - mutants, all and control logic
     - 
     - 100%, 95%
     - 100%, 95%
   * - IR drop, power
     - 0.054%, 42.9 mW
     - 0.054%, 43.4 mW
     - 0.054%, 43.1 mW
   * - cells added, removed, nets rerouted
     - 
     - 1,710, 621, 3,305
     - 1,620, 621, 3,120
   * - utilization
     - 51.41%
     - 51.84%
     - 51.76%

``make eco-rx-frozen`` found the 4 macros with the same master, place
and orientation. ``make eco-rx-views`` wrote the abstract (LEF, Liberty
at the fast, typical and slow corners, one corner a session) and the
hand-off views, and ``make eco-rx-scan`` shifted all 4 chains (6,932
flops; the 12 new registers lengthen chain 2 to 1,742, a spread of 0.7%)
from three random starts with the four-state run: PASS.

Not run
-------

The stage was run by its steps (``eco/layout/run.sh``), the same
commands that ``make eco-rx-layout`` runs after synthesis and the
``netlist`` step, and ``make eco-rx-views`` was run with ``-o
build/eco_rx/6_final.gds``. Make would otherwise have synthesized again,
because the RTL copy in ``build/eco`` was last made from a commit
(``ECO_FROM``) and the patch generator's scripts are newer than the patch
of ``drx_rx_eco_01``. The synthesis and the patch were not made again in
this run, so a rebuild from a clean checkout through ``make
eco-rx-layout`` was not tried. The top's reassembly with these views and
flat timing were not part of this run (ECO manual, ECO top). The worst
setup path, in frozen logic, was not analysed.
