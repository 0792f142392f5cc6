Second repair stage on the partition of the 52% outline
=======================================================

The repair stage (``flow/scripts/eco.tcl``, commit ``1a38078``, 6 threads)
was run again on the detailed route of ``drx_rx_route_03``, followed by the
final stage, GDS, the abstracts and the whole sign-off command
(``signoff run signoff/drx_rx.toml --record``, 7 jobs).

What the stage now does, against the causes found in ``drx_rx_route_03``:

- 160 tie cells that held SRAM pins were moved beside their pins.
- Buffers at ``adc_rst_n`` and ``rst_n`` (an input counts as buffered when
  only buffers, delay cells or diodes load it).
- Design repair on placement estimates, which give the nets of new
  buffers their wire: 21 slew and 3 fanout violations, 17 buffers; timing
  repair then on the extraction (setup already inside its 0.45 ns margin;
  10 hold buffers).
- 90 diodes on the new global routes, then three rounds of antenna repair
  on the detailed router's wires, with the router after each: 15, 6 and
  2 nets (35 diodes), 1 net left. Fill goes in after the last round.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``drx_rx_route_03``
     - ``drx_rx_route_04``
   * - setup, slow
     - met
     - -0.243 ns, 2 endpoints, ``u_buffer.row_write_enable[1]`` to ``A_MEN`` of ``u_buffer.bank[3]``
   * - hold, fast
     - met
     - -0.001 ns, 1 endpoint, ``u_buffer.row_write_data[53]`` to ``A_DIN[21]`` of ``u_buffer.bank[3]``
   * - slew misses, slow
     - 14 pins, worst 1.509 ns
     - 3 pins, worst 0.606 ns against 0.595 ns (``A_WEN``, ``A_MEN`` of ``u_buffer.bank[3]``)
   * - capacitance misses, slow
     - none
     - 5 pins, worst 352.1 fF against 300 fF at ``u_buffer.bank[3].sram_data_held[31]`` ``Q``
   * - port buffers
     - ``adc_rst_n``, ``rst_n`` unbuffered
     - met
   * - antenna nets
     - 16, worst ratio 446
     - 1, ratio 385 (``net12212`` on Metal2 at ``_0942_/A1``)
   * - shift-mode port skew
     - met
     - met
   * - utilization (``make check-layout-rx``)
     - 51.38%
     - 51.38%

The diodes load the SRAM input nets that the stage had already repaired
for slew and setup, and the rounds after the detailed route run no timing
repair: the new setup, hold and capacitance misses all lie on nets into
``u_buffer.bank[3]``. Equivalence, the RTL comparison, the gate-level
bench, LVS, crossings, structure, clocks, power, IR drop, coverage and
mutants passed. The scan shift simulation (``make scan-shift-rx``)
passed all four chains of 1,730 flops on this layout.

The final views were made again from the same repair-stage database at
commit ``1e4fccd``, after the second repair stage of ``drx_rx_route_05``
had been set aside, and signed off once more with the present bench
(``--record``, 5 jobs, 59 minutes): SIGNOFF OPEN, every failing item the
same as above and on the pending list, DRC clean, gate-level bench passed
from every random start. Its abstracts are identical to those of the first
build.
