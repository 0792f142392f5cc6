Partition placement, SRAM output registers beside their pins
============================================================

The placed database of ``drx_rx_place_02`` failed the SRAM's output
capacitance limit on two read data pins::

    u_buffer.bank[3].u_sram/u_sram/B_DOUT[29]    0.06    0.08   -0.02 (VIOLATED)
    u_buffer.bank[2].u_sram/u_sram/B_DOUT[26]    0.06    0.07   -0.00 (VIOLATED)

Global placement had left ``u_buffer.bank[3].sram_data_held[29]`` over the
SRAM, and legalization moved it 197 um, to the far side of the row. Since
nothing but wire may stand between ``B_DOUT`` and its register, the
placement stage now puts each register that an SRAM data output drives in
the row just outside the SRAM's keep-out, under or over its pin, before
the scan chains are stitched. Legalization then moves it at most a few
sites.

.. image:: ../doc/images/drx_rx_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - ``drx_rx_place_02``
     - ``drx_rx_place_03``
   * - WNS (ns)
     - -0.22
     - -0.22
   * - TNS (ns)
     - -0.38
     - -0.42
   * - capacitance violations
     - 2
     - 0
   * - worst slack into a ``B_DOUT`` register (ns)
     - not measured
     - +1.02
   * - overflow
     - 2,436
     - 2,061

The largest move in legalization stays at about 220 um. It belongs to
repair buffers that the placer left over the east SRAMs on the long nets
that cross them (``drx_rx_place_02``), and it goes with the fix in the
buffer unit's RTL.

The worst hold slack into an SRAM input is -0.05 ns at the fast corner
with ideal clocks, before any hold repair.

Not run: clock tree, hold repair, routing, DRC.
