Top placement after the matcher and combiner pipelining
=======================================================

The top was synthesized again on commit ``c48a850`` and placed on the
490 um strip of ``drx_top_place_03``, with the partition's abstract from
``drx_rx_place_04``. Figures that rest on the abstract are estimates.

Three RTL changes followed the paths of ``drx_top_place_02`` and
``drx_top_place_03``: the matcher's closing decision and the stamp it
compares are held in registers, the head group's fields reach the
combiner through registers, and the combiner's nibble masks are held
beside each copy's remaining count. With the -9 ns paths gone, the placer
no longer inflated the cells, and the top's logic now sits in the middle
of the strip (picture below).

.. image:: ../doc/images/drx_top_placement.png

At the slow corner, functional mode, ideal clocks::

    worst slack max -0.10
    tns max -0.10
    worst slack min -0.11

    Total          2165200        411055           18.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3708864 um

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_top_place_03``
     - ``drx_top_place_04``
   * - WNS (ns)
     - -9.49
     - -0.10
   * - TNS (ns)
     - -8,331.43
     - -0.10
   * - hold (ns)
     - -0.37
     - -0.11
   * - global route overflow
     - not finished
     - 0
   * - wire length (m)
     - 4.08 (HPWL)
     - 3.71

The one failing endpoint is ``u_matcher.head_timestamp[18]``, from
``u_matcher.head[1]`` through the 16-way selection of the group
timestamp (15 cells). The next, the combiner's weighted sum, has +0.04 ns.
Both lie within the 5% of the period that placement may leave.

Not run: clock tree, hold repair, detailed routing, DRC, timing inside the
partitions at this level (flat timing).
