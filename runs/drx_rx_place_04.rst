Partition placement with a request register set for each SRAM row
==================================================================

Commit ``d9bbf5f`` gives each SRAM row of the buffer its own read request
and write registers (``u_buffer.row_read_enable``, ``row_read_address``,
``row_write_enable``, ``row_write_address`` and ``row_write_data``, indexed
by row, where row 0 holds banks 0 and 1, the upper row). The aim was to
end the vertical overflow over the upper row that ``drx_rx_place_03``
left, where the shared input buses joined an upper and a lower SRAM
straight across both.

Synthesis
---------

The first synthesis of the new RTL kept only row 1's copy of the address
and data registers::

    u_buffer.row_read_address: 9 10 11 12 13 14 15 16 17
    u_buffer.row_write_address: 10 11 12 13 14 15 16 17 18 19
    u_buffer.row_write_data: 32 33 ... 63

The two copies have the same inputs, so Yosys merged them, and both rows
were again fed from one register set. Synthesis now runs a canonicalize
hook (``flow/drx_rx/keep_row_registers.tcl``) that marks the row copies
``keep``, and all 106 row register bits stand in the netlist. The ORFS
results are also removed before each synthesis, since ORFS redoes
synthesis only for newer sources and ignored the changed settings.

Placement
---------

The placement stage now puts each row's request registers, the enable
gates and buffers between them and the pins, and the tie cells, in the
first rows outside the SRAM's keep-out on that row's pin side (264 cells,
and 1,016 tie cells in the final run). Three variants were placed and
estimated in turn, each from the diagnosis of the one before:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS (ns)
     - hold (ns)
     - overflow
     - Metal4 overflow
     - wire (m)
   * - ``drx_rx_place_03`` (shared registers)
     - -0.22
     - -0.18
     - 2,061
     - not kept
     - not kept
   * - a: row registers at the mean x of their pins
     - +0.14
     - -0.45
     - 2,335
     - 1,950
     - 2.62
   * - b: upper row's registers over the channel
     - +0.09
     - -0.45
     - 2,206
     - 1,767
     - 2.62
   * - c: b, with soft blockages over the north strip
     - +0.42
     - -0.45
     - 7,984
     - 7,347
     - 3.01
   * - final: b, with tie cells beside their pins
     - +0.09
     - -0.45
     - 1,978
     - 1,581
     - 2.61

In variant a the overflow stayed vertical and over the upper row
(y = 1,400 to 1,650 um, at every x over both SRAM columns). Its nets were
the inputs of the upper row's write registers (``u_buffer.wr_data[24]``,
``u_buffer.wr_addr[7]``), which come from the capture unit in the south and
reached registers standing over an SRAM. Variant b moves those registers
over the channel, and the SRAM input buses then no longer appear. What
remains are nets of the register file, the capture unit and the top-level
request (``u_regs/_0795_``, ``u_capture/_0084_``, ``request_data[17]``),
whose cells global placement put in the north strip over the SRAMs, and
the lower row's output registers (``u_buffer.bank[3].sram_data_held[16]``)
on their way to the read multiplexer at the north pins. Variant c kept
other logic out of the north strip with soft blockages. The read
multiplexer and its neighbours then moved south of the rows, every upper
output bit had to cross both rows, and the overflow rose to 7,984. It also
pushed the tie cells of the upper SRAMs' BIST pins out of the strip, which
broke the slew limit on 37 pins (``A_BIST_DIN[28]`` at 1.20 ns against
0.38 ns). The blockages were dropped again.

In the final run 1,599 of the 1,978 lie in vertical gcells over the upper
row and the north strip (y = 1,400 to 1,700 um), on nets of the register
file, the capture unit, the detector and the top level, and none lie in the
channel. The nets are not moved into the channel, which points to its
vertical tracks being used up. Its 160 um carry about 400 vertical tracks
after the layer adjustments. The channel's own usage was not read gcell by
gcell. The next step is to measure how much of the
channel's Metal2 the global router may count, since no cells stand there
and the adjustment of 0.65 was chosen for Metal2 among cells. Failing
that, the register file's placement against the north pins has to be
planned as the SRAM interface was.

.. image:: ../doc/images/drx_rx_placement.png

Timing
------

At the slow corner, functional mode, ideal clocks, the final run gives::

    worst slack max 0.09
    tns max 0.00
    worst slack min -0.45

and in the scan-shift mode the worst setup slack is +11.25 ns. Cells and
SRAMs cover 1,277,222 um2, 49% of the core, and the largest move in
legalization is 65.3 um (221.6 um in ``drx_rx_place_03``). The
electrical report is clean.

The worst setup paths are the recovery checks from
``u_core_reset.stage2`` to the row registers in the north strip (10 cells,
most of them repair buffers on the reset net) and the sample counter path
of ``drx_rx_place_02``. Every hold miss is an SRAM input at the slow
corner, for example ``u_buffer.bank[3].u_sram/u_sram/A_DIN[8]``, which
needs 0.95 ns and gets 0.50 ns now that its register stands beside the pin.
The hold delay that the plan allows for these inputs comes with the clock
tree and hold repair.

Not run: clock tree, hold repair, routing, DRC.
