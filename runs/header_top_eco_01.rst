Release 1.1 top ECO on release 1.0's ECO top: congestion
========================================================

The top's patch of release 1.1 (``make header-top-netlist`` on the release
RTL: 5,161 cells, 352 of them registers, 1,008 dead gates, 3,374 existing
nets touched, proved equal at 15,771 points) was inserted on release
1.0's ECO top database as ``make signoff`` builds it
(``build/eco_top/6_final.odb``: the base top's final layout read again
with release 1.0's ECO partition abstract, which the stage's own timing
found without a miss, so it was not repaired), by
``make build/header_top/stamps/fixed.done`` at 8 threads, with release
1.0's ECO partition views (ECO manual, ECO layout). Neither insertion
reached the repair rounds.

Trial on the global-route database
----------------------------------

A trial of the insertion on the base top's global-route database
(``5_1_grt.odb``, placement only, patch of the restructured RTL) found
the three faults that the stage now handles: the resizer's pin swap
stopped on a dont-touch net (ODB-0372), the new registers filled the
clock leaves within reach (78 leaf copies), and the new cones hung on
released drivers sized for their old loads (-13.99 ns after the first
repair, -0.39 ns after the second).

First insertion (density 0.7, one free site)
--------------------------------------------

.. code-block:: text

   eco: 5161 cells added, 19384 connections, 347 existing pins moved
   eco: 1004 dead cells removed
   eco: largest move in legalization 164.3 um
   worst slack max -23.31        (placement estimate, before repair)
   worst slack max -6.86         (after the new cones' repair)
   eco: 1184 cells added or resized on the new cones before their route
   worst slack max -1.06         (after the second repair)
   eco: 340 cells added and 29 released cells resized by the second repair
   eco: 9937 nets routed again   (82 clock leaf copies)
   incremental global route: finished with congestion (GRT-0115), about 30 min, no map written
   detailed route: 66,883 violations after its first pass, 52,930 after the second
     (shorts: Metal5 20,521, Metal3 12,961, Metal2 8,900, Metal4 4,777)

Release 1.0's own top began its full detailed route at 15,493 violations
and went to 2,498 after one pass. The route was stopped. The densest 100
um tiles of the trial placement held cells over 0.81 of their area in the
middle of the strip (x 2,900 to 3,200 um, y 1,800 to 2,100 um), against
0.62 at most in release 1.0's top.

Second insertion (density 0.5, two free sites)
----------------------------------------------

A placement with ``ECO_PLACE_ONLY`` on the release database gave at most
0.76 in the same tiles (``eco/layout/congestion.tcl``); the full global
route of that placed database was stopped at its 73rd extra iteration,
since the routed nets of the start database left only 1.48 Mum of
demand to route and its figures do not compare with the base top's. The
insertion then ran again:

.. code-block:: text

   eco: largest move in legalization 165.0 um
   worst slack max -20.44, -5.28 after the new cones' repair, -0.50 after the second repair
   eco: 1141 cells added or resized on the new cones before their route
   eco: 322 cells added and 12 released cells resized by the second repair
   eco: 9837 nets routed again   (102 clock leaf copies; 6,707 cells added in all)
   detailed route: 74,355 violations after its first pass, 17,662 after the second, 16,989 after the third

The lower density moved the cells little (0.76 against 0.81 in the
densest tile), and the detailed route, after a first pass worse than the
first insertion's, fell to about the base top's first-pass count but then
stalled (17,662 to 16,989 in a pass, where the base top went from 2,498
to 2,004 and then 468). It was stopped as not converging. The new cones'
wires converge on the matcher in the middle of the strip whatever the
target, and the incremental route must find room among release 1.0's
routed nets there.

What is next
------------

Either the top's new nets get room by routing again the released nets
that cross the middle of the strip with them (an ECO route of a region
rather than of the touched nets alone), or the new cones are spread
along the strip towards the partitions whose descriptors they read. Each
is to be judged on a placed database by a full global route of the
touched region before the next detailed route.
