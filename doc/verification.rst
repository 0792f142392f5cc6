Latten-DRX verification
=======================

The design is verified by one self-checking testbench (``drx_tb``) around
the top, ``drx_top``, with the four receive partitions in place. It plays
each receiver's 10-bit I/Q samples at that receiver's own sample clock,
configures the design over AXI4-Lite as a host would, takes the host
stream and compares every record with the record that the reference model
gives for the same samples. The partition is tested where it stands: its
sign-off configuration runs the same testbench and judges coverage and
mutants on instance ``dut.u_rx0``.

Stimulus
--------

The stimulus of each run is generated into ``tests/cases/NAME/`` and
committed with its generator: ``model/cases.py`` for the base runs,
``eco/cases.py`` for the threshold runs and for the cases of base runs at
threshold 3 (``NAME_t3``), ``eco/header/cases.py`` for the header
runs, each at threshold 0 and 3, and ``model/fault_cases.py`` for the
fault runs. A case holds one sample file per
receiver, the expected records and a control file (sample clock periods
and phases, the reset release time, the access-address table, the hold
time, marks on the sample axis and planned resets), and a threshold
case also the planned threshold steps. The generator runs the partition
model on every receiver's samples and the top model on the copies that it
posts, and stops with an error when the model posts a packet that no
expected record accounts for, so a case cannot drift away from the model
unnoticed. Receiver clocks are set within 150 ppm of 16 MHz, except in
the runs that derive the sample clock from the core clock.

A packet with e address errors is sent with e bits of its address
inverted, bit 0 kept so that its preamble stays that of the configured
address. A threshold case expects the records that the model gives where
no packet was sent for them (false and early opens). Thresholds change in
steps at marked samples while earlier packets are still being captured.
The generator requires that no address ends within 12 us before a step or
20 us after it, and that the model gives the same packets whether each
step applies 3 us earlier or 8 us later, since the testbench writes the
four partitions in turn and the detector applies a value from a frame
edge. The testbench fails a step written more than 8 us after its mark.

In a header case a receiver can hear chosen header bits inverted, and
each expected record is the model's combination of the group that its
waiting matcher forms. The generator refuses a case whose grouping
changes under five spreads of timing (descriptor latency, timestamps
moved by 100 cycles, a close scan of 0 or 560 cycles), whose records close
less than 3 us apart, which needs more than eight slots on a receiver, or
whose outcome is not the one that its packet was meant to give.

A fault case also holds a plan (``fault.hex``): the value of
``TOP_CTRL``, the number of records, the first record that may leave in
any order, the packets that the run watches with the copies that each
record must carry, and the descriptors that each partition posts while
the host holds the stream. The generator refuses a case unless the
partition model posts a copy from every receiver that heard each packet,
and the reference matcher gives exactly one record per packet under three
spreads of descriptor latency, timestamps and close scan.

Checks in every run
-------------------

- Each record is compared word for word with the expected one: header
  word 0 and every payload word exactly, the timestamp within 118 cycles
  of the first access-address sample of a contributing copy, and the SNR
  bytes equal to the model's wherever every copy was captured on a known
  sample grid. An SNR byte is nonzero exactly for the contributing
  partitions.
- Records arrive in the expected order. A record may be missing only
  where the run marks it as droppable.
- The AXI4-Lite monitor fails on a ready output that is still high once
  ``s_axil_aresetn`` has been low at two of its samples running or
  ``rst_n`` low at more than three falling edges of ``clk``, an unknown
  control output, a response that changes or drops before its ready, and
  a response without an outstanding request.
- The stream monitor fails on ``m_axis_tvalid`` during the core reset, a
  word that changes before it moves, and a record longer than 131 words.
- At the end of most runs, ``RECORD_COUNT``, ``CRC_FAIL_COUNT`` and each
  partition's ``PACKET_COUNT``, ``DROP_COUNT`` and
  ``FIFO_OVERFLOW_COUNT`` are compared with the records that arrived. The
  header runs compare ``PACKET_COUNT`` with the finished descriptors and
  ``LATE_COPY_COUNT`` with the late copies, check that a write of 1 to
  ``TOP_CTRL`` reads back 1, and hold each record to a deadline after its
  last copy.
- A watchdog on simulated time ends a run that does not finish.

Runs
----

Each run is a ``+test`` argument. With ``+threshold=3`` a run plays its
case made for threshold 3 (``NAME_t3``), and the testbench writes the
threshold with the configuration. A design file holds at most twelve runs and the sign-off
command asks for all of them within 40 s, so the runs are spread over
five lists:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - List
     - Runs
   * - the partition's design file (``designs/drx_rx.json``)
     - ``workload``, ``saturation``, ``outer_channels``, ``offsets``, ``resets``, ``axil``, ``phase_channels``, ``addresses``, ``threshold``, ``threshold_resets``, ``threshold_table``, ``header_frame``
   * - the top's design file (``design.json``)
     - ``workload``, ``single``, ``back_to_back``, ``resets``, ``stall``, ``diversity``, ``axil``, ``phase_channels``, ``addresses``, ``threshold``, ``threshold_resets``, ``threshold_table``
   * - the extra bench of the partition's sign-off configuration
     - ``single``, ``diversity``, ``stall``, ``back_to_back``, ``single`` and ``phase_channels`` at threshold 3, ``header_window``, ``header_table``, ``header_stall``, ``threshold_split``, ``split_length``, ``offset_recovery``
   * - the extra bench of the top's sign-off configuration
     - ``saturation``, ``outer_channels``, ``offsets``, ``single`` and ``phase_channels`` at threshold 3, ``header_one`` at 0 and 3, ``header_frame``, ``header_window``, ``header_table``, ``header_stall``, ``threshold_split``, ``header_pairs`` at 0 and 3, ``split_length``, ``table_full``
   * - the long runs (``tests/long_runs.txt``), too long for sign-off
     - ``noise``, ``workload`` at threshold 3, and every header run at threshold 0 and at 3

The extra benches count for coverage and mutants but not at a release.
``make bench`` builds the testbench once with Verilator and runs every run
of the five lists once.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Stimulus
     - What it checks
   * - ``workload``
     - 2 ms of traffic: a 255-byte payload, a 251-byte payload and short packets on channels 0 and 2, with the host ready 90% of the time
     - truncation at 2,048 soft bits beside an intact neighbouring slot, combine time (``FIGURE combine_cycles``, ``COMBINE_CYCLES`` at least 256)
   * - ``saturation``
     - two packets at one sample per 7 core cycles, then samples every 6.5 cycles
     - no overflow at the specified rate, the sample interval (``FIGURE sample_cycles``), overflow counted above it, and ``COUNT_CLEAR`` of the sample and overflow counts while every FIFO stays full
   * - ``single``
     - one packet on all four receivers, then seventeen packets each heard by one receiver
     - one descriptor per partition and one record for the first packet, ``TOP_STATUS`` counting eight open groups and saturating at 15 with sixteen, the seventeenth descriptor held in its queue until the table frees an entry
   * - ``back_to_back``
     - two packets 150 us apart on one channel
     - both recovered, two descriptors per partition, ``COUNT_CLEAR`` of the packet count alone
   * - ``outer_channels``
     - packets on channels 0 and 7 at once
     - each recovered on its own channel
   * - ``offsets``
     - eight packets at +150 and -150 kHz, modulation index 0.45 to 0.55
     - the offset estimate, every packet recovered
   * - ``resets``
     - eight packets with planned resets inside them
     - each ADC reset alone inside a packet and a forwarded read, the core reset inside a packet and a forwarded read (SLVERR, everything cleared), the AXI4-Lite reset inside a forwarded read (late response dropped), all resets together at their minimum lengths from a random point, and each reset in every cycle of a forwarded read and write
   * - ``stall``
     - eighteen packets while the host holds ``m_axis_tready`` low, then two more after it lets go
     - the output-buffer-full flag, ``DROP_COUNT`` equal to the records missing, and ``COUNT_CLEAR`` of the drop count alone
   * - ``diversity``
     - receivers at 35, 27, 21 and 17 dB, a weaker different packet on one receiver, copies 3.5 us and 4.5 us apart
     - SNR bytes in the order of the receivers' SNR, the majority outweighing the odd copy, one group inside the window and two outside it
   * - ``axil``
     - no traffic, then one packet in test mode, played once to all receivers, four times with the receivers staggered and ``no_wait`` set, once staggered with the wait on, three times cut by a receive clear, and once more in functional mode with every sample clock on ``clk``
     - reset values, read-back (``AA_THRESHOLD`` 3 after writing 3 and after writing 0xFFFF_FFFF), read-only and unused addresses, partial writes to a partition window (SLVERR, not forwarded), byte strobes, address and data in either order, a write and a read at one edge, a write held behind a read forwarded first, DECERR, B and R back-pressure, and a core reset cutting a forwarded access and one waiting behind it (both SLVERR), then test mode with every clock on ``clk``: staggered copies that open groups of their own with ``no_wait`` and join one group with the wait, one SNR from sample FIFOs that hold each sample at entries 4 apart, four partitions that agree after a receive clear inside the access address, and a timestamp and SNR bytes in functional mode equal to test mode's
   * - ``phase_channels``
     - four packets at 18 dB placed a quarter of a sampling phase apart, four clean packets
     - the choice of sampling phase
   * - ``addresses``
     - a table with a repeated entry and an entry that one sampling phase decides exactly, and three lengths heard by three receivers
     - the lowest address index on a tie, the eye metric ranking an exact match, and a combined header longer than every copy clamped to the longest
   * - ``threshold``
     - four steps in which partition n has threshold 0 to 3 in turn (each partition takes each value once), then all at 3, then all at 0; in each step packets with 0 to 4 address errors on all receivers, and two on one receiver alone with t and t + 1 errors; a clean packet at 12 dB
     - a copy from exactly the partitions whose threshold reaches the packet's errors, on all four receivers and on one; thresholds changed while packets are captured; a window that opens on a 3-error phase and decides on an exact one; read-back of every value in every partition beside its neighbours
   * - ``threshold_resets``
     - threshold 2, then receiver 1's ADC reset inside a packet, the AXI4-Lite reset inside the next, the core reset inside a third; packets with 1 and 0 errors after it, then threshold 1
     - after each reset alone, a read in its first cycle (the kept value after the ADC and AXI4-Lite resets, 0 after the core reset) and a write in the same cycle to another partition; a 1-error packet refused after the core reset and taken once 1 is written
   * - ``threshold_table``
     - a table of address 0, address 0 with 3 bits inverted, 0x08155555 and 0xEF6B2D35, at threshold 3 and then 0; an address-0 packet after 12 air bits that agree with 0xEF6B2D35; copies of one address-0 packet with 0 and 2 errors
     - early opens on a shifted history and a split of one packet's copies over two indices, each record as the model gives it (``crc_ok`` 0 where it fails), and the same packets whole at threshold 0
   * - ``threshold_split``
     - threshold 3; on each address, three and four errors split between the two halves of each block of the comparator's count tree, on all receivers at 30 dB
     - each record as the model gives it (an inverted bit between equal neighbours can be heard as sent on some phase, so a split of four can open as one of three); the generator requires at least three in four splits of four to be refused
   * - ``noise``
     - 1.2 ms of noise on every receiver at threshold 3
     - each false packet that the model opens, and no other
   * - ``single``, ``phase_channels`` and ``workload`` with ``+threshold=3``
     - the base runs' packets at threshold 3, with noise drawn so that the model opens no false packet
     - every check of these runs at threshold 3; SNR bytes equal to the model's, so that the phase chosen at threshold 3 is the model's
   * - ``header_one``
     - one copy of four read short, and read long by bit 0, bit 2 and bit 7, on each receiver in turn
     - a group that waits for the copy read long by bit 0, copies read long by bits 2 and 7 outvoted and released late; 8 late copies counted
   * - ``header_many``
     - two of four wrong; all four wrong in different bits; a lone wrong copy; L = 0 read long by bit 0 and by bit 7; errors in the header's low byte
     - each record as the waiting matcher forms it, the lone copy's with ``crc_ok`` 0
   * - ``header_pairs``
     - for every pair of receivers, two copies that agree, a third that reads bit 4 or bit 7 long, and the fourth receiver missing the packet
     - each pair's agreement closes its group early on its own, and the third copy is released late
   * - ``header_window``
     - four packets, each with one copy read wrong and some copies 3.5 us or 4.5 us later than the others
     - copies 3.5 us apart wait for each other; copies 4.5 us apart form separate groups and are not awaited
   * - ``header_hold``
     - ``HOLD_TIME`` 0xFFF: a packet with three copies read wrong, a clean packet, and a packet with one copy read short
     - a group that waits past the 16-bit wrap of its hold count closes 1.1 us after its last copy, a group that the hold closes, and a short copy that the hold keeps waiting
   * - ``header_resets``
     - an ADC reset of receiver 2 while a group waits; the AXI4-Lite reset while a group waits; receiver 2 held in reset across two packets; ``rst_n`` while a group waits
     - the cancel, then the record of three copies 1.5 us later; after ``rst_n``, ``LATE_COPY_COUNT``, ``TOP_CTRL`` and the counters read as cleared
   * - ``header_no_wait``
     - ``TOP_CTRL`` = 3, four packets each with one copy read wrong
     - records as the hold alone forms them, split where a wrong length moves a copy past the hold
   * - ``header_table``
     - 15 one-copy groups fill the table while a group waits for its last copy
     - the last copy is still taken, and the record leaves 1.5 us after it
   * - ``header_stall``
     - the host stalled while 24 groups fill the output buffer and the table, across two packets 190 us apart on one channel
     - one four-copy record each
   * - ``header_frame``
     - eight channels decide in one frame on every receiver, each packet with one short copy
     - no notice lost
   * - ``header_saturation``
     - eight busy channels on all four receivers, packets 150 us apart, one copy with bit 7 inverted
     - ``DROP_COUNT`` 0, every record within 13.5 us of its last copy
   * - ``header_long_packets``
     - a 2,048-bit packet with one copy short and one truncated; a 124-byte packet with bit 7 read long on one receiver; two weak truncated copies that the group waits for
     - four copies joined with ``truncated`` 0 and ``crc_ok`` 1, the long reading outvoted, and the wait for truncated copies
   * - ``split_length``
     - four packets with L = 20 on all four receivers, each with one copy that reads bit 2 of the length inverted (L = 16), on receiver 0, 1, 2 and 3 in turn
     - each packet as one record with copies 1111 and ``crc_ok`` 1
   * - ``offset_recovery``
     - ten packets on each receiver alone, each behind 12 us of carrier 300 to 380 kHz to one side of the channel centre, the packet 30 to 90 kHz to the other side, sides alternating and the channel changing from packet to packet, L = 2 to 11
     - every one of the 40 packets as one record, in order
   * - ``table_full``
     - ``TOP_CTRL`` = 3 (``no_wait``) and ``HOLD_TIME`` 0x008, with the host holding the stream: nine one-copy packets on receiver 3 fill the output buffer and the combiner, sixteen 2,048-bit packets fill the group table, the last one on receiver 3 waiting for an entry, then packet X on receivers 0 and 3 and eleven one-copy packets on receivers 0 to 2; the host then takes the stream
     - ``TOP_STATUS`` 0x1F0 with the table full, before the host takes the stream each partition's ``PACKET_COUNT`` equal to the descriptors that it posted, ``DROP_COUNT`` 0 and no record out, then X as one record with copies 1001; the records of the last 2,048-bit packet, of X and of the eleven packets may leave in any order

The fault runs check that every expected record arrives exactly once and
that no other arrives, that each watched packet leaves as one record with
the copies of its plan and ``crc_ok`` 1, the counters at the end of the
run, and that ``LATE_COPY_COUNT`` reads 0. A hold of 128 cycles in
``table_full`` is well under the 268 cycles of a 2,048-bit combine, so
X's second copy joins its group only if it is fetched in the turns right
after X opens. With the wait on, X would keep its entry for the copy
under way and leave whole in any case. Each fault run takes 3 to 15 s.

Each header run prints the longest record latency after the last copy:
about 1.5 to 2 us for most groups, 12 to 18 us for a group that closed
early on a majority, and 29 us with ``no_wait``.

The test-mode part of ``axil`` drives every receiver from receiver 0's
samples, each held for the 7 cycles in which the full sample FIFO frees
one entry, so every sample is written exactly once. In the staggered
replays receiver r hears the packet and leaves its ADC reset r x 169
cycles after receiver 0, so its descriptor follows by exactly that much.
``HOLD_TIME`` is 7 and ``no_wait`` is set, so a group closes 113 to about
146 cycles after its first copy opened it (interface manual, Grouping),
and each copy must open a group of its own: each replay gives four
records of one copy, with one SNR between them. The spacing is 113 cycles
modulo a frame (169 = 113 + 2 x 28), so every partition keeps the sample
grid of the first playback. Receivers 1 and 3 leave their reset a further
frame (28 cycles) later, so their FIFOs hold each sample 4 entries away
from receivers 0 and 2 on the same frame grid. A fifth staggered replay,
with the copies 113 cycles apart and the wait on, must give one record of
four copies with equal SNR bytes, since each copy is under way when the
one before it posts. In the cut replays the receivers hear the packet 0,
3, 6 and 9 samples late until every ADC reset falls for 4 cycles 28, 32
or 40 samples into the access address, and the same samples after it, so
their ``RX_STATUS`` must agree. The last playback follows a core reset in
functional mode with every sample clock 1 ns behind ``clk``. Test mode
passes every reset straight through, and functional mode releases the
top's time base and each partition two cycles later through their
synchronizers, so the record's timestamp and SNR bytes must equal those
of the first test-mode playback to the cycle.

These checks were each seen to fail on a copy of the RTL with one fault
planted, or on the RTL before the mend that the run was written for:

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Seen
   * - ``COUNT_CLEAR``, full group table, AXI4-Lite order and cut-off
     - ``COUNT_CLEAR`` clearing every counter; an open-group count that wraps to 0 at sixteen; a write forwarded past a read that waits for its response; OKAY for a read cut off while it waited behind a write
     - each fails its run
   * - ``threshold``, ``threshold_resets``, ``axil``
     - the RTL without the bit-error threshold
     - 70, 32 and 4 errors (read-back, missing and extra copies)
   * - ``header_hold``
     - a hold flag that is not sticky
     - a record 79 us after its deadline
   * - ``header_table``
     - a fetch that stops on a full table
     - records in the wrong order
   * - ``axil``
     - the sample FIFO's entry-0 write enable stuck at 1; the first stage of the core reset synchronizer without its reset; the demodulator's ``filled`` stuck at 1 after a clear in ``u_rx3``
     - SNR bytes 0xD4 and 0xF7 where 0xB2 is right; a functional-mode timestamp one cycle above test mode's (3,684 against 3,683); a packet opened by the mutated partition alone
   * - ``split_length``
     - release 1.0's ECO design
     - every packet as two records (the first as copies 0001 with ``crc_ok`` 0, then 1110)
   * - ``offset_recovery``
     - the RTL at ``8a4124a``, before the demodulator corrects a stale class mean
     - six of the 40 packets missed
   * - ``table_full``
     - the RTL at ``fbc8f2a``, before the first partition left waiting for a table entry is owed the next one
     - X as two records, copies 0001 and 1000

Unit testbenches
----------------

``make unit`` runs the unit testbenches and the comparator's proof on the
RTL in ``rtl/``. It fails when any of them fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make unit-header``
     - the capture's notices and cancels, the matcher's close rules with the top's register block, and the late-copy release through the combiner, in Icarus (``tests/unit/header``); each must end with ``UNIT PASS`` and no ``FAIL`` line (Capture and buffer unit manual and Top unit manual, Verification)
   * - ``make unit-demod``
     - the demodulator and the detector against the model, at 8 channels, in Verilator (``tests/unit/demod``; Access-address detector unit manual, Verification)
   * - ``make unit-resets``
     - three Icarus testbenches (``tests/unit/resets``) that sweep each reset across the clock period: 72 core resets during AXI4-Lite transfers, 20 ADC resets during sample takes and overflow events, and 22 AXI4-Lite resets during writes. The named signals must change only at their own clock's edges, every transfer taken must be answered once, each counter must end at its count or its count plus one, and no register may be left half written.
   * - ``make unit-rx``
     - the capture, buffer and registers against the model with notices and cancels (two seeds in Verilator, one in Icarus), the sample FIFO (Verilator and Icarus), and the partition's ports and resets (Icarus), in ``tests/unit/rx`` (Capture and buffer unit manual, Verification)
   * - ``make unit-fifo-reset``
     - the sample FIFO's write-side reset in Icarus (``tests/unit/rx/fifo_reset_tb.v``): for all 16 combinations of ``test_mode``, ``rst_n``, the ADC reset and the receive clear, the reset input against its table and the reset asserted at once (passed straight through in test mode); in test mode, the write side held in reset by the ADC reset pin alone, with no receive clear, so that no sample is offered until the pin rises; and in test mode, the pin's fall and rise reaching the write side at once at seven offsets within the clock period. It fails with 69 errors when ``~test_mode`` in the write reset is stuck at 1.
   * - ``make unit-top``
     - ``drx_top`` with stand-in partitions that post notices, finished descriptors and cancels, in Verilator: runs ``combine``, ``matcher``, ``stream``, ``wait``, ``nowait`` and ``axil``, and the four-state check in Icarus (``tests/unit/top``; Top unit manual, Verification)
   * - ``make compare-proof``, ``make compare-proof-selftest``
     - a SAT proof in Yosys that ``drx_aa_compare`` equals a plain bit count (``tests/formal/compare_spec.v``) for every history, address and threshold, and its self-test, which requires the proof to fail on a comparator that matches from the count saturated at 3

The channelizer's bench (``tests/unit/channelizer``) and the
demodulator bench at 4 channels are not part of ``make unit``. The vectors
of the latter hold no decision window with a threshold change inside it,
which its own check requires. No unit testbench counts towards the
sign-off figures below.

``make xcheck`` is the four-state check of the whole design in Icarus
(``tb/xcheck``): after reset no control output of ``drx_top`` is unknown,
and ``AA_THRESHOLD`` of partition 0 reads 0 with no unknown bit.

Continuous integration
----------------------

CI runs ``.ci/run`` on every landing. It checks that the tools are
installed and runs four groups of steps side by side, 15 threads in all:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it runs
   * - ``make signoff-rx-function``
     - ``signoff run signoff/drx_rx.toml --only lock,design,bench,coverage,mutants``, 5 threads
   * - ``make signoff-top-function``
     - the same on ``signoff/drx_top.toml``, 5 threads
   * - ``make xcheck``, then ``make unit``
     - the four-state check, then the unit testbenches and the comparator's proof
   * - ``make ci-flow``, then ``make early``
     - the partition's flow through global placement with the CI checks, then ``signoff run --early`` on the placed partition and on the top's synthesized netlist

Each step writes its log and exit status into ``build/ci``. CI prints
every log and fails when any step fails. The long runs are in ``make
bench`` only.

Run time
--------

The sign-off command asks for a design file's runs within 40 s together.
In the function runs on the present RTL (Coverage below) the partition's
twelve runs took 36.8 s and the top's twelve 44.3 s (figure
``rtl_simulation_s``), and the sign-off command noted that over 40 s
gatesim and the mutant check run slowly. ``workload`` takes about a third
of the time, since its 255-byte packet alone is 2.1 ms on the air and must
reach 2,048 soft bits.

Verilator checks the triggers of the whole design in every time step in
which any process wakes, so a run's cost follows its number of time
steps as well as the design's activity. The bench therefore changes its
inputs only at edges that it already takes: ``m_axis_tready``,
``s_axil_bready`` and ``s_axil_rready`` at the falling edge of ``clk``
where the monitors sample, and each receiver's next sample at the
falling edge of its sample clock. A receiver's sample driver ends once
the sample clocks stop, as they do for all of ``axil``.

Coverage
--------

Coverage is measured by ``signoff`` over all runs of the bench, on lines
and on branches (both arms of every ``if`` and ``?:``, every ``case``
item), with every instance of a module counted once. The figures of the
present RTL come from ``signoff run --only
lock,design,bench,coverage,mutants`` on each level's configuration at
``c843153``, whose RTL equals ``rtl/``. The extra benches then did not
yet hold ``split_length``, ``offset_recovery`` and ``table_full``. The
figure by the design file's runs alone, which binds at a release, is
given beside that of all runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``drx_rx``
     - 99.7% (1,086 of 1,089), 99.2% by the design file's runs alone
     - 99.7% (578 of 580), 99.1% by the design file's runs alone
     - present RTL, at ``c843153``
   * - ``drx_top``
     - 99.7% (1,936 of 1,942), 98.4% by the design file's runs alone
     - 99.3% (934 of 941), 97.7% by the design file's runs alone
     - present RTL, at ``c843153``
   * - ``drx_rx``
     - 99.7%
     - 99.6%
     - release 1.0, base design and ECO design
   * - ``drx_top``
     - 99.6%
     - 99.1%
     - release 1.0, base design
   * - ``drx_top``
     - 99.7%
     - 99.2%
     - release 1.0, ECO design

The limit is 90% of lines and of branches at each level. The lines and
branches that the runs on the present RTL did not reach are listed below.
The two in ``drx_snr`` are the only ones in the partition. All but the
first can't be reached from the ports of a design that keeps to the
interface manual.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Place
     - Branch
     - Reason
   * - ``drx_snr``, ``if (variance_zero)``
     - taken
     - Every soft bit of the packet must have the same magnitude. In the reference model a packet at modulation index 0.45 to 0.55 gives an isolated bit a magnitude of 5 or 6 and a bit inside a run 7, even without noise, so no bench stimulus reaches it. The capture unit bench feeds such a packet directly, and the reference model computes the same SNR.
   * - ``drx_snr``, ``default: state <= IDLE``
     - the ``default`` item
     - The state register is reset to ``IDLE`` and is only ever loaded with the six codes that the other items name.
   * - ``drx_combiner``, the clamps of ``length_limit`` and ``words_limit``
     - the clamping arm
     - A descriptor's length is at most 2,048 soft bits (256 words), so the longest copy never exceeds the clamp.
   * - ``drx_combiner``, ``tail_mask``
     - the masking arm
     - Every descriptor length is 8L + 40 or 2,048, and the record length is the header's length or the longest copy's, so it is always a multiple of 8 and the last byte is whole.
   * - ``drx_matcher``, saturation of ``groups_waiting``
     - the saturating arm
     - The combiner takes the oldest closed group within two cycles of its closing or of the previous group's completion, so whenever sixteen groups are closed one of them is being combined and at most fifteen wait.
   * - ``drx_out_buffer``, the stream register reloaded from the skid register while a new SRAM word arrives
     - the inner ``if (dout_valid)``
     - A read is issued only while fewer than two words are between issue and transfer, so the stream register, the skid register and an SRAM output word never hold valid words at once.

Mutants
-------

Each sign-off run draws 30 mutants over all modules and 20 more in control
logic at each level. The limits are 85% and 70% caught. Mutants proved
equivalent or set aside by ``signoff`` are replaced by new draws and are
not counted. The runs are those of the coverage figures above.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run
   * - ``drx_rx``
     - 29 of 30 (96.7%, the same by the design file's runs alone)
     - 18 of 20 (90%, the same by the design file's runs alone)
     - present RTL, at ``c843153``
   * - ``drx_top``
     - 27 of 30 (90%), 86.7% by the design file's runs alone
     - 18 of 20 (90%), 85.0% by the design file's runs alone
     - present RTL, at ``c843153``
   * - ``drx_rx``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - release 1.0, base design and ECO design
   * - ``drx_top``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - release 1.0, base design
   * - ``drx_top``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - release 1.0, ECO design

The survivors of the present RTL are listed below by the number that
``signoff`` gives them. Each is answered by a unit testbench or by a
proof (below), except where the table says otherwise, and ``signoff``
still counts each of them as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Answer
   * - partition 25: bit 0 of the capture's ``lowest_set`` stuck at 1 in the logic of ``desc_data``
     - caught by the capture bench of ``make unit-rx``, which fails in 3 of its 3 runs. The mutant changes the slot field of a cancel whose lowest slot is even and not 0. No top-level run reaches it, since the six cancels of the bench all have lowest slot 0 or 1. This is an open weakness of the top-level bench.
   * - partition 101, control: the FFT's output hold (``pick_valid``) stuck at 1
     - proved equivalent up to the buffer SRAMs' write port, which it reaches only while the port is off (``fft_pick``). It reloads ``chan_index``, ``chan_i`` and ``chan_q`` in cycles without ``chan_valid``, after a receive clear has cut a frame's output.
   * - partition 107, control: ``~test_mode`` stuck at 1 in the sample FIFO's write reset
     - caught by ``make unit-fifo-reset``. In test mode the write side then waits for the receive clear instead of following the ADC reset pin. At the pins this shows only for an ADC reset in test mode shorter than one edge of ``clk``, below the reset's stated minimum.
   * - top 2: the detector's candidate channel compare in ``u_rx3`` (``take_mask`` also at channel 1)
     - proved equivalent (``channelizer_frames`` and ``detect_take``). The mutant takes ``open_mask`` again with channel 1's candidate, one cycle after channel 0's. The capture changes a bit of ``open_mask`` three cycles after a symbol of that channel (a decision, or the packet's last soft bit), and a receive clear empties the candidate stage as well, so the two takes differ only after a symbol in the cycle before channel 0's. The channelizer never gives one there.
   * - top 7: bit 13 of the matcher's closing mask stuck at 0
     - proved equivalent (``matcher_closing``). It would let a copy join group entry 13 in the cycle in which its hold passes, but the closing mask is read only in an update, and the hold is never decided in the cycle before one.
   * - top 8: the SNR square total of capture slot 3 in ``u_rx1`` without its reset
     - proved equivalent (``capture_square``).
   * - top 96, control: the demodulator's ``take_mask`` without ``corr_valid`` in ``u_rx3``
     - proved equivalent (``demod_freeze``).
   * - top 108, control: the start of the dewhitening dropped from ``byte_out``'s update
     - proved equivalent (``combiner_drain`` and ``dewhiten_equiv``).

The proofs run with ``make formal``, which runs
``python3 tests/formal/run.py`` with three jobs (yosys, SBY with smtbmc
on yices or z3, and abc pdr), each on a copy of the RTL with the mutant
written in. A proof counts only when SBY ends in PASS (or yosys proves
the equivalence), and each proof has a self-test beside it that counts
only on a counterexample. A failed induction, an error or a time-out is
undecided, counts for neither, and makes ``make formal`` fail. Every
self-test is a bounded model check or a SAT check. All 18 results (eight
proofs and ten self-tests) came out as expected on the present RTL, in 7
minutes with three jobs. Where a proof compares two copies of a unit
register by register, every flop behind a clock gate is given the gate's
enable, every register of both copies is made a port (``expose -dff``),
and both start from zeros with ``rst_n`` free and ``scan_en`` at 0.

``FORMAL_FAULT=NAME`` runs one proof on a design with a fault planted in
it, and ``FORMAL_PROOFS`` limits the run to the proofs that it names.
The run ::

    FORMAL_FAULT=channelizer_frames make formal FORMAL_PROOFS="channelizer_frames detect_take"

gave a counterexample at step 16 for the channelizer without its take
guard, passed ``detect_take``, reported the first as wrong and failed
(exit status 2). With ``FORMAL_FAULT=capture_square`` the miter of the
stale square total ended undecided, since its induction failed, and
``make formal`` failed as well. ``FORMAL_FAULT=matcher_closing`` runs the
matcher's equivalence on a matcher that also decides the hold in the
cycle before an update, and it was reported wrong.

- ``capture_square``: the capture and its mutant side by side. The miter
  asserts that all outputs and registers are equal, slot 3's square total
  only once it has been written since the last reset, and that until then
  slot 3 is not done and is fresh wherever a channel or the update stage
  points at it. k-induction proves it at depth 3. It fails, as it must,
  when the first soft bit of a packet adds to the slot's old total, and
  when a slot-in-use bit is inverted.
- ``demod_freeze``: one FFT, with its inputs free, feeds the demodulator
  and its mutant. The miter asserts that all outputs and registers but
  the held freeze mask are equal, that the held masks differ only while
  no valid entry of channels 1 to 7 is at the last stage, and that at
  every stage from the FFT's output to that last one a valid entry of
  channel c > 0 has channel c - 1 one stage ahead of it. k-induction
  proves it at depth 2. A mutant that also takes the mask with channel 1
  fails it.
- ``fft_pick``: four lemmas on pairs of units, each proved by k-induction
  at depth 1 (with z3). The FFT and its mutant, with the same inputs, keep
  every register equal, and ``chan_index``, ``chan_i`` and ``chan_q``
  equal while ``chan_valid`` is 1. Two demodulators whose channel samples
  may differ while ``chan_valid`` is 0 keep every register equal, the data
  of each pipeline stage while the stage's valid bit is 1. Two detectors
  and two captures whose symbols may differ while ``sym_valid`` is 0 do
  the same, and the captures' outputs are equal but for the write address
  and data while ``wr_en`` is 0. Everything that passes between these
  units is a register, or a function of registers that the lemmas hold
  equal, so the lemmas chain from cycle to cycle. The registers of the
  demodulator's correction stage, the stale-mean tracking and its counts
  included, count as valid only with ``corr_valid``. The buffer takes
  the write address and data into registers beside each SRAM and drives
  ``A_MEN`` and ``A_WEN`` from the registered write enable, so the SRAMs
  see the differing values only while port A is off, which leaves their
  contents unchanged. That last step rests on the SRAM's port function,
  the rule by which ``signoff`` sets aside mutants that change only a
  RAM's idle pins. An FFT whose channel sample is one unit off while
  valid fails the first lemma.
- ``combiner_drain``: the combiner never sets up a group in a cycle in
  which it keeps a byte of the previous record, since its read pipeline
  has emptied by the time it is in ``TAKEN``. Data registers are cut
  free, and k-induction proves it at depth 16 with helper assertions on
  the words in flight. A combiner whose record ends with its first byte
  fails it.
- ``dewhiten_equiv``: with a start that never comes with a byte, the
  dewhitening unit and its mutant are equivalent (yosys ``equiv_induct``).
  Without that condition a SAT check finds them apart
  (``dewhiten_differ_unguarded``).

The last two together prove the dewhitening mutant equivalent: it
changes ``byte_out`` only in a cycle with both a start and a byte, and the
combiner never drives both, so the two designs run alike until such a
cycle, which never comes.

- ``channelizer_frames``: the channelizer keeps a frame rule at its
  output from any samples, resets and receive clears. Channel c > 0
  comes in the cycle after channel c - 1, channel 0 comes after an idle
  cycle, and no channel sample follows a cycle in reset or receive clear.
  Only the valid bit and the channel index are observed, so yosys drops
  the data paths of the filter bank and the FFT. abc pdr proves it. With
  the channelizer's take guard removed, so that samples can be taken in
  consecutive cycles, it fails at step 15
  (``channelizer_frames_unguarded``).
- ``detect_take``: the demodulator feeds the detector, its mutant and the
  capture, which answers the gold detector, while the channel samples are
  free under the frame rule. The demodulator's symbol data (soft bit,
  hard bit and eye metric) are cut free, so the proof holds for any
  symbols, and the address table, enables and threshold are free as
  well. The miter asserts that all outputs and registers of the two
  detectors are equal. Its helper assertions are that every stage from
  the CORDIC's first to the detector's candidate keeps the frame rule one
  stage apart, that the capture's lookup stage is the candidate stage,
  that behind a candidate of channel 0 there is neither a decision nor a
  capture update, and so that channel 1's candidate meets the
  ``open_mask`` that channel 0's took. k-induction proves it at depth 2
  with z3 in about 20 s (yices ran for 40 minutes without an answer).
  Without the idle cycle before channel 0 it fails at step 35
  (``detect_take_back_to_back``): a decision on channel 3 in the cycle
  before a channel 0 opens its packet in the cycle of channel 1, and the
  mutant's held mask takes it. Under the whole frame rule a candidate of
  channel 1 meets an open packet on channel 1 at step 37
  (``detect_take_reach``), so the assumptions leave that case reachable.

The last two together prove the detector mutant equivalent in every
partition, which wires these units to one another and to the
channelizer as the proofs do.

- ``matcher_closing``: the matcher and its mutant are equivalent (yosys
  ``equiv_simple`` and ``equiv_induct``, two cycles back). The closing
  mask is read only through ``live``, and ``live`` only in an update,
  where ``closing`` is always 0 since the hold is never decided in the
  cycle before one. The selections that read ``live`` are left unmatched,
  since they differ outside an update. The self-test
  (``matcher_closing_before_update``) decides the hold in the cycle
  before an update as well and sticks bit 0 of the mask instead, since a
  short run reaches entry 0 where entry 13 needs thirteen groups opened
  first. A bounded check of the two matchers from reset, every register
  asserted equal, then finds them apart within 24 steps.

Scan shift
----------

``scripts/scan_shift`` traces each chain back from its ``scan_out`` in a
level's database, through scan flops and any buffers or inverters, and
then shifts a random pattern, 256 bits longer than the longest chain,
into every ``scan_in`` at once with ``test_mode`` and ``scan_en`` at 1 and
every reset held inactive. Each ``scan_out`` must give the pattern back
after exactly its traced length, in Verilator from two random starts and
in Icarus from all unknowns. The top is simulated with the partition's own
netlist in all four instances, so all 20 chains are checked.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Chains
     - Result
   * - ``drx_rx``
     - release 1.0, base design
     - 4 of 1,730 flops
     - all passed, four-state shift included
   * - ``drx_top``
     - release 1.0, base design, with its partition
     - 20, 16 of them in the partitions
     - all passed
   * - ``drx_rx``
     - release 1.0, ECO design
     - 4, with 6,932 flops
     - all passed, four-state shift included

The self-test (``make scan-shift-selftest``) breaks the partition in three
ways (a scan enable tied low, an inverter in a chain, a scan input taken
from a gate) and requires each to fail.

Frozen macros
-------------

``scripts/check_frozen.tcl`` (``make check-frozen-rx``) reads two
databases of one level and compares every macro's instance name, master,
location and orientation. It prints one line for each difference and
fails on any, and it also fails when either database can't be read or
holds no macro. Pins, pin order and the die and core areas are compared
by the sign-off command's frozen check, so the script leaves them out.
It held the ECO layouts of releases 1.0 and 1.1 to the databases that
they changed (Latten-DRX access-address bit-error ECO and Latten-DRX
header-error ECO manuals). The present design is laid out by a new run,
so ``make signoff`` does not run it.

The self-test (``make check-frozen-selftest``) copies a database with its
first SRAM (``u_buffer.bank[0].u_sram/u_sram``) moved one placement site
(0.48 um) east, and requires the failure line that names it. It also
requires a failure when the second database is missing, and a pass when
the database of ``drx_rx_route_04`` (rebuilt) is compared with itself
(4 macros).

Not run
-------

On the present RTL the function sign-off of both levels ran at
``c843153`` (every run of the design files and extra benches of that
commit passed, with the coverage and mutant figures above), and
``split_length``, ``offset_recovery`` and ``table_full`` passed in the
top-level bench. ``make formal`` gave 18 of 18 expected results and
``make unit-fifo-reset`` passed. ``make bench`` has not been run at the
present commit, so its long runs have no result there. The coverage and
mutant figures do not include the three fault runs.

Three reset hazards show only with real delays, so no testbench checks
them:

- A top-register read that the slave takes as ``rst_n`` falls can return
  a torn value, each bit old or at its reset value, and the flops of
  ``s_axil_rdata`` can go metastable. ``s_axil_rvalid`` is clean.
- The forwarding unit's response levels can go metastable when ``rst_n``
  falls within their setup window. They have a full ``core_clk`` period
  to settle before the slave samples them.
- An ADC reset shorter than about 3 core cycles, far under its minimum,
  can clear the sample FIFO's read pointer without resetting its write
  side. The FIFO then gives at most 15 stale samples before it recovers.

The present design has no layout sign-off yet, so gatesim, scan shift
and flat timing have not run on it. In release 1.0's sign-off runs the
bench passed on both levels' synthesized and final netlists (gatesim).
Every run starts with the reset pins high and ``test_mode`` set, drops the
reset pins at 1 ns and clears ``test_mode`` at 2 ns, before the first
clock edge, so that every synchronized reset falls once from any random
start.

``FORMAL_FAULT`` has planted faults for three proofs only
(``channelizer_frames``, ``capture_square`` and ``matcher_closing``).
