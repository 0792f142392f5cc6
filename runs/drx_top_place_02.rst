Top placement with the three-cycle descriptor fetch
===================================================

The top was synthesized again on commit ``5e1ca3a``, which splits the
matcher's descriptor fetch over three cycles, and placed on the abstract of
the partition from variant a of ``drx_rx_place_04``. Figures that rest on the abstract are estimates.
The die and the 300 um strip were those of ``drx_top_place_01``.

Change to the placement
-----------------------

In ``drx_top_place_01`` the top's cells covered the whole 6.3 mm width of
the strip. Global placement had grown them by 40% (routability and
timing-driven inflation) from a target density of 0.60, so that they needed
95% of the strip's free area of 1,709,773 um2. The top's target density
was raised to 0.80, which leaves the cells, before inflation, a little
under half of the strip.

Results
-------

Synthesis gave 44,516 cells, of which 10,549 were buffers that the
floorplan stage removes, and 468,692 um2 of cells (440,246 um2 in
``drx_top_place_01``), with 61,661 um2 more for the 4,248 scan flops. At
the slow corner, functional mode, ideal clocks::

    worst slack max -9.29
    tns max -6874.83
    worst slack min -0.16

The descriptor fetch no longer appears. The worst path is now the group
table's update, from ``u_matcher.close[1]`` to
``u_matcher.group_entry[4].slots[2]``: 82 cells, of which 51 are logic
(9.95 ns) and 31 are repeaters on the nets across the strip (6.93 ns). The
logic alone is longer than the period. It runs from ``close`` through the
closing mask, the live and older masks of all 16 groups and the two
priority encoders to the group entry's write enable. The second family,
``u_matcher.head[0]`` to ``u_combiner.write_data[*]`` (39 to 42 cells,
-8.66 ns), reads the head group's fields through a 16-way multiplexer into
the record header in one cycle. Both need pipelining in the RTL, and no
setting of the flow closes them. The reset recovery group misses by
0.54 ns on a chain of eight ``sg13g2_buf_1`` from
``u_clocking.u_core_reset.stage2`` that repair built across the strip. It
is left for the reset tree of the clock tree stage.

Placement did not become more compact. The inflation grew to 49%
(timing-driven +28.8%, routability +35.4%), driven by the -9 ns paths, and
the cells again spread over the strip, now from 0.3 mm to 5.9 mm. The
matcher's descriptor queues sit beside their own partitions at both ends,
and its group table between them. The final wire length and the
placer's congestion figure both rose:

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_top_place_01``
     - ``drx_top_place_02``
   * - WNS (ns)
     - -16.46
     - -9.29
   * - TNS (ns)
     - -3,221.83
     - -6,874.83
   * - hold (ns)
     - -0.20
     - -0.16
   * - cell area after synthesis (um2)
     - 440,246
     - 468,692
   * - placed area with inflation (um2)
     - 972,977
     - 1,112,331
   * - HPWL (m)
     - 4.00
     - 4.29
   * - placer's weighted congestion
     - 1.50
     - 1.54
   * - largest legalization move (um)
     - 101.2
     - 115.2

The global route estimate was started at 3 threads and stopped after 30
minutes, in its 28th extra iteration of 50, without a result. No overflow
figure exists for this run.

Strip height
------------

The wire of the top is set by its connections to four partitions 6.3 mm
apart, not by the target density, so the strip must grow. In
``drx_top_place_01`` the global router used 75.6% of the strip's
horizontal resources (Metal3 and Metal5, 619,933 of 820,181) and 52% of the
vertical ones, with an HPWL of 4.00 m. Horizontal wire dominates in a strip
this long. Scaled by the HPWL of this run (4.29 m), the horizontal demand
is about 81% of a 300 um strip. The strip's horizontal tracks are in
proportion to its height, and it needs about half of them free for the
detours around the two output SRAMs and for the read buses meeting at the
centre, so the height becomes 300 um x 0.81 / 0.50, or 486 um, rounded to
490 um. The cells, 747,323 um2 as placed before inflation, then take 26%
of the strip's free area of 2,902,287 um2 (``drx_top_place_03``).

With the partition at 1,689.66 um, the core becomes 580 rows, and the die
6,314.40 x 2,199.96 um. Its aspect falls from 3.14 to 2.87, further from the
3.5 of the requirements. The floorplan section of the specification
still gives the 300 um strip and has to follow. The strip could return
toward 300 um only if the top's own logic shrinks toward the planned
13,000 cells.

Not run: clock tree, routing, DRC, the congestion estimate to its end.
