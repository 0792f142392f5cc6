Top placement on the preliminary abstract
=========================================

The top was floorplanned and placed on an abstract of the placed partition
(``drx_rx_place_02``): its LEF, and Liberty for the slow, typical and fast
corners, each written in an OpenROAD session of its own with the
functional SDC and no driver on the clock ports. Figures that rest on the
abstract are estimates. The partition is 1,546.08 x 1,689.66 um, so the die
is 6,314.40 x 2,010.96 um: 20 um margins, four partitions 30 um apart, and
a 300 um top strip.

.. image:: ../doc/images/drx_top_placement.png

First attempt
-------------

The first placement moved one cell 1,730.9 um in detailed placement::

    max displacement         1730.9 u

The top's rows had been kept in the top strip only, so the input buffers
that ``buffer_ports`` put on the sample ports at the south edge had no row
near them and were legalized into the top strip, 1.7 mm away, which would
have sent every sample bit north and back. The rows in the 20 um south
margin now stay (below the partitions' 5 um halo), so the port buffers
stand under their partitions' sample pins. The next run's largest move was
101.2 um.

Results
-------

At the slow corner, functional mode, ideal clocks, with the partitions
timed by their abstracts::

    worst slack max -16.46
    tns max -3221.83
    worst slack min -0.20

Every failing path is inside the matcher, from its queue read pointer
(``u_matcher.queue_read[9]``) to ``u_matcher.current_window[*]``: 47 to 57
cells and 24.3 ns at the worst. About 37 of those cells are logic, and
seven ``sg13g2_buf_1`` repeaters (3.5 ns) carry one net across the strip,
since the matcher's cells spread over most of the 6.3 mm width between
the four descriptor queues. All other groups pass: the matcher to the
AXI4-Lite slave has +0.51 ns, the AXI4-Lite ports +4.7 ns and more, and
the reset and sample ports into the partitions +5.3 ns and more. The path
needs pipelining in the matcher's RTL; no setting of the flow closes 16 ns.

Congestion
----------

The global route estimate took 78 minutes and ended far over capacity::

    Metal2          149967        140186           93.48%             1 /  5 / 45940
    Metal3          304449        323467          106.25%            10 /  1 / 85200
    Metal4          371070        130794           35.25%             1 / 11 / 6524
    Metal5          515732        296466           57.48%            14 /  1 / 8414
    Total          1341218        890913           66.43%            26 / 18 / 146078

    [INFO GRT-0018] Total wirelength: 8240918 um

The abstracts block every layer over the partitions, so all of the top's
8.2 m of wire must fit in the 300 um strip, whose tracks on Metal2 to
Metal5 come to about 10.7 m after the layer adjustments. That is 77% of
the strip's tracks before the two output SRAMs, which sit at its centre
where the four read buses and the descriptor nets meet. The listed
overflow lies mostly in gcells over the partitions, which the router used
as detours for east-west nets of the strip, such as the 2.7 mm repair
segment ``net19440`` between ``place19439`` and ``place19440``. The
plan's strip was sized for 13,000 cells of the top, and the first
synthesis has 25,464 without buffers (4,245 flops), so the strip's height
or the top's size has to change before the top can route. No setting of
the flow makes up a factor of this size.

Not run: clock tree, routing, DRC, timing of the partitions' inside at
this level, which is left to flat timing.
