Partition placement, first RTL
==============================

The first full synthesis of the partition RTL was placed with the stages of
``flow/`` at 4 threads. It fixed the outline and showed the one problem of
the floorplan that was not expected, the global router's view of the space
over the SRAMs.

Outline
-------

Synthesis gave 28,838 cells (27,358 without buffers, 6,824 flops) and
531,708 um2 of standard cells after the synthesis buffers were removed.
Scan twins add 99,052 um2, and tree, hold and repair buffers were taken
as 18% more, which gives 744,000 um2 of cells at the end. With the four
SRAMs (602,601 um2) at 52% the core needs 2,590,000 um2. The width is two
SRAM columns and the 170 um channel, 1,541.28 um, so the core is 445 rows
or 1,682.10 um tall. The plan's 1,420 um assumed 535,000 um2 of cells in
all, so the partition is 262 um taller than planned, and the top's die
follows at about 2,011 um. The outline stays at 445 rows from here on.

Timing and congestion
---------------------

At the slow corner in the functional mode, with ideal clocks::

    worst slack max -0.05
    tns max -0.30
    worst slack min -0.37

The worst path runs inside the capture unit from ``slot_done[7]`` back to
``slot_done[5]``, through the free-slot search and the allocation: 28 cells,
of which 4 are ``sg13g2_buf_1`` on one high-fanout net (1.6 ns). Logic depth
dominates, so it goes back to the capture unit's RTL.

The global route estimate ended with overflow::

    Metal2          155994         65331           41.88%             1 /  2 / 886
    Metal4          389793         48070           12.33%             1 /  5 / 2774
    Total          1388343        254533           18.33%            15 /  9 / 4747

Nearly all of it lay over the SRAMs, in cells of no capacity in either
direction, and most over the west column. The placer had also filled the
channel with capture logic, so the
channel's vertical tracks carried local wiring as well as the north-south
nets.

Two causes were found. The channel was open to logic, and the global router
counts Metal5 over an SRAM as blocked when Metal5 is the top routing layer
and the SRAM's obstructions end on Metal4: the layer's resources rose from
649,614 to 705,419 when TopMetal1 joined the range with no capacity. The
next run puts a soft placement blockage over the channel and takes the
estimate with that range.

Not run: clock tree, routing, DRC. Hold is before the tree and without
hold repair.
