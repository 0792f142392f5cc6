Top of the present design, trial against the partition's clock-tree views
=========================================================================

The present RTL's top was taken through the stages of ``flow/`` at 4
threads against views of the partition written from its clock-tree
database (``drx_rx_route_07`` at ``4_cts``, one corner a session, into a
folder of its own, ``make top-... RX_ABSTRACT=build/drx_rx/abstract_cts``).
The views' clock insertion is 1.94 ns at the slow corner. A trial of this
kind shows what the top's floorplan, synthesis and route make of the new
RTL before the partition is routed; the top's layout for sign-off is made
again against the partition's routed views.

Synthesis
---------

The first synthesis, flat as before, gave 48,331 cells (789,000 um2), and
its global route overflowed by 1,040 after 52 minutes, in the strip
beside the north pin field and the output SRAMs (x 2,400 to 3,800 um, y
1,700 to 2,200 um), at -1.39 ns. The matcher's RTL has grown with the
header-error handling, and ABC, run once over the whole top, rebuilt it
around selections of 700 to 1,004 loads, as the header-error ECO had found
(header-error ECO manual, ECO netlists). Mapped as a module of its own (``93c35c9``)
the top has 32,343 cells (650,000 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - matcher kept
   * - cells after synthesis
     - 48,331
     - 32,343
   * - cells after the tree and hold repair
     - 49,859
     - 37,934
   * - global route overflow
     - 1,040
     - 0
   * - global route time
     - 52 min
     - 6 min
   * - setup after the stage's repair (estimate)
     - not reached (stopped)
     - -0.03 ns

Route
-----

The detailed route took 66 minutes and ended with 0 markers and 86 nets
over the antenna ratio on the router's check. On its extraction the
slow corner reads -2.155 ns at 47 endpoints, with 38 slew or capacitance
misses. The worst path runs through a ``nand3_1`` in the matcher that
drives 0.272 pF at a slew of 3.65 ns (2.85 ns of delay), which the
repair rounds' electrical repair on the extraction is for. Hold reads
-0.384 ns at 4 endpoints.

The clock stage stopped on its first attempt: it looks for the hold
buffer on the ``axil_clk`` divider's scan output by name, and the buffer
is ``u_matcher/hold17811``, since the kept matcher gives the repair's
cells its prefix (``ab9a292``). Its detailed route then ended with 0
markers.

Repair rounds
-------------

The first round's hold sessions met hold at both corners; its setup
session left -1.26 ns, and the second round began at -1.08 ns (10
endpoints, slow corner), 0 markers after each route. The worst path,
``u_matcher/current_slot[1]`` to ``u_matcher/stage_distance[6]``, has two
faults of repair rather than of logic depth: a ``nand4_1`` drives
0.085 pF at a slew of 1.53 ns into a chain of ``buf_16`` placed far
from it (1.35 ns), and at least ten ``rebuffer`` cells of ``buf_1`` stand in a row
on the same path. The next run of the top needs its matcher's cells kept
together and such chains removed before repair. In the routed layout
the matcher (orange, 20,552 cells at synthesis) is spread over about two
thirds of the strip's 6.3 mm, as read off the picture:

.. image:: ../doc/images/drx_top_route_07.png

The picture is of the detailed route (``make``'s picture stage at
``5_route``, cells by module, partitions and SRAMs grey).

Not yet run
-----------

The final stage, GDS and sign-off are left for the layout against the
partition's routed views; the repair rounds were running when this
record was written.
