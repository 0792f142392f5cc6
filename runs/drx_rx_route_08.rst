Partition of the present design, SRAM rows on the router's cell edges
=====================================================================

The present RTL (``rtl/`` as at ``c843153``) through every stage of
``flow/`` at 8 threads (``make rx-eco``, ``make rx-fix``,
``NUM_CORES=8``), from the floorplan of ``drx_rx_route_07`` with the SRAM
rows moved (``0d7e5b5``). Synthesis was not run again: its netlist and
its inputs are those of ``drx_rx_route_07`` (30,311 cells).

Floorplan
---------

The global router's cells are 7.2 um squares from the die's origin (15
Metal2 pitches), and a cell that an SRAM covers even in part has no
vertical capacity on Metal2 and Metal4. In ``drx_rx_route_07`` the lower
row's south edge stood at 64.26 um, 0.54 um inside the router's cell row
from 57.6 to 64.8 um, so that row, the top of the south strip, had no
vertical track under either column: the strip's nets crowded the
channel's mouth, and a clock net was laid on Metal5 inside the SRAM's
edge and dropped across it into the SRAM's supply pins.

The lower row now stands at 64.80 um (a strip of 61.02 um) and the upper
row's north edge at 518.40 um, 14.06 um above the lower row's top.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - floorplan to legalized placement
     - 1,258 interface cells beside their SRAM pins
     - 9 min (one restart)
   * - clock tree and scan-shift hold
     - setup +0.09 ns, hold +0.05 ns (placement estimate)
     - 3 min
   * - global route, antennas, fill
     - overflow 1 (was 11), setup -0.31 ns, hold -0.07 ns (global-route
       estimate); five antenna rounds, 157 violations to 1
     - 21 min
   * - detailed route
     - 0 markers (was 13)
     - 14 min
   * - repair stage (``eco.tcl``)
     - on the route's extraction setup -0.84 ns, hold -0.05 ns; 261 tie
       cells moved beside their SRAM pins, 462 nets routed again, no net
       with vertical guides across an SRAM; two antenna rounds; 0 markers
     - 28 min

The one overflow is of 1, at capacity 4, in a router cell inside the
upper east SRAM's north edge (x 1,310.4 um, y 511.2 um), where its data
pins are; the detailed router resolved it.

Repair rounds
-------------

Three attempts from the repair stage's database, 8 threads, slow setup
and hold with margin on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - attempt (``fix.tcl``)
     - rounds
     - result
   * - ``ba06f4c``
     - 1: -0.51 ns, -0.04 ns, 19 electrical misses; 2: +0.17 ns,
       +0.04 ns, 4 misses, 3 antenna nets; 3 and 4: +0.17 ns, +0.05 ns,
       2 misses
     - the two misses stayed: ``A_WEN`` and ``A_MEN`` of the lower east
       SRAM at a slew of 0.74 ns against its 0.6 ns, driven from 560 um
       away north of the rows through the channel, where each round put
       one more ``buf_4`` at the driver (``place9485``, then
       ``electrical_5_4_fix_1`` to ``_3``), each driving the same wire
   * - every driving buffer upsized to ``buf_16``
     - 1: the route stopped five times on SRAM pins without an access
       point (``DRT-1231``: ``B_DOUT[7]``, ``[8]``, ``[9]``,
       ``A_BM[9]``, ``[8]`` of the upper east SRAM), each attempt with
       one more net's wires removed
     - stopped
   * - ``ea8ca1b``: only an earlier round's electrical buffer upsized
     - 1 as in the first attempt; 2: 2 buffers upsized, then
       ``repair_design`` stopped (``EST-0104``, inconsistent parasitics
       state after ``replace_cell``)
     - stopped; the parasitics are now read again after the resizes

The repair stage's layout (cells by module, SRAMs grey; ``picture.tcl`` at
``5_3_eco``):

.. image:: ../doc/images/drx_rx_route_08.png

The first attempt's fourth round is the most advanced database of this
run; it is not the final database, since its two slew misses would fail
sign-off.

Not run
-------

The final stage, GDS, the views, sign-off, the scan-shift and layout
checks were not run on this layout.
