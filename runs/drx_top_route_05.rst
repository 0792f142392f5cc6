Top with the combiner's two-step sum, stopped in its first round of repair
==========================================================================

The top was rebuilt from synthesis at commit ``4782642`` (the combiner
sums the copies in pairs, then adds the pair sums a cycle later) on the
partition's abstract of ``drx_rx_route_04``, and its global route stage
repaired setup with the measured drift of 0.85 ns as margin (8 threads).
The first round of repair on the routed wires read the partition's timing
views of ``drx_rx_route_06``, whose layout outline is the same. The run
was stopped in that round's detailed route, which was not converging, so
the top has no sign-off figures at this commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``drx_top_route_04``
     - ``drx_top_route_05``
   * - global route, overflow
     - 0
     - 0
   * - global route, setup before and after repair
     - -0.39 ns, +0.05 ns
     - -0.12 ns, +0.05 ns (68 endpoints left under the 0.85 ns margin; the worst is an output SRAM's ``A_DOUT`` into ``u_out_buffer.dout_1[17]``, which repair can't shorten)
   * - detailed route
     - 62 minutes (6 threads), 0 markers
     - 59 minutes (8 threads), 0 markers
   * - extraction, hold at the fast corner before repair
     - -0.16 ns, 37 endpoints
     - -0.20 ns, 79 endpoints; 36 hold buffers in both modes
   * - extraction, setup at the slow corner before repair
     - -0.80 ns (combiner sum)
     - -1.00 ns at ``u_top_regs.crc_init_table[48]``, 133 endpoints
   * - setup repair on the routed wires
     - -0.32 ns
     - -0.030 ns at ``u_out_buffer.dout_0[11]`` (58 endpoints under the 0.1 ns margin)

The combiner's sum is off the worst paths. What remains at the extraction
is a register write path into ``u_top_regs`` (repaired to within the
margin) and the output SRAMs' read paths into their output registers,
which stand beside the pins and are held by the SRAM's clock to
``A_DOUT`` (6.5 ns at the slow corner).

Detailed route of the first round
---------------------------------

The round routed 226 nets again: 186 left without wires by its hold
sessions (mostly SRAM inputs beside the output SRAMs, where the new port
registers stand), the nets of 156 diodes and those of 36 buffers and 23
resized cells. Its first attempt stopped on a pin that the round had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_out_buffer.dout_0\[25\]$_DFF_PN0_/SCD does not have access point

The stage now runs such a route again with that pin's net unrouted as
well. The second attempt started at 8,227 markers (4,234 shorts on
Metal2 and Metal3, 757 on Metal5, 162 off grid) and stood at 5,097 after
two passes; the third pass had not ended after 25 minutes, and the run
was stopped. The partition's rounds started at 150 to 978 markers and
cleared them in a few passes. What makes the top's case so much larger
was not found; the incremental global route at the start of the session
lays new guides for every net, and wires that leave their new guides may
be routed again too.
