Top with registered output-SRAM ports, repaired on its global routes
====================================================================

The top was rebuilt from synthesis after the output buffer's change
(commit ``62fb6c9``: each output SRAM's controls, address and data come
from registers beside its pins) and taken to its detailed route on the
partition's abstract of ``drx_rx_route_04`` (6 threads). Its global route
stage now repairs design and setup on the global routes (margin 0.1 ns),
and the first round of repair on the routed wires
(``flow/scripts/fix_rounds.sh``) was begun. The run was stopped in that
round, since its extraction called for an RTL change.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``drx_top_route_03``
     - ``drx_top_route_04``
   * - global route, overflow
     - 39
     - 0
   * - global route, setup at the estimate before repair
     - -2.45 ns
     - -0.39 ns
   * - global route, setup after repair
     - not repaired
     - +0.05 ns
   * - detailed route
     - 48 minutes 40 seconds (8 threads), 6 markers
     - 62 minutes (6 threads), 0 markers
   * - extraction after the detailed route, slow (setup)
     - -2.33 ns
     - -0.80 ns, 26 endpoints
   * - extraction after the detailed route, fast (hold)
     - -0.08 ns
     - -0.16 ns, 37 endpoints before repair

The output SRAMs' address path is gone from the worst paths. The worst
path at the extraction runs from ``u_combiner.rd_data_in[41]`` through the
four-copy weighted sum (5.7 ns of logic) and 260 fF of wire from its last
gate (``sg13g2_a21oi_2``, 1.26 ns) to ``u_combiner.hard[2]``:

.. code-block:: text

     2  0.137  0.870  0.924  5.279 ^ u_combiner.rd_data_in[41]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     1  0.260  1.687  1.262 12.227 ^ _52738_/Y (sg13g2_a21oi_2)
                1.704  0.145 12.372 ^ place12715/A (sg13g2_buf_8)
                                     -0.801   slack (VIOLATED)

The copies arrive from partitions up to 4.7 mm apart and are summed in
one cycle. The first round's setup repair on the routed wires took it to
-0.32 ns and stopped (RSZ-0062). The combiner now sums the copies in
pairs, each pair beside its partitions, and adds the pair sums a cycle
later (commit ``4782642``). The estimate at global route had read +0.05 ns
on the same path, so the drift from global route to the extraction,
0.85 ns, became the global route stage's setup margin.

The round's hold sessions (fast corner, functional and shift modes) added
7 hold buffers and resized 28 cells. Its first slow-corner session stopped
twice on faults of the stage: diodes refused on port nets that a hold
session had marked dont_touch (ODB-0373), and a buffer refused before a
partition pin (RSZ-3006). Both are fixed in ``695127e``.
