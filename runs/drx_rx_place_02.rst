Partition placement, channel kept for wiring
============================================

This run repeated the first placement of the partition with two changes
from ``drx_rx_place_01``. A soft placement blockage now covers the channel
between the SRAM columns, from the bottom of the lower row to the top of
the upper row, so that global placement keeps logic out while repair
buffers can still be legalized there. The congestion estimate counts
Metal5 over the SRAMs, with TopMetal1 in the global router's range at no
capacity. The RTL had also changed slightly, to 532,722 um2 of cells after
synthesis against 531,708 um2 at the first synthesis.

Results
-------

Global route overflow fell from 4,747 to 2,436::

    Metal2          155994         67875           43.51%             0 /  1 / 12
    Metal3          310800        107586           34.62%             3 /  1 / 45
    Metal4          389793         49318           12.65%             1 /  5 / 1899
    Metal5          574107         32010            5.58%             3 /  2 / 480
    Total          1430694        256789           17.95%             7 /  9 / 2436

What remains is vertical, over the upper SRAM row, in cells of no vertical
capacity. The nets are the SRAM inputs that the buffer unit shares between
an upper and a lower SRAM (write data, write address, read address and the
enables), for example ``net10003``, which drives ``A_DIN[21]`` of bank 1 at
the top edge of the upper row and of bank 3 at the bottom edge of the lower
row. The two pins line up in x, so the router's tree joins them straight
across both SRAMs, where only Metal5 runs and it runs east-west. No setting
of the flow removes this. Each SRAM row needs its own register stage for
those inputs, beside its own pins, so that every bus crosses the SRAM rows
once, through the channel.

Timing at the slow corner, functional mode, ideal clocks::

    worst slack max -0.22
    tns max -0.38
    worst slack min -0.19

The worst path starts at the sample FIFO's read pointer
(``u_adc_fifo.read_binary[3]``) and ends at ``u_regs/sample_count[30]``: 24
cells. The FIFO's empty compare takes 1.3 ns, the wire from the FIFO at the
south edge to the register file 1.8 ns, and the 32-bit ripple increment of
``SAMPLE_COUNT`` 5 ns. The next paths are the capture unit's slot
allocation (``slot_done[7]`` to ``slot_done[*]``, 25 to 26 cells, +0.52 ns).
Both go back to the RTL, as a registered ``sample_take`` into the counter
and a pipelined free-slot search. In the scan-shift mode the worst setup
slack is +13.73 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_rx_place_01``
     - ``drx_rx_place_02``
   * - WNS (ns)
     - -0.05
     - -0.22
   * - TNS (ns)
     - -0.30
     - -0.38
   * - overflow
     - 4,747
     - 2,436
   * - Metal2 overflow
     - 886
     - 12
   * - utilization at placement
     - 49%
     - 49%

The worse WNS comes from the changed RTL and placement, not from the
blockage: the sample counter path was +0.34 ns before the channel was
blocked, on an earlier netlist. Both runs are within the specification's
placement limit of -0.43 ns.

Not run: clock tree, hold repair, routing, DRC.
