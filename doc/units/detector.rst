Access-address detector
=======================

The detector (``drx_aa_detect``) keeps a 32-bit history of hard decisions
for every channel and sampling phase, compares each history as it is
updated with the four configured access addresses, and opens at most one
packet per channel after a window of four frames in which every phase has
been seen once. The comparator is its own module (``drx_aa_compare``),
which accepts up to ``AA_THRESHOLD`` bit errors. The reference model
(``model/detector.py``, class ``Detector``) repeats the decisions bit for
bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``rx_clear``, ``scan_en``
     - in
     - 1 each
     - clock, reset, receive clear, test enable of the clock gates
   * - ``sym_valid``, ``sym_channel``, ``sym_phase``, ``sym_hard``, ``sym_metric``
     - in
     - 1, 3, 2, 1, 8
     - symbols from the demodulator (the soft bit is not needed here)
   * - ``rx_enable``, ``channel_mask``, ``aa_enable``, ``aa_table``
     - in
     - 1, 8, 4, 128
     - configuration, static while traffic runs; address k in bits 32k+31:32k
   * - ``threshold``
     - in
     - 2
     - ``AA_THRESHOLD`` from the register file, taken with each frame's channel 0 symbol
   * - ``open_mask``
     - in
     - 8
     - channels with a packet open in the capture
   * - ``time_count``
     - in
     - 20
     - the partition's registered time base
   * - ``freeze_mask``
     - out
     - 8
     - ``pending | open_mask``, to the demodulator
   * - ``match_valid``
     - out
     - 1
     - one-cycle pulse per decision
   * - ``match_channel``, ``match_phase``, ``match_aa_index``, ``match_timestamp``
     - out
     - 3, 2, 2, 20
     - the decision; held until the next one

History
-------

Each symbol shifts its hard bit into bit 31 of the history of its channel
and phase, so that after an address has been received, bit 0 first, the
history equals the address. Histories are always updated, also on a
channel with an open packet. They are kept in four rings, one per phase,
of ``CHANNELS`` entries each. The ring of the symbol's phase turns by one
entry per symbol through its own clock gate, so the entry at its tail is
always the history of the symbol's channel and no read multiplexer over
channels is needed. This relies on every frame holding exactly
``CHANNELS`` symbols in channel order. For the first four frames after a
clear or reset the tail is read as 0, so every history starts from zero
without a clear of the 1,024 history flops.

Comparator
----------

``drx_aa_compare`` has inputs ``history[31:0]``, ``address[31:0]`` and
``threshold[1:0]`` and outputs ``match`` and ``errors[1:0]``. It counts the
bits in which history and address differ as thermometer codes that
saturate at 4 (bit k set for a count above k), merged in a balanced tree
of five levels, each one AND-OR deep. ``match`` is the inverse of the
final code's bit selected by the threshold, so a history 4 or more bits
away never matches, and ``errors`` is the count saturated at 3, two gates
from the code. Four instances, one per address, see the history just
updated, and a match counts only when the address's ``aa_enable`` bit is
1. The comparators stay in the cycle of the symbol, with no pipeline
stage.

The detector holds the threshold in two flops, loaded with each frame's
channel 0 symbol, which itself is compared under the new value. Every
symbol of a frame is therefore compared under one value, and a write
applies from the first frame whose channel 0 symbol arrives after the
write's response, as in the reference model, which works by frame.

The path through the comparator into the candidate register sets the
unit's timing. A trial synthesis of the detector alone (Yosys with ABC's
default script to the slow 1.08 V, 125 C library, OpenSTA at 8.51 ns with
250 ps uncertainty, ideal clocks, no wires, inputs 0.5 ns after the clock)
gave an arrival of 3.26 ns at ``cand_hits`` (4.79 ns of slack) and of
3.05 ns at ``cand_errors``, with 78,108 um2 of cells. ABC restructures the
tree around the history multiplexer, so it is no slower than an equality
alone (3.33 ns). These are estimates without wires. Should the path miss
on final wires, a register stage after the comparators is allowed: it
moves ``match_valid`` one cycle later, still 18 cycles before the next
frame at the full rate against the 16 required, and adds 1 to
``TIMESTAMP_OFFSET``, and the reference model does not change.

Decision window
---------------

A channel is armed when ``rx_enable`` is 1, its ``channel_mask`` bit is
1, it is not pending and its ``open_mask`` bit is 0. The detector takes
``open_mask`` once per frame, with channel 0's symbol, and holds it for
the rest of the frame.

Among the enabled addresses that match on one symbol, the candidate is
the one with the fewest errors, then the lowest index. The first
candidate on an armed channel makes the channel pending and becomes its
best candidate. On the next three symbols of that channel (the next three
frames), a candidate replaces the best one when it has fewer errors, or
the same errors and a larger eye metric, or the same errors and metric and
a lower phase. The four frames of the window hold four different phases,
so the address index decides only within one symbol. Right after the
channel's symbol in the third frame after the first match, the detector
pulses ``match_valid`` with the best candidate and the channel leaves the
pending state. A pending channel completes its window whatever the
configuration and ``open_mask`` do meanwhile. Matches on a channel that is
neither armed nor pending are ignored.

The window state of each channel (frame count, best candidate's errors,
metric, phase, address index and timestamp, 36 bits) is a ring of
``CHANNELS`` entries that turns once per symbol, like the histories. The
pending bits are one register.

``freeze_mask`` is the OR of the pending bits and ``open_mask``. The
capture answers ``match_valid`` within 4 cycles, so the bit of a decided
channel stays set from the pending state into the open packet, and the
demodulator, which takes ``freeze_mask`` with channel 0 of each frame,
holds the channel's offset estimate through both.

A threshold written while a window is open leaves the candidates of its
earlier frames, found under the old value, and compares its later frames
under the new one. The window decides among all of them by the usual
ranking, so a lowered threshold can still open a packet on a candidate
that the new value would refuse. Above threshold 0 a window can open a
frame or two earlier than at 0, on a phase that decides the address with
errors. It still covers all four phases, and a phase with few errors lies
at most half a symbol ahead of the best one, so the exact phase falls
inside the window (design review, case E6). The offset estimate freezes
at the earlier frame, so the soft bits and the SNR of a packet can differ
slightly from those at threshold 0.

Timing to the capture
---------------------

``match_valid`` rises 2 cycles after ``sym_valid`` of the deciding
symbol, so it leaves the frame's remaining symbols behind by at most 9
cycles. It comes at least 16 cycles before the next frame's first symbol
when the channelizer leaves at least 18 cycles between a frame's last
sample and the next frame's first. The channelizer sends a frame's
samples in consecutive cycles, one frame per 28 cycles at the fastest,
which leaves 21. The same gap, with at least 4 cycles, also makes every
decision of a frame reach the pending bits before the demodulator takes
``freeze_mask`` for the next frame.

Timestamp
---------

``match_timestamp`` is ``time_count`` in the cycle after the candidate's
symbol, less ``TIMESTAMP_OFFSET``, taken for the candidate that wins. The
candidate's symbol ends on the last channel sample of address bit 31,
which is 127 channel samples (32 symbols less one sample) after the first
sample of bit 0. The constant adds up the following delays at 16 MS/s,
7.344 cycles per ADC sample.

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - 32 symbols of the address, 32 x 117.5
     - 3,760
   * - less one channel sample (4 ADC samples)
     - -29
   * - sample FIFO, ADC pins to the channelizer's take (3 to 5)
     - 4
   * - channelizer, 34.5 ADC samples of group delay and frame completion, then 14 cycles to ``chan_valid``
     - 267
   * - demodulator (15) and the candidate register (1)
     - 16
   * - ``TIMESTAMP_OFFSET``
     - 4,018

The remaining error comes from the phase that wins (within one eighth of
a symbol, 15 cycles), the channel's place in the frame (0 to 7 cycles),
and the FIFO's spread (2 cycles), about 25 cycles against the limit of
118. The channelizer term rests on its own latency figure and is the one
to adjust once the top-level testbench measures the error.

Clear and reset
---------------

``rx_clear`` clears the pending bits, the held open mask, the frame count
and ``match_valid``, and leaves the held threshold. The rings are not
cleared, since the first four frames read the history tails as 0 and the
window state of a channel that is not pending is never read. Every flop takes ``rst_n``.

Verification
------------

The unit testbench (``tests/unit/demod``) connects the demodulator and
the detector as in the partition and drives them from a stimulus that
``make_vectors.py`` writes, with the model's symbols, matches and freeze
masks as the expected results. ``run.sh`` builds and runs it with
Verilator, or with Icarus when ``SIMULATOR=icarus`` is set, and ``make
unit-demod`` runs it at 8 and at 4 channels. The testbench compares every
symbol, the candidate register of every symbol (hits and errors of all
four addresses, through the hierarchy), the ``freeze_mask`` seen with
every channel 0 symbol, every match with its decision frame and errors,
and the timestamps of matches whose address arrived at the 16 MS/s frame
rate.

The stimulus has 3,800 frames on 8 channels: packets at offsets up to
150 kHz, modulation index 0.45 to 0.55, amplitudes from 400 to 30,000, a
channel outside ``channel_mask``, a disabled address, two equal addresses
(index 1 and 3), a packet arriving while its channel is open, a channel
that the capture stand-in leaves closed (no free slot), a clear between
frames while packets are open, and a clear that cuts a frame after 5 of
its samples, when 4 of its symbols have left and one is in flight. The
symbols that leave before such a clear are compared, and the frames after
it show that the rings come back into step. Between packets the channels
carry zeros, full-scale random samples or low noise. Frames come at
16 MS/s (29.375 cycles on average), at the full rate of 28 cycles, with
samples two cycles apart, and with long idles.

The threshold steps through 0, 3, 1, 2, 3 and 0 by frame, and changes in
the middle of a frame's symbols, between channels 3 and 4. Eight packets
carry 1 to 4 inverted address bits (bit 0 kept, so that the preamble stays
that of the configured address). Packets with 1 to 3 errors are taken at
thresholds 1 to 3, a 4-error packet at threshold 3, a 1-error packet at
threshold 0 and a 2-error packet at threshold 1 are refused, and a window
whose threshold falls from 2 to 0 after it opens still decides with 2
errors.

.. list-table::
   :header-rows: 1

   * - Run
     - Symbols
     - Decisions
     - Result
   * - CHANNELS = 8, seed 7, Verilator, at ``c08b6bb``
     - 30,400 (30,395 candidate registers)
     - 15, with 0 to 3 errors
     - pass
   * - a fault planted in the RTL: the detector compares under the register's value in every cycle rather than the value held for the frame
     - 30,400
     - \-
     - fails with 11 mismatches from frame 1,984 (candidates, freeze mask, decisions), as it must
   * - a fault planted in the RTL: the comparator matches from the count saturated at 3
     - 30,400
     - \-
     - fails with 17,716 mismatches from symbol 4,800 on, as it must

The comparator is also proved equal to a plain bit count for every
history, address and threshold by SAT in Yosys (``make compare-proof``,
against ``tests/formal/compare_spec.v``), and ``make
compare-proof-selftest`` requires the proof to fail on a comparator that
matches from the count saturated at 3.

The testbench does not cover scan, the clock gates' test enable or
gate-level netlists.

Size
----

Yosys (``synth -flatten``, ``abc -D 8510`` to the slow-corner library)
gives the figures below, before scan replacement and buffering.

.. list-table::
   :header-rows: 1

   * - Module
     - CHANNELS
     - Cells
     - Flops
     - Clock gates
   * - ``drx_demod``
     - 8
     - 2,981
     - 1,231
     - 18
   * - ``drx_aa_detect``
     - 8
     - 2,030
     - 1,345
     - 5
   * - ``drx_demod``
     - 4
     - 2,574
     - 839
     - 10
   * - ``drx_aa_detect``
     - 4
     - 1,393
     - 705
     - 5

The detector's figures are those of its RTL before the threshold. A trial
synthesis with the threshold at 8 channels gave 2,697 cells, and the
threshold adds 10 flops (8 ``cand_errors`` and the 2 held threshold bits).

The same netlists timed without wires at 8.51 ns, with 250 ps uncertainty
and a 5% late derate, have a worst setup slack of 1.68 ns in the
demodulator, on the unbuffered channel index that selects the class means,
and 3.10 ns in the detector. These figures are estimates only.
