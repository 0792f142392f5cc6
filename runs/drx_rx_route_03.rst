Partition on the 52% outline
============================

The partition was taken again through every stage, from the floorplan to
GDS (commits ``2d0735d`` to ``a649c97``, 8 threads), and the whole sign-off
command was run on it (``signoff run signoff/drx_rx.toml --record``,
8 jobs, 46 minutes).

Changes against ``drx_rx_route_02``:

- Core of 458 rows (1,541.28 x 1,731.24 um), the outline that the
  specification derives for 52% from the last routed partition.
- The tree builder's latency balancing had hung a chain of delay buffers
  on the sample FIFO's test clock leg (26 ``sg13g2_buf_16`` in the last
  layout, 17 in this one): under the functional case analysis its timer
  saw no path through the FIFO's clock multiplexer. The clock stage now
  removes that chain, and the multiplexer's test input takes the clock
  where the chain began. In the shift mode the FIFO's registers then
  stood 0.60 ns after the registers' mean arrival at the slow corner
  (2.40 ns), against 2.95 ns before and a limit of 1.2 ns (flow estimate
  after the tree).
- The repair stage keeps a setup margin of 0.45 ns and slew and
  capacitance margins of 30% and 10%, and repairs antennas on its new
  global routes.

The flow's own view of the routed database before the repair stage was
setup +0.59 ns and hold -0.14 ns, so the stage repaired only slew,
fanout and hold (38 hold buffers) and added 96 diodes.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_02``
     - ``drx_rx_route_03``
   * - setup, slow
     - -0.454 ns (2 endpoints)
     - met
   * - hold, fast
     - met
     - met
   * - shift-mode port skew
     - 2.95 ns at the sample FIFO (limit 1.2 ns)
     - met
   * - slew misses, slow
     - 7 pins, worst 0.947 ns
     - 14 pins, worst 1.509 ns at ``u_buffer.bank[0]`` ``B_ADDR[5]``
   * - port buffers
     - (not reported)
     - ``adc_rst_n`` and ``rst_n`` meet logic directly
   * - antenna nets
     - 20, worst ratio 351
     - 16, worst ratio 446
   * - DRC (kit's deck)
     - 0
     - 0

The run's verdict was FAIL for two pending rows that no longer matched a
miss (setup, shift-mode port skew). Equivalence, the RTL comparison, the
gate-level bench, LVS, crossings, structure, power, IR drop, coverage and
mutants passed.

Causes of what stayed open, each taken up by ``drx_rx_route_04``:

- ``B_ADDR[5]`` was driven by an ``sg13g2_buf_1`` that the repair stage
  had added 500 um away. The stage repaired on the extraction alone, where
  the nets of new buffers have no wire.
- ``B_BIST_CLK`` of ``u_buffer.bank[3]`` was held low by a tie cell
  1,640 um away: the SRAMs' tie cells are made before the macros are
  placed.
- Both resets reach a register's clear, a reset-bypass multiplexer and a
  NAND gate straight from the port. ``buffer_ports`` passes over inputs
  under case analysis, and the shift mode holds the resets.
- The repair stage's diodes came from the global routes, and the
  detailed router's wires differed from them.
