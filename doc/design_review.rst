Latten-DRX design review
========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each row is a fault
that they showed with a failing case, the fix now in the specification,
and the test or run that covers it. Rows S1 to S5 come from a second
review of the plan against the requirements. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clean packet matches on two or three sampling phases one sample apart, so each partition opens several slots and the top groups up to 12 copies, which takes 768 read cycles against 300.
     - serious
     - One open packet per channel; matches of one decision window resolved by fewest errors, eye metric, lowest phase, lowest address index; the matcher never takes two copies from one partition into a group.
     - bench ``single``: one descriptor per partition and one record
   * - R2
     - A fixed 2,048-bit capture keeps a channel busy for 2 ms, so the later packets of a connection event are lost and the SNR averages over the gap.
     - serious
     - Capture dewhitens the header, stops after 16 + 8L + 24 soft bits and re-arms the channel; SNR over captured bits only.
     - bench ``back_to_back``: packets 150 us apart, all recovered
   * - R3
     - With bins at 0 and ±8 MHz the ±8 MHz bin straddles the Nyquist edge and receives two channels.
     - serious
     - Odd-stacked bank with channel centres at ±1, ±3, ±5 and ±7 MHz.
     - channelizer unit test; bench ``outer_channels``
   * - R4
     - A transmitter 150 kHz off with modulation index 0.45 moves an isolated bit past zero, so the exact address match fails on every receiver.
     - serious
     - Per-channel offset estimate subtracted before decisions, frozen while a packet is pending or open.
     - bench ``offsets``
   * - R5
     - In scan shift a reset synchronizer shifts a 0 and resets the rest of the partition; the FIFO's derived reset fires on pattern bits.
     - serious
     - Every reset synchronizer and derived reset follows its reset port while ``test_mode`` is 1.
     - scan shift simulation through every chain (not built yet)
   * - R6
     - A 255-byte payload needs 260 words and the combiner reads into the next slot, possibly while capture writes it.
     - serious
     - Read length clamped to the longest copy's descriptor length; payloads over 251 bytes cut at 2,048 soft bits and marked truncated.
     - bench ``workload`` (a 255-byte payload beside a 251-byte one)
   * - R7
     - ``rst_n`` during a forwarded read leaves RVALID low for ever, or an AXI reset leaves a stale response that shifts every later read.
     - serious
     - Readies low during reset, cut-off access answered SLVERR, outstanding flag per partition cleared by either reset, AXI reset longer than the round trip.
     - bench ``resets``
   * - R8
     - With the host stalled 10 ms, descriptors wait past the timestamp wrap and alias into a later packet's group.
     - serious
     - Groups form on arrival and close on their hold time regardless of the combiner; hold time at most 65,520 cycles.
     - bench ``stall``
   * - R9
     - Partition pins at the east end of the north edge force about 283 nets through a 60 um strip over the SRAMs.
     - serious
     - North pins grouped in about 200 um at the middle of the north edge; all partitions ``R0``.
     - partition global route with no overflow (runs ``drx_rx_route_03`` and ``drx_rx_route_04``: 0); floorplan check in CI
   * - R10
     - A top grid of TopMetal1 and TopMetal2 alone reaches neither the output SRAMs' Metal4 pins nor any cell rail.
     - serious
     - Metal1 rails and Metal5 straps over each output SRAM, joined to TopMetal1 and TopMetal2.
     - CI's supply check; sign-off grid at the top (passed in runs ``drx_top_route_02`` and ``drx_top_route_03``)
   * - R11
     - A repeater register on only the far read buses sums word w of one copy with word w + 1 of another.
     - minor
     - A repeater stage goes on all four buses or none; none is used now.
     - bench ``diversity``
   * - R12
     - An AXI write with ``WSTRB`` 0001 to a partition window has no defined outcome.
     - minor
     - Partial writes to partition windows answered SLVERR and not forwarded.
     - bench ``axil``
   * - R13
     - Output SRAMs cannot face a combiner beside them without R90, which does not fit a 300 um strip.
     - minor
     - Output SRAMs ``R0`` in the strip's north half, pins facing south.
     - top floorplan check
   * - R14
     - The die height was 1,780 um where the parts add to 1,740 um.
     - minor
     - Corrected; aspect about 3.6.
     - top floorplan check
   * - R15
     - No area was kept for the late change inside the frozen outline.
     - minor
     - Outline fixed at 52% within one point; the change adds about 0.3 points.
     - utilization script on the frozen partition (51.38%, run ``drx_rx_route_04``); the changed partition not run yet
   * - R16
     - Detection times differ between partitions by tens of cycles, so a test at exactly 4 us has no defined outcome.
     - minor
     - Tests place copies at least 0.5 us inside or outside the window.
     - bench ``diversity``: copies 3.5 us and 4.5 us apart

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An address whose last octet is 0xEF biases a mean over the last 8 symbols to about +180 kHz; frozen at the match, it turns a lone payload 1 into a 0 on every receiver, so the CRC fails at any SNR.
     - serious
     - The offset estimate is the midpoint of two running means, one over symbols decided 1 and one over symbols decided 0, so unequal numbers of ones and zeros do not bias it.
     - demodulator unit test with unbalanced addresses; bench ``offsets``
   * - S2
     - One copy with a wrong header bit reads a shorter length and posts its descriptor hundreds of microseconds early, so its group closes alone and two records leave for one packet; two weak copies with wrong lengths are clamped short and lost.
     - serious
     - Not fixed in the base design. A fix needs a length returned from the top to the partitions, which the frozen partition pins do not carry. The outcome is specified: such a copy forms its own group.
     - listed as open in the README
   * - S3
     - Each frame completes only one sampling phase, so the first phase to match opens the packet and a better phase 250 ns later is ignored; with a bit-error threshold of 3 the packet then fails its CRC.
     - serious
     - After the first match on a channel the detector collects the matches of that frame and the next three, and opens on the one with fewest errors, then largest eye metric, then lowest phase.
     - detector unit test; bench ``phase_channels``
   * - S4
     - The AXI clock divider is core logic reset by ``rst_n``: an asynchronous reset cuts an ``axil_clk`` pulse short and then stops the clock, so the slave can't answer SLVERR and the AXI reset is never sampled.
     - serious
     - The divider has no functional reset and runs through every reset; either starting phase is legal.
     - bench ``resets``; four-state check sets the divider's start value explicitly
   * - S5
     - Scan capture between former clock domains is timed in neither mode: asynchronous in ``func``, and ``scan_en`` = 1 in ``scan_shift`` leaves only shift paths.
     - serious
     - The ``scan_shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, with no asynchronous clock groups, so shift and capture are both timed and hold-repaired at 25 MHz.
     - sign-off timing of ``scan_shift``: partition setup met, hold -0.001 ns at one SRAM input (run ``drx_rx_route_04``); top setup met, hold -0.037 ns at 2 endpoints (run ``drx_top_route_03``)

Changes to the plan since the reviews
-------------------------------------

These changes to the architecture were made from measured results and
have not yet been through a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's own logic came out at about 25,000 cells against 13,000 planned, and its placed wiring needed 81% of a 300 um strip's horizontal tracks; the first top placement's congestion estimate overflowed by 146,078.
     - serious
     - Top strip widened to 490 um; the die becomes 6,314.40 x 2,199.96 um (aspect 2.87 against about 3.5).
     - top global route (estimate stopped unfinished twice; not decided)
   * - C2
     - The partition came out at 27,497 cells against 17,000 planned; 52% utilization then needs a 1,682 um tall core, not 1,420 um.
     - minor
     - Partition core 1,541.28 x 1,682.10 um, derived in the specification's Floorplan section.
     - floorplan check in CI (utilization)
   * - C3
     - The nearest count to 17,000 cells is at ``CHANNELS`` = 4, but 4 channels need an 8 MS/s input while the specification fixes the ADC clock at 16 MHz.
     - minor
     - ``CHANNELS`` stays 8; both counts are recorded in the runs.
     - run record of the partition's size against ``CHANNELS``
   * - C4
     - With the SRAM rows along the north edge, every north pin net, the read path and the capture unit's writes to the upper row had to cross both rows through the 160 um channel, about 340 nets against about 400 free vertical tracks. The placed partition's congestion estimate overflowed by 1,978 (``drx_rx_place_04``), and by 8,250 once the north strip was kept for interface cells only (``drx_rx_place_05``).
     - serious
     - The SRAM rows stand along the south edge, upper row ``MX`` facing the logic, lower row ``R0`` facing a 60 um south strip of its own interface registers. Only that row's nets and the ADC inputs cross the rows. Overflow 74 (``drx_rx_place_06``).
     - partition global and detailed routing
