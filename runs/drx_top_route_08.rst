Top of the present design: matcher placement, repair chains, useful skew
=========================================================================

Trials on the top of ``drx_top_route_07`` (against the partition's views
from its clock tree, ``build/drx_rx/abstract_cts``, 4 threads), each
judged at the stage where it acts, and the top's run with what was kept.

The matcher kept together (not kept)
------------------------------------

A trial of ``place.tcl`` put the matcher's 18,182 cells (339,086 um2)
into a region for global placement only, 2,524.5 um wide and centred on
the strip, from its lowest row (y 1,765.3 um) to 10 um under the output
SRAMs (y 2,033.9 um), sized at half utilization. The matcher then stood
as one block, but after the clock tree its worst path
(``u_matcher/current_slot`` to ``stage_distance``) read -5.35 ns before
and -3.58 ns after the stage's setup repair, against -1.17 ns in
``drx_top_route_07``, and the trial was stopped. The path is a selection
of one table entry by ``current_slot`` across the whole table, which
stays as long inside a region 2.5 mm wide; the trial's worst stage was a
``nand4_1`` at a slew of 1.76 ns. Why the packed matcher came out worse
than the free one was not traced further. The region was not kept.

Rebuffer chains in the repair rounds (kept)
-------------------------------------------

Rounds 3 to 7 of repair on the routed wires, continuing the trial's own
rounds from its second round's database (``fix_rounds.sh`` with
``FIX_FIRST_ROUND``), slow corner, flow's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - what the round did
   * - 3
     - -0.74 ns
     - removed 79 ``rebuffer`` cells that drove one another (``ba06f4c``)
   * - 4
     - -0.30 ns
     - removed 8
   * - 5
     - -0.34 ns
     - removed 14, 40 buffers inserted
   * - 6
     - -0.68 ns
     - removed 34; the resizer read -0.37 ns where the extraction read
       -0.68: the joined nets kept the extraction of their first piece
   * - 7
     - -0.29 ns
     - joined nets renamed, so that they take the placement estimate;
       slow stages counted within the setup margin
   * - 8
     - -0.24 ns
     - (stopped)

The worst path stayed ``u_matcher/current_slot`` to
``stage_distance[18]`` in every round, and no other endpoint failed.

Useful skew (kept)
------------------

The ``stage_distance`` registers' leaf clocks arrived 0.25 to 0.45 ns
before the launching register's, and every path that they launch has
2.9 ns or more to spare. A stage after the clock tree (``skew.tcl``,
``b1f87e8``) gives such registers a delay cell
(``sg13g2_dlygate4sd3_1``) on their leaf net. On the trial's clock-tree
database it chose 9 registers on 6 leaves; the placement estimate went
from -1.12 to -0.57 ns, and the global route's estimate before its
repair from -0.50 to -0.28 ns (-0.02 ns after it, against -0.03 ns).

The top's run with both (trial views)
-------------------------------------

The top again from its macro stage against the same clock-tree views, 6
threads (``make top-droute``, ``make top-fix``,
``RX_ABSTRACT=build/drx_rx/abstract_cts``), with the useful-skew stage
and the new repair rounds:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - ``drx_top_route_07``
   * - skew stage (placement estimate)
     - 9 registers on 6 leaves, -1.12 to -0.57 ns
     - (no stage)
   * - global route, after its repair (estimate)
     - -0.02 ns
     - -0.03 ns
   * - detailed route
     - 0 markers
     - 0 markers
   * - clock stage's extraction
     - -1.57 ns
     - -2.155 ns
   * - after the first repair round
     - -0.28 ns (hold +0.20 ns)
     - -1.08 ns

The run was stopped in its second round. It is a trial: the top's layout
for sign-off is made against the partition's routed views, which
``drx_rx_route_08`` has not yet written.
