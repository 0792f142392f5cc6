Latten-DRX design review
========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each row is a fault
that they showed with a failing case, the fix now in the specification,
and the test or run that covers it. Rows S1 to S5 come from a second
review of the plan against the requirements, and rows E1 to E13 from the
review of the bit-error ECO. Bench runs are named by their ``+test``
argument.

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
     - Readies low from the second or third axil_clk edge after ``rst_n`` falls and from the first edge that samples ``s_axil_aresetn`` low, every access taken answered once, cut-off access answered SLVERR, outstanding flag per partition cleared by either reset, AXI reset longer than the round trip.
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
     - utilization script on the frozen partition (51.38%, run ``drx_rx_route_04``); the changed partition at 51.76% by sign-off (run ``drx_rx_eco_02``)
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

Bit-error threshold ECO
-----------------------

The ECO plan (Access-address bit-error ECO) was reviewed against the
specification, the interface manual, the base RTL and the reference model.
A row of severity none records a case that was worked through and did not
fail, with the figures that show it. The review itself made only the runs
below. The ECO's own tests and sign-off runs came later, and the last
column names them:

- a trial synthesis of ``drx_aa_detect`` and of the comparator alone
  between flops, with the base comparator, a balanced bit count and a
  linear one (Yosys, ``abc -D 8510`` to the slow 1.08 V 125 C library),
  timed in OpenSTA at 8.51 ns with 250 ps uncertainty, a 5% late derate
  and no wires.
- OpenSTA on the routed partition of run ``drx_rx_route_04`` (slow
  library, the partition's functional constraints, its extraction not
  scaled by 1.12).
- the reference model's channelizer, demodulator, detector and capture,
  with the comparator replaced by a bit count: 40 packets of the
  advertising address on channel 3 at 6 to 12 dB with seeds 0 to 39, and
  8 ms of noise at 6 LSB rms.
- an enumeration of all 2,871,059,806 legal BLE access addresses.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Comparator timing. Each of the four comparators (one per address) takes one history per symbol: 8 comparisons per frame in consecutive cycles, in a frame of at least 28 cycles, and 32 histories (8 channels by 4 phases), each once every 4 frames. Consecutive symbols rule out a multicycle path. On the routed partition the path through the equality comparator into ``cand_hits`` has 2.60 ns of setup slack (the unit manual's trial without wires gave 4.8 ns). Between flops the equality arrives at 1.12 ns (5 cells deep), a balanced count with the compare at 2.99 ns (13 cells) and the linear sum that a loop over 32 bits synthesizes to at 4.63 ns (19 cells). In place, the linear form leaves about -0.9 ns and the balanced tree about +0.7 ns, before the 1.12 extraction scale and the ECO's longer wires.
     - minor
     - A balanced tree (bit pairs, then sums saturating at 4, then the compare with the threshold) in the same cycle, with no pipeline stage. If the ECO's timing on final wires misses, a stage after the comparators is allowed. It adds about 26 flops (four match and error results, and the symbol's valid, channel, phase and metric), moves ``match_valid`` to 3 cycles after the deciding symbol, which still comes 18 cycles before the next frame at the full rate against the 16 required (the channelizer must then leave 19 cycles between frames, and it leaves 21), and adds 1 to ``TIMESTAMP_OFFSET``. The reference model works by frame and does not change.
     - sign-off of the ECO partition (run ``drx_rx_eco_02``, SIGNOFF PASS): setup +0.111 ns, the comparator path into ``cand_hits[2]`` at +0.245 ns with the balanced tree in the same cycle, so no stage after the comparators was needed (run ``drx_rx_eco_01`` had read -4.478 ns on a scattered placement of the new cells); flat timing of the ECO top not run
   * - E2
     - Saturated count. The plan gives ``errors`` saturated at 3. A comparator that also forms ``match`` from that 2-bit count accepts 4 to 32 differing bits at threshold 3, so every history matches, and every armed channel goes pending at its first symbol and opens a packet of random length.
     - serious
     - ``match`` is formed from a count that keeps 3 and 4 apart (saturating at 4 or wider). Only ``errors`` saturates at 3. The unit manual states this.
     - ``make eco-compare-proof`` proved the comparator equal to a plain bit count for every history, address and threshold, and ``make eco-compare-proof-selftest`` saw the proof fail, as it must, on a comparator that matches from the count saturated at 3 (4 differing bits taken at threshold 3). ``make eco-unit`` passed, with 30,395 candidate registers (hits and errors of the four addresses) equal to the model's. Run ``threshold`` of ``make eco-bench`` passed, refusing t + 1 errors at every threshold and 4 errors at 3. All three at ``c08b6bb``. ``make eco-function`` at ``43ed1fb`` caught a mutant of the comparator's tree with run ``threshold``.
   * - E3
     - Frozen netlist. The RTL's selection logic is unchanged, but the frozen netlist lacks part of it. With ``errors`` tied to 0, synthesis removed the comparators' error outputs and the 8 ``cand_errors`` flops (the routed partition has 18 ``cand_*`` flops and no ``cand_errors``), and reduced the fewest-errors terms of the pick and of the window update. The 16 ``best_errors`` flops of the window state remain. An ECO that adds only the comparators and the register cannot rank candidates by errors.
     - serious
     - The ECO's netlist change comes from a synthesis of the patched ``drx_aa_compare``, ``drx_aa_detect`` and ``drx_rx_regs``, and is checked by equivalence against the patched RTL. It adds 10 flops (8 ``cand_errors``, 2 ``AA_THRESHOLD``), a clock gate, the read path and about 670 cells (trial synthesis of the detector: 2,030 to 2,697 cells, 72,746 to 81,390 um2). The new flops are scan flops, stitched into the existing four chains of 1,730 flops, and take leaves of the core clock tree.
     - equivalence of the ECO partition's final netlist with its synthesis and with the patched RTL passed (runs ``drx_rx_eco_01`` and ``drx_rx_eco_02``); scan shift simulation of the ECO partition passed on its 4 chains of 6,932 flops (``make eco-rx-scan``, run ``drx_rx_eco_02``); the ECO top's not run
   * - E4
     - Outline, pins and macros. No new pin is needed: ``cfg_addr`` carries 0x40 (word 0x10), the top forwards a window's low 8 bits unchanged, and the detector already has its ``threshold`` input. No SRAM is added. About 8,800 um2 of cells raise utilization from 51.38% to about 51.7%, inside the outline's point. The free space is, however, taken by filler: the routed partition holds 108,173 filler cells, and in the box that holds 90% of the detector's cells (650 x 460 um) filler covers 116,786 um2 (39%).
     - minor
     - The ECO script removes filler where it places cells, inserts it again after the route, and compares outline, pins and macro placements with the frozen database.
     - outline, ports, pins and pin order unchanged (sign-off frozen check) and macros unchanged (``make eco-rx-frozen``), DRC and LVS clean, utilization 51.76% (run ``drx_rx_eco_02``, SIGNOFF PASS); in run ``drx_rx_eco_01`` LVS had failed on the clock port, which a repair round cut from its buffer
   * - E5
     - Best candidate at each threshold 0 to 3. The errors field is 2 bits in the candidate and in the window state and holds 0 to 3. The decision at the end of frame f + 3 comes before the first header symbol of any candidate (frame f + 4 at the earliest), so no threshold loses a payload symbol. In the model run, 29 of the 40 packets were detected at threshold 0 and all 40 at 1, 2 and 3, and each detected packet opened on the same phase at every threshold. No failure.
     - none
     - None needed.
     - ``make eco-unit`` passed at ``c08b6bb``, with the threshold at 0 to 3 by frame and 15 decisions equal to the model's in channel, phase, index, errors (0 to 3) and frame. Runs ``single``, ``phase_channels`` and ``workload`` with ``+threshold=3`` of ``make eco-bench`` passed there, with their records equal to the model's at threshold 3 (``workload``: ``FIGURE combine_cycles 268``).
   * - E6
     - S3 at threshold 3: an early phase with 3 errors before an exact one. Model, seed 8 at 12 dB: phase 0 matches in frame 244 with 3 errors and opens the window, phases 1 and 2 match with 0 errors in frames 245 and 246 (eye metric 196 and 211), and the packet opens on phase 2 in frame 247. Four of the 40 windows began on a 3-error phase, and all four opened on a 0-error phase. A phase with few errors lies at most half a symbol (2 frames) ahead of the best one, so the exact phase falls inside the window with a frame to spare. A whole symbol early the history is shifted by one bit, which differs from a legal address in at least 7 bits (15 to 22 for the advertising address in the model). No failure.
     - none
     - None needed.
     - Run ``threshold`` of ``make eco-bench`` passed at ``c08b6bb``. Its stimulus is made only when the model opens a window on a 3-error phase that then decides on an exact one (the 12 dB packet on channel 7), and all 24 of its records carry the model's SNR bytes. Run ``phase_channels`` with ``+threshold=3`` passed as well.
   * - E7
     - Early open on a shifted history. The history s symbols before an address ends holds the preamble and the address's first bits. If it lies within the threshold of an enabled address, a packet opens up to 31 symbols early, outside the window, captures the wrong bits and fails its CRC, while the real packet meets an open channel and is lost on that receiver. Of the legal addresses, 62, 1,652 and 21,616 lie within 1, 2 and 3 bits of their own history 1 to 8 symbols early, and such an address opens early on every packet and every receiver. Model at 20 dB, 3 runs each: 0x08155555 decided 8 frames early at threshold 3, and 0x24924924 12 frames early at threshold 1, in every run. Between addresses the chance depends on the table. In the bench's own table the advertising address's preamble and first 12 bits, 20 symbols early, differ from 0xEF6B2D35 in 3 bits, so at threshold 3 a packet opens on index 1 when the 12 bits before the preamble agree (2^-12 per phase). Model, seed 28 at 12 dB: a 1,504-bit packet on index 1 decided in frame 168, 80 frames early, and the advertising packet was lost.
     - serious
     - The interface manual states the outcome and a rule for the table. For each pair of enabled addresses (each with itself included) and each s from 1 to 31, with d differing known bits and u unknown bits, the chance of an early open is the sum over e from 0 to t - d of C(u, e) / 2^u. A threshold at which an address reaches its own shifted history (d <= t with u = 0) is not used with that address, and a pair whose summed chance exceeds the noise figure of E12 is reported to software. The bench's table is checked in the same way, and its pair is kept as a case.
     - Run ``threshold_table`` of ``make eco-bench`` passed at ``c08b6bb``. 0x08155555 opened 2 symbols early on all four receivers (a 40-bit record with ``crc_ok`` 0), and an address 0 packet after 12 air bits that agree with 0xEF6B2D35 opened 20 symbols early on index 3 (a 504-bit record with ``crc_ok`` 0), both as the model gives them. The pair is made by a chosen prefix rather than by the seed-28 noise. ``python3 eco/cases.py table`` gives 2.4e-4 per phase for that pair at threshold 3 and no pair of the testbench's table above 1e-6 at thresholds 1 and 2.
   * - E8
     - Two addresses matching one history. Two enabled addresses that differ in 6 bits or fewer can both lie within 3 bits of one history. The detector resolves a symbol by fewest errors, then lowest index, which is exact but follows each copy's own bit errors. Example: address 1 equals address 0 with 3 bits inverted. A copy with 2 errors among those bits is 1 bit from address 1 and opens on index 1, while a clean copy in another partition opens on index 0. The top groups by index, so one packet gives two records, one checked with the wrong ``CRC_INIT``. The bench's addresses differ pairwise in 11 to 32 bits, so it cannot occur there. Two random addresses come within 6 bits with probability 2.7e-4. Equal addresses always take the lower index, as before.
     - minor
     - Enabled addresses differ in at least 2t + 1 bits (7 at threshold 3). The interface manual's order and collisions table gives the outcome otherwise: copies may split across indices and groups.
     - Run ``threshold_table`` of ``make eco-bench`` passed at ``c08b6bb``. With address 0 and its 3-bit neighbour enabled at threshold 3, the copies with 2 of the 3 distinguishing bits inverted opened on index 1 (copies 0011, ``crc_ok`` 0) and the clean copies on index 0 (copies 1100, ``crc_ok`` 1), as the model gives them, and at threshold 0 only the clean copies were detected. ``make eco-function`` at ``43ed1fb`` caught the mutant that drops the pick by fewest errors with the same run.
   * - E9
     - Threshold written in mid-traffic. The plan makes a write take effect at the next comparison, so a write between channel 0 and channel 7 of one frame applies two thresholds in that frame. The reference model takes the threshold once per frame and cannot predict it, and the four partitions are written in turn, a round trip (under 8 AXI4-Lite cycles) or more apart. Inside a pending window the plan's outcome is exact: candidates found under the old value stay, so a lowered threshold can still open on a 3-error candidate. An open packet does not read the threshold and is unchanged.
     - minor
     - The detector takes the threshold with each frame's channel 0 symbol, as it takes ``open_mask`` (2 flops), so a write takes effect from the next frame in RTL and model alike. Otherwise the interface manual states that the outcome in the frame of the write is free and the bench checks no detection there. Partitions holding different thresholds are legal.
     - ``make eco-unit`` passed at ``c08b6bb``, with the threshold changed in the middle of a frame's symbols and lowered from 2 to 0 inside an open window, which still decided with 2 errors, as the model does. Runs ``threshold`` and ``threshold_resets`` of ``make eco-bench`` passed there, with the four partitions written in turn to different values while earlier packets were captured. No top-level run writes the register inside a decision window, since the case generator keeps every access address at least 12 us from a write, so that case rests on the unit testbench alone.
   * - E10
     - Resets. ``AA_THRESHOLD`` takes the partition's synchronized core reset and is 0 after ``rst_n``, so the design starts as the base design. ``cfg_ready`` is 0 during that reset, and a write accepted in the first cycle that it is 1 has taken effect by its response. ``rxN_adc_rst_n`` leaves the register, as it leaves every register, and ends pending windows. ``s_axil_aresetn`` does not reach it. The partition has no soft reset: ``COUNT_CLEAR`` clears counters only, and a cleared ``enable`` lets pending windows finish. After either reset the histories start from zero for 32 symbols, which with the bench's table at threshold 3 gives a false open with probability 2.4e-4 per reset, against 5.2e-3 from noise over the same 32 us. No failure.
     - none
     - None needed.
     - Run ``threshold_resets`` of ``make eco-bench`` passed at ``c08b6bb``. After receiver 1's ADC reset and after the AXI4-Lite reset, each inside a packet, the first read returned the kept threshold and a write issued with it to another partition was answered OKAY. After the core reset the read returned 0, a packet with 1 error was refused, and a later one was taken once 1 was written. Run ``resets`` passed on the ECO design, and ``make eco-xcheck`` passed (``AA_THRESHOLD`` reads 0 with no unknown bit after reset). No run places a reset inside a pending decision window. An ADC reset between a 3-error match and its decision would cover it.
   * - E11
     - Read-back. The base bench ``axil`` writes 3 to 0x40 and expects 0, which the ECO design answers with 3. Software has no other way to tell the designs apart, since ``RX_ID`` is unchanged.
     - minor
     - The ECO's bench patch expects 3, and 3 again after writing 0xFFFF_FFFF (bits 31:2 read 0), while the frozen bench keeps its check. The interface manual of the ECO design says that a read of 0 after writing 3 identifies the base design.
     - Run ``axil`` of ``make eco-bench`` passed at ``c08b6bb``, reading 3 from every partition after a write of 3 and after a write of 0xFFFF_FFFF, and the threshold runs read back each value 0 to 3 in every partition. The frozen testbench's run ``axil``, which expects 0, passed in ``make bench`` at ``81b3def``, whose RTL and testbench are those of ``c08b6bb``.
   * - E12
     - False detections on noise. A random history lies within t bits of one address with probability 2.3e-10, 7.7e-9, 1.2e-7 and 1.3e-6 for t = 0 to 3. With 8 channels of 4 M histories per second and 4 addresses enabled, a partition opens 0.03, 1.0, 15.8 and 164 false packets per second, 655 for the block at threshold 3. The model on noise matched these counts (1,017,600 comparisons, 256 within 6 bits against 272 expected, 1 within 3 against 1.3), and 253 of the 256 fell in separate windows, so the phases act as independent. A false packet holds its channel and a slot for 16 + 8L + 24 soft bits with L from noise, 1.06 ms on average, so a real packet finds its channel busy on one receiver with probability 2.2% at threshold 3 (0.2% at 2). It counts in ``PACKET_COUNT``, forms a group alone and leaves as a record with ``crc_ok`` 0 (``CRC_FAIL_COUNT``), or counts in ``DROP_COUNT`` when no slot is free, so that counter no longer counts real packets only.
     - minor
     - No change in the design. The interface manual gives the rates per threshold, enabled address and channel, and notes that ``DROP_COUNT`` and ``CRC_FAIL_COUNT`` include false detections.
     - Run ``noise`` of ``make eco-bench`` passed at ``c08b6bb``. At threshold 3, 1.2 ms of noise on every receiver gave one false packet (partition 3, channel 1, 96 soft bits, ``crc_ok`` 0), the one that the model opens, and ``PACKET_COUNT`` and ``CRC_FAIL_COUNT`` counted it. One packet in 4.8 ms of receiver time against 0.8 expected does not test the rate, which rests on the review's model run. A noise run of about 100 ms of receiver time (about 16 false packets) would test it.
   * - E13
     - Visibility. The number of bit errors of a decision appears at no port or register (the descriptor has no field for it and the pins are frozen), so a threshold is seen only through which packets open, and on which index and phase.
     - minor
     - Tests transmit the address with e = 0 to 4 bits inverted (bit 0 kept, so that the preamble stays right) at each threshold and expect a packet exactly when e <= t. The detector unit testbench also compares ``cand_errors`` with the model through the hierarchy.
     - ``make eco-unit`` passed at ``c08b6bb``, comparing ``cand_hits`` and ``cand_errors`` through the hierarchy for 30,395 candidates, and the errors of each of 15 decisions, with the model. Run ``threshold`` of ``make eco-bench`` passed there: packets with 0 to 4 address bits inverted (bit 0 kept) on all receivers at each threshold, and with t and t + 1 on one receiver alone, gave a copy exactly where the errors were at most t.

Review of the header-error ECO
------------------------------

The fix for case S2 (release 1.1, header-error ECO manual) was reviewed
by a reviewer who had no part in it and was given the requirements, the
specification, the interface manual and the fix plan. The plan then held
three candidates: the top waits by timestamp for the slowest possible
copy; each partition posts a notice when it opens a packet and the top
waits for the copies it knows to be under way; and a capture that extends
over uncertain length bits. The reviewer measured header errors with the
reference model (about 10,400 packets per point, 6 to 15 dB) and ran an
event model of slots, queues, the group table and the combiner. Those
figures are estimates from models. Rows H1 to H12 are the reviewer's,
H13 and H14 were found while the specification was written. The runs
named below are those of ``make header-bench`` on the release's RTL
(42 runs passed on the restructured RTL of ``dafaf88``; ``header_pairs``
passed on the RTL before it).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Groups still close in opening order. A group waiting for a copy that read bit 7 long (1,024 us) holds every later group and its slots, so with eight busy channels each partition drops new packets. At saturation (eight channels on four receivers, packets 150 us apart) delivered packets fall from 100% to 94.5, 85.0, 66.1 and 60.0% at 12, 10, 8 and 6 dB.
     - serious
     - Any group whose rule holds closes, and closed groups wait for the combiner in a 16-entry order queue. Table entries are freed when the combiner is done.
     - run ``header_saturation`` passes at thresholds 0 and 3: ``DROP_COUNT`` 0, every record within 13.5 us of its last copy
   * - H2
     - Waiting for a copy that read a long length holds the three good copies for up to 1 ms (p99 latency 1,025 us at 10 dB, 6 dB still drops 1,036 packets in 200 ms).
     - serious
     - A group closes early when the largest set of its copies that agree on one length outnumbers the partitions awaited and that length's capture has ended (118 x (32 + B) + 1,536 cycles after the timestamp). Modelled: 100% delivered at 8 to 12 dB, 98.5% at 6 dB, p99 latency 2.9 us.
     - runs ``header_one``, ``header_many`` and ``header_pairs`` pass at thresholds 0 and 3, the wrong copy on each receiver in turn
   * - H3
     - An in-flight table by partition and channel is overwritten by the next packet's notice while the matcher is stalled, so the packet still splits.
     - minor
     - Pending flags in the copy store, by partition and slot; a slot is not reused before its release.
     - run ``header_stall`` passes at thresholds 0 and 3: one four-copy record for each of two packets 190 us apart on one channel
   * - H4
     - With the group table full the awaited copy cannot be taken, so the waiting group stalls to the cap and splits.
     - serious
     - A finished descriptor that can join an open group is taken when the table is full; only one that must open a group waits, and the queues are served in turn.
     - run ``header_table`` passes at thresholds 0 and 3; matcher unit testbench (full table with joinable copies)
   * - H5
     - A receive clear aborts captures without a descriptor, so groups wait for them until the cap (with receiver 3 held in ADC reset, 23 of 39 packets in the next 3 ms lost).
     - serious
     - The partition posts a cancel with the mask of the aborted slots whose notice was posted.
     - run ``header_resets`` passes at thresholds 0 and 3 (the cancel's record 1.5 us later); capture unit testbench (one cancel with exactly the posted slots)
   * - H6
     - A chicken bit in ``TOP_CTRL`` with reset 1 is cleared by a release 1.0 driver that writes 1 to enable the matcher.
     - serious
     - ``TOP_CTRL`` bit 1 is ``no_wait`` with reset 0.
     - every header run writes 1 to ``TOP_CTRL`` as a release 1.0 driver does and reads it back; run ``header_no_wait`` checks bit 1
   * - H7
     - A capture extended over uncertain length bits never saves a lone copy, since the combiner takes the length from the same header, and it keeps a weak receiver's channel busy (18% of copies at 10 dB extended, delivered packets at saturation down 14 to 22 points).
     - serious
     - Not built.
     - none needed
   * - H8
     - The hold test uses a 16-bit elapsed count that wraps, so a group can wait up to 557 us more at ``HOLD_TIME`` 0xFFF.
     - minor
     - A sticky hold flag per group.
     - run ``header_hold`` passes at thresholds 0 and 3; matcher unit testbench (a copy 70,500 cycles after the first)
   * - H9
     - Up to eight channels decide in consecutive cycles, so a single notice register loses notices.
     - minor
     - A notice-pending bit per slot; the lowest pending slot posts in a cycle without a finished descriptor.
     - run ``header_frame`` passes at thresholds 0 and 3; capture unit testbench (an SNR completion among eight notices at every offset from 23 to 29 cycles)
   * - H10
     - The record's ``truncated`` is the OR of the copies' flags, so a copy that read more than 251 marks a good record.
     - minor
     - ``truncated`` from the combined header.
     - run ``header_long_packets`` passes at thresholds 0 and 3
   * - H11
     - ``PACKET_COUNT``, the descriptor rules and the bench's descriptor monitor assume one descriptor per packet.
     - minor
     - Three descriptor kinds in the interface; ``PACKET_COUNT`` counts finished descriptors.
     - every header run checks ``PACKET_COUNT``; capture unit testbench
   * - H12
     - At threshold 3 a noise open on another receiver within the window makes a real group wait for the false copy (about 5e-4 of groups).
     - minor
     - Covered by H1 and H2.
     - run ``workload`` at threshold 3 passes in ``make header-bench``
   * - H13
     - With H2 alone, the outvoted copy still posts later and leaves as a record of its own with ``crc_ok`` 0 (193 such records in 200 ms at 10 dB against 218 in release 1.0), which is case S2's symptom.
     - serious
     - A group that closes with copies under way marks them late, and a late copy's slot is released without a record and counted in ``LATE_COPY_COUNT``.
     - runs ``header_one`` and ``header_pairs`` pass with ``LATE_COPY_COUNT`` as the model gives it; matcher unit testbench
   * - H14
     - If the pending flag were cleared when the finished descriptor arrives, a copy waiting in its queue would be neither pending nor in a group, and its group could close without it.
     - serious
     - The flag is cleared when the matcher takes the finished descriptor into a group.
     - matcher and capture unit testbenches; no bench run places a finished copy in a queue at the moment its group's rule is decided

The review turned down the wait by timestamp (every group short of four
copies waits 2.2 ms: 41 to 70% delivered at saturation) and the extended
capture (H7). A copy received alone with a wrong length stays lost under
every candidate.
