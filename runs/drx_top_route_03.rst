Top with its repair stage
=========================

The top was taken again from its floorplan through the repair stage, the
final stage and GDS, on the partition's abstract of ``drx_rx_route_04``
(commit ``6c7cbd2``; 8 threads, GDS streamed with the partition's layout
of the same run). The sign-off command ran every check but ``drc`` in one
run (``--record``, 6 jobs, 29 minutes) and ``drc`` in a run of its own
(``--out build/signoff/drx_top_drc3``, 4 jobs, 7,350 s), which ran the
kit's 862 rules and found no marker.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree (slow corner alone)
     - setup +0.08 ns; 151 functional and 38 shift-mode hold buffers at the fast corner
   * - global route
     - overflow 39; setup -2.45 ns at the estimate; 1,021 diodes beside partition pins
   * - detailed route
     - 48 minutes 40 seconds, 6 markers left after 20 passes
   * - repair, fast corner (``eco_hold.tcl``)
     - hold -0.08 ns on the extraction, 15 buffers
   * - repair, slow corner (``eco.tcl``)
     - 85 tie cells moved to their SRAM pins, 6 port buffers; on the extraction scaled by 1.12, design repair (199 slew and 65 capacitance violations, 135 buffers, 70 cells resized) and setup repair from -2.328 ns to +0.180 ns (204 cells resized, 38 buffers)
   * - global and detailed route of every net
     - 0 markers; antenna rounds of 120, 11 and 0 nets

The repair stage scales the slow corner's extraction by 1.12, as
sign-off reads it, and repairs slew and capacitance on the extracted nets
before the placement estimate: in ``drx_top_route_02`` the output buffer's
``read_record[0]`` drove 526 fF that the estimate did not show. The top
no longer places diodes on the global routes, since each reroute after
them ran the global router's extra passes single-threaded.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``drx_top_route_02``
     - ``drx_top_route_03``
   * - setup, slow
     - -5.527 ns, 274 endpoints
     - -1.716 ns, 10 endpoints (7.989 ns in all), ``u_combiner.write_valid`` to ``A_ADDR[0]`` of ``u_out_buffer.u_sram_0``
   * - hold, fast
     - -0.033 ns, 2 endpoints
     - -0.037 ns, 2 endpoints, ``u_out_buffer.stored[3]`` to ``u_top_regs.hold_time[3]`` (``SCD``)
   * - slew misses, slow
     - 125, worst 3.99 ns
     - 4, worst 3.18 ns at ``antenna_224/A``
   * - capacitance misses, slow
     - 35, worst 525.8 fF
     - 3, worst 313.1 fF
   * - antenna nets
     - 110, worst ratio 727
     - none
   * - routing, LVS
     - 7 Metal4 markers, 2 shorts
     - clean
   * - gatesim
     - ``axil`` fails from seeds 2 and 3
     - pass
   * - macros
     - abstract's obstructions differ
     - pass
   * - power, IR drop
     - 221.8 mW, 0.049%
     - 221.8 mW, 0.067%
   * - levels
     - the partition's sign-off at FAIL
     - the partition's sign-off at OPEN
   * - drc
     - no marker (extra rules included, 2 hours 6 minutes, 4 jobs)
     - no marker (extra rules included, 2 hours 3 minutes, 4 jobs)

Lock, design, size, bench, coverage, mutants, equivalence, rtl,
structure, crossings, placement, grid, corners, parasitics, clocks and
the SDC checks passed as well.

The remaining setup misses run from the combiner across the strip to the
west output SRAM through small cells on 100 to 240 fF of wire
(``sg13g2_nor2b_2`` at 1.53 ns of slew, ``sg13g2_o21ai_1`` at 1.60 ns).
The repair stage read +0.180 ns on the first detailed route and then
routed every net again: the new wires are longer, and the flow read no
timing after them. The same happened to the partition's second repair
stage (``drx_rx_route_05``). A repair on the final wires, with an
incremental route that keeps the other nets, is the next step.

The gate-level failure of ``axil`` was the testbench's: its reset pins
were low from time zero, so a reset synchronizer that started at 0 gave
no falling edge, and registers on gated or stopped clocks kept their
random start values. The bench now drops every reset pin at 1 ns with
``test_mode`` set (commit ``4a870cd``).
