Runs
====

Every run below used the stages of ``flow/`` at a fixed thread count
(4 unless its record says otherwise), the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty, in the functional
mode. Placement rows have ideal clocks and hold before repair; in
``drx_rx_place_04`` and ``drx_top_place_03`` the hold figure is an SRAM
input at the slow corner, whose register now stands beside the pin.
Routed rows come from the sign-off run, with extracted parasitics, and
give hold at the fast corner. Overflow is the global router's total after
its extra iterations, on Metal2 to Metal5 with the adjustments 0.65, 0.5
and 0.15. Area is the placed cells and macros, fill left out. DRC is the
kit's deck in the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``drx_rx_place_01``
     - ``drx_rx``
     - placement
     - -0.05
     - -0.30
     - -0.37
     - 4,747
     - not run
     - 1,267,830
   * - ``drx_rx_place_02``
     - ``drx_rx``
     - placement
     - -0.22
     - -0.38
     - -0.19
     - 2,436
     - not run
     - 1,268,467
   * - ``drx_rx_place_03``
     - ``drx_rx``
     - placement
     - -0.22
     - -0.42
     - -0.18
     - 2,061
     - not run
     - 1,268,416
   * - ``drx_top_place_01``
     - ``drx_top``
     - placement (on the partition's abstract)
     - -16.46
     - -3,221.83
     - -0.20
     - 146,078
     - not run
     - 11,247,806 (partitions included)
   * - ``drx_rx_place_04``
     - ``drx_rx``
     - placement
     - +0.09
     - 0.00
     - -0.45
     - 1,978
     - not run
     - 1,277,222
   * - ``drx_top_place_02``
     - ``drx_top``
     - placement (on the partition's abstract)
     - -9.29
     - -6,874.83
     - -0.16
     - stopped after 30 minutes
     - not run
     - 11,293,913 (partitions included)
   * - ``drx_top_place_03``
     - ``drx_top``
     - placement (on the partition's abstract)
     - -9.49
     - -8,331.43
     - -0.37
     - stopped after 23 minutes
     - not run
     - 11,284,254 (partitions included)
   * - ``drx_top_place_04``
     - ``drx_top``
     - placement (on the partition's abstract)
     - -0.10
     - -0.10
     - -0.11
     - 0
     - not run
     - 11,141,130 (partitions included)
   * - ``drx_rx_place_05``
     - ``drx_rx``
     - placement
     - +0.45
     - 0.00
     - -0.25
     - 8,250
     - not run
     - not kept
   * - ``drx_rx_place_06``
     - ``drx_rx``
     - placement
     - +0.44
     - 0.00
     - -0.29
     - 74
     - not run
     - 1,277,280
   * - ``drx_rx_route_01``
     - ``drx_rx``
     - GDS and full sign-off run
     - -0.957
     - -1.91
     - -0.086
     - 0
     - 0 (deck), 0 (router's checker)
     - 1,383,018
   * - ``drx_top_route_01``
     - ``drx_top``
     - global routing, not converged (on the partition's pre-route abstract)
     - -0.40
     - -2.18
     - -4.33 (both corners in one session)
     - 2,895 after 100 passes
     - not run
     - not kept
   * - ``drx_rx_route_02``
     - ``drx_rx``
     - repair round on the routed database, GDS and full sign-off run
     - -0.454
     - -0.51
     - clean
     - 0
     - 0 (deck)
     - 1,384,773
   * - ``drx_rx_route_03``
     - ``drx_rx``
     - 458-row core, every stage to GDS, full sign-off run
     - met
     - 0.00
     - met
     - 0
     - 0 (deck)
     - not kept
   * - ``drx_rx_route_04``
     - ``drx_rx``
     - repair stage again (ties, port buffers, antenna rounds), full sign-off run
     - -0.243
     - -0.48
     - -0.001
     - 0
     - 0 (deck)
     - 1,371,083
   * - ``drx_rx_route_05``
     - ``drx_rx``
     - second repair stage with a full detailed route, full sign-off run; final views not kept
     - met
     - 0.00
     - -0.022
     - incremental
     - 36,135 (deck, router's patches lost)
     - not kept
   * - ``drx_rx_route_06``
     - ``drx_rx``
     - nine rounds of repair on the routed wires of ``drx_rx_route_04``, final views, full sign-off run
     - +0.260
     - 0.00
     - +0.053
     - incremental
     - 0 (deck)
     - 1,371,801
   * - ``drx_top_route_02``
     - ``drx_top``
     - detailed routing and GDS without the repair stage; sign-off without DRC
     - -5.527
     - -172.2
     - -0.033
     - 32
     - not run
     - 11,504,223 (partitions as macros)
   * - ``drx_top_route_03``
     - ``drx_top``
     - every stage with the repair stage, GDS, full sign-off run
     - -1.716
     - -7.99
     - -0.037
     - 39
     - 0 (deck)
     - 11,510,367 (partitions as macros)
   * - ``drx_top_route_04``
     - ``drx_top``
     - detailed routing with registered output-SRAM ports, stopped in the first round of repair (extraction figures)
     - -0.80
     - -3.44
     - -0.16
     - 0
     - not run
     - not reported
   * - ``drx_top_route_05``
     - ``drx_top``
     - detailed routing with the combiner's two-step sum, stopped in the first round of repair's detailed route (extraction figures)
     - -1.00
     - -21.12
     - -0.20
     - 0
     - not run
     - not reported
   * - ``drx_top_route_06``
     - ``drx_top``
     - seventeen rounds of repair on the routed wires of ``drx_top_route_05`` with two clock stages, final views, full sign-off runs of rounds 12 and 17 (SIGNOFF PASS on round 17); figures of round 17
     - +0.275
     - 0.00
     - +0.050
     - 0
     - 0 (5 M4.d markers of round 12 no longer counted)
     - 3,452,499
   * - ``drx_rx_eco_01``
     - ``drx_rx``
     - bit-error ECO on the frozen layout of ``drx_rx_route_06``: cone insertion, incremental route, one round of repair (the second stopped), final views, full sign-off run
     - -4.478
     - -23.88
     - +0.053
     - incremental
     - 0 (deck)
     - 1,383,262
   * - ``drx_rx_eco_02``
     - ``drx_rx``
     - bit-error ECO on the frozen layout of ``drx_rx_route_06``: new cells placed by their own global placement and buffered before the incremental route, two rounds of repair (the second clean), final views, full sign-off run (SIGNOFF PASS)
     - +0.111
     - 0.00
     - +0.050
     - incremental
     - 0 (deck)
     - 1,381,192
   * - ``drx_top_eco_01``
     - ``drx_top``
     - ECO top: the frozen top of ``drx_top_route_06`` reassembled with the views of ``drx_rx_eco_02`` (first with trial views), no repair needed, GDS; whole sign-off run SIGNOFF PASS; flat timing passed
     - +0.275
     - 0.00
     - +0.050
     - none (no route)
     - not run
     - 11,520,242 (partitions as macros)
   * - ``drx_rx_route_07``
     - ``drx_rx``
     - present design, new run from synthesis (8 threads): global route, detailed route, repair stage (figures at global route, hold before repair)
     - -0.47
     - -12.99
     - -0.78
     - 11
     - not run
     - 1,165,096 (synthesis, with the SRAMs' 602,601)
   * - ``drx_top_route_07``
     - ``drx_top``
     - present design, trial against the partition's clock-tree views (4 threads): matcher kept in synthesis, detailed route with 0 markers, clock stage (figures on the route's extraction)
     - -2.155
     - -24.39
     - -0.384
     - 0 (1,040 with the flat synthesis)
     - not run
     - 650,000 (cells at synthesis)
   * - ``drx_rx_route_08``
     - ``drx_rx``
     - present design, SRAM rows on the router's cell edges (8 threads): global route, detailed route, repair stage, repair rounds (figures at global route, hold before repair; after four rounds +0.17 ns, +0.05 ns on the flow's extraction, two slew misses)
     - -0.31
     - -4.94
     - -0.07
     - 1
     - not run
     - 1,165,096 (synthesis, with the SRAMs' 602,601)
   * - ``drx_top_route_08``
     - ``drx_top``
     - trial against the partition's clock-tree views (6 threads), useful-skew stage: detailed route, one repair round (figures on the flow's extraction after it)
     - -0.28
     - not read
     - +0.20
     - 0
     - not run
     - not read
   * - ``drx_rx_route_09``
     - ``drx_rx``
     - present design, new run from synthesis (8 threads) through three repair rounds, final stage, GDS and sign-off (SIGNOFF PASS, 29 checks; figures from sign-off)
     - +0.170
     - 0.000
     - +0.050
     - 1
     - 0
     - 1,406,600 (cells 803,999 and SRAMs 602,601)
   * - ``drx_top_route_09``
     - ``drx_top``
     - present design against the partition's routed views (8 threads): detailed route, five repair rounds, final stage, GDS and sign-off (SIGNOFF PASS, 30 checks with ``levels``, on a rebuild from a clean checkout with the same figures; figures from sign-off)
     - +0.260
     - 0.000
     - +0.035
     - 16
     - 0
     - 662,347 (cells; partitions and SRAMs aside)
   * - ``drx_rx_route_10``
     - ``drx_rx``
     - the stages of ``drx_rx_route_09`` (8 threads, same figures) with the present final stage: no TopMetal2 fill, fill 4.9 um inside the outline; GDS and sign-off with the kit's extra rules (SIGNOFF PASS, 29 checks; figures from sign-off)
     - +0.170
     - 0.000
     - +0.050
     - 1
     - 0
     - 1,406,600 (cells 803,999 and SRAMs 602,601)
   * - ``drx_top_route_10``
     - ``drx_top``
     - the stages of ``drx_top_route_09`` (8 threads, same figures) against ``drx_rx_route_10``'s views, final stage and GDS; sign-off with the kit's extra rules (SIGNOFF PASS, 30 checks with ``levels``; figures from sign-off); ``drc_windows`` across the levels: PASS, no marker in 19 windows and the filler tables over the whole die
     - +0.260
     - 0.000
     - +0.035
     - 16
     - 0
     - 662,347 (cells; partitions and SRAMs aside)

``drx_rx_bringup`` records the faults found while the stages were brought
up, before the partition RTL elaborated. The run that moved the top's
sample-port buffers 1.7 mm is described in ``drx_top_place_01`` and has no
row of its own, since its timing and congestion were not reported.
The three variants that led to ``drx_rx_place_04`` are compared in its
record and have no rows of their own.

``make_signoff`` records ``make signoff`` from a clean checkout of
release 1.0, and ``make_signoff_route_09`` that of ``drx_rx_route_09``
and ``drx_top_route_09`` (the rebuild with both sign-off runs, the own
checks and the views); neither has a row, since each rebuilt layouts that
have their own. ``make_signoff_route_10`` records the build of the
delivered layout, ``drx_rx_route_10`` and ``drx_top_route_10``.
