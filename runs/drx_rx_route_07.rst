Partition of the present design, new run
========================================

The present RTL (six mends and the header-error handling, ``rtl/`` at
``c843153``) was taken through every stage of ``flow/`` from synthesis,
at 8 threads (``make rx-eco NUM_CORES=8``), in the floorplan of release
1.0 with the north keep-out of ``2d143ae``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 30,311 cells, 1,165,096 um2 with the four SRAMs
     - 4 min
   * - floorplan to legalized placement
     - scan stitched; 36,764 cells with the clock tree
     - 4 min
   * - clock tree and scan-shift hold
     - setup +0.20 ns, hold +0.04 ns (placement estimate)
     - 2 min
   * - global route, antennas, fill
     - overflow 11, setup -0.47 ns, hold -0.78 ns (global-route estimate);
       five antenna rounds, 167 violations to 1
     - 20 min
   * - detailed route, 20 passes
     - 13 markers
     - 23 min
   * - repair stage (``eco.tcl``)
     - see below
     -

Global route
------------

The 11 overflows are of 1 each, on Metal4 (9) and Metal2 (2), all in the
gcell row at the lower SRAMs' south edge: five at the channel mouth
(capacity 17, usage 18) and six where a net crosses the SRAM edge, whose
vertical capacity is 0 there (``delaynet_29_core_clk`` from a delay buffer
north of the rows to a leaf buffer in the south strip, ``net10716`` and
two nets inside the SRAM wrappers). 100 extra passes do not remove them.

The first attempt's antenna repair did not finish: each reroute ran the
global router's 100 extra passes single-threaded, and the first of five
had not ended after 35 minutes. ``repair_antennas`` also clears the
router's allowance of congestion unless it is given
``-allow_congestion``, so every rerouted net's guides would have been
marked congested and the detailed router would have refused the
database (DRT-0352). With the allowance and five extra passes
(``c2dc459``) the five rounds took minutes, and no guide is marked
congested (a count over the database's 361,373 guides).

Repair stage
------------

The stage repaired on the detailed route's extraction (setup -0.72 ns,
hold -0.13 ns before repair): 126 tie cells moved beside their SRAM pins,
26 buffers for slew and capacitance, 4 cells resized and 18 hold buffers,
253 nets routed again, then every wire routed again from the guides.

With five extra passes for that incremental global route, two nets of the
moved tie cells were laid straight over the east SRAMs, and the detailed
route ended at 184 markers, 639 after the second antenna round, Metal4
shorts to the SRAMs' supply pins (455 on ``net8399`` alone). With fifty
(``ab9a292``) one net crosses an SRAM, ``delaynet_29_core_clk`` from the
global route stage, and the first detailed route ends at 7 markers.

.. code-block:: text

   eco: 253 nets to route again
   eco: 1 nets with vertical guides across an SRAM: delaynet_29_core_clk

Its antenna rounds left no net over the ratio, and 12 markers: eight
where ``delaynet_29_core_clk`` drops across the SRAM's south edge into
its supply pins, and four Metal2 spacing markers where the clock port's
pin stands one track from ``cfg_addr[0]`` and ``cfg_addr[1]`` and the
tree's double spacing can't be met.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - before (slow setup, hold with margin, flow's extraction)
     - repaired
     - markers after
   * - 1
     - -0.27 ns, +0.01 ns; 9 electrical misses
     - 38 cells new or resized, 65 nets routed again
     - 7
   * - 2
     - +0.31 ns, +0.04 ns; 2 electrical misses, 2 antenna nets
     - 1 buffer, 2 diodes, 8 nets routed again
     - 7

Causes left for the next run
----------------------------

The clock port's net now routes with default rules from the global route
on (``d30b357``). The SRAM-edge crossing comes from the south strip's
horizontal capacity at the channel mouth: a trial of the global route
with no horizontal capacity on Metal3 and Metal5 in the two gcell rows
inside the lower SRAMs' south edge moved it to another net
(``rows_net_104``, one of the split nets at the channel mouth), with the
same 11 overflows, and a trial with the 183 split buffers spread over
the channel's width in rows of 16, instead of gathered at its middle,
gave 13. Neither was kept. The strip or the mouth needs more room, or
fewer nets through it.

The repair stage's layout (cells by module, SRAMs grey) shows the split
buffers gathered at the channel's south mouth:

.. image:: ../doc/images/drx_rx_route_07.png

Not yet run
-----------

The final stage, GDS, the views, the scan-shift and layout checks and
sign-off were not run on this layout; its repair rounds were running
when this record was written.
