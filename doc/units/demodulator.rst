Demodulator
===========

The demodulator (``drx_demod``) turns each channel sample into the phase
of the sample, the phase change over one symbol, and a 4-bit soft bit
from which a per-channel frequency offset has been removed. A pipelined
vectoring CORDIC (``drx_cordic``) gives the phase, and the magnitude is
not used. Every value is an integer, and the reference model
(``model/demod.py``, class ``Demodulator``) repeats the arithmetic bit for
bit.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``drx_demod``
     - frame count, phase delay line, offset estimator, soft bit, eye metric
   * - ``drx_cordic``
     - normalization, quarter-turn pre-rotation, 9 vectoring steps

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous reset
   * - ``rx_clear``
     - in
     - 1
     - receive clear; one cycle is enough
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``chan_valid``, ``chan_index``, ``chan_i``, ``chan_q``
     - in
     - 1, 3, 16, 16
     - channel sample from the channelizer, two's complement
   * - ``freeze_mask``
     - in
     - 8
     - from the detector; a 1 holds that channel's offset estimate
   * - ``sym_valid``, ``sym_channel``, ``sym_phase``
     - out
     - 1, 3, 2
     - one symbol per channel per frame, channels in order; phase is the frame number mod 4
   * - ``sym_soft``, ``sym_hard``
     - out
     - 4, 1
     - soft bit from -7 to +7, and 1 when the soft bit is above 0
   * - ``sym_metric``
     - out
     - 8
     - eye metric of this channel and phase after this symbol

Phase units
-----------

Angles inside the CORDIC are in units of 2^-12 turn, and the phase that
leaves it is truncated to 10 bits (2^-10 turn, 0.35 degrees). The phase
change over one symbol, S, is the phase minus the same channel's phase
four frames earlier, in 10 bits. This is the sum of the four phase steps
of the symbol, kept modulo one turn, so S wraps only above 512 kHz of
mean frequency, which only noise reaches. One unit of S is 2^-10 turn per
microsecond (976.6 Hz), a frequency deviation of 250 kHz gives S = 256,
and 150 kHz of carrier offset gives S = 154.

CORDIC
------

The input is normalized first, because its amplitude is not known. The
common left shift is the number of leading bits that both ``chan_i`` and
``chan_q`` can lose without a change of sign (0 to 15), and the top 9 bits
of each shifted value are kept. A vector in the left half plane is then
turned by a quarter turn into the right half plane, with bit inversion in
place of negation (one unit low), and the angle starts at 0, +1/4 or
-1/4 turn.

Each of the 9 steps k = 0 to 8 turns the vector towards the x axis by
atan(2^-k), clockwise when y is 0 or above, and adds or subtracts the step
angle. The values below are the step angles in units of 2^-12 turn. The
vector enters step 0 with one guard bit (x up to 510, y from -512 to 510).

.. list-table::
   :header-rows: 1

   * - Step k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - atan(2^-k)
     - 512
     - 302
     - 160
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
   * - y bits entering
     - 11
     - 11
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5

x is unsigned 11 bits. It grows by the CORDIC gain to at most 1,192 and
would change by less than 1% after step 3, so it is held from step 4 on.
y shrinks as the vector converges. Entering step k (k of 3 or more) its
magnitude is below 1,192 x 2^(1-k) plus a few units of truncation, which
sets its width in the table with at least one bit to spare. Step 8 uses only the
sign of y. Every width wraps in the model exactly as in the RTL.

Over 100,000 random vectors with magnitudes from 8 to 32,767, the phase
differs from the exact angle by 0.68 LSB rms and 2.8 LSB at most. A
symbol is 4 phases apart, so this error is under 1/8 of a soft-bit step.

Offset estimator
----------------

Each channel keeps two running means of S with 3 fraction bits (13 bits
each, M1 and M0). The estimate is their midpoint, floor((M1 + M0) / 16),
and the corrected value is C = S - estimate (11 bits). A symbol updates
the mean of its own decision, M1 when C > 0 and M0 otherwise, by

   M = M + S - floor(M / 8)

which is a running mean over about 8 symbols of that class. Because each
class has its own mean, an address or payload with many more ones than
zeros moves M1 more often, but not the midpoint. The update is skipped in
three cases:

- while the channel's ``freeze_mask`` bit is 1, so that the estimate is
  held through the decision window and the packet;
- when abs(C) is below 96 (a dead zone of three soft steps), because
  symbols sampled across a bit transition lie near the estimate and
  would pull both means towards it unevenly;
- in the first four frames after a clear, when S is not yet defined.

When abs(C) is above 384, which a packet within 150 kHz and modulation
index 0.55 can only produce before the estimate has settled, both means
are set to 0. Noise leaves the two means
far apart, and without this reset a new packet whose offset puts its
whole preamble on one side of the old estimate would only update one
mean, and the estimate would not reach it before the address. A mean of
13 bits cannot overflow, since the update is bounded by 8 times the
largest S.

Soft bit and eye metric
-----------------------

The soft bit is ceil(C / 32) for C of 0 or above and floor(C / 32) below
0, limited to -7 and +7. It is therefore symmetric about 0, one step is
31.25 kHz, and the soft bit is 0 only when C is 0. ``sym_hard`` is 1 when
C is above 0.

The eye metric is a running mean of abs(soft) with 5 fraction bits, one
per channel and phase:

   E = E - floor(E / 8) + 4 abs(soft)

E stays at or below 224 and fits 8 bits. ``sym_metric`` is the value after
the update.

Pipeline and latency
--------------------

Every stage takes one cycle, and the stage registers carry a valid bit
and the channel index. ``sym_valid`` rises 15 cycles after ``chan_valid``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - common shift from ``chan_i`` and ``chan_q``
   * - 2
     - shift, top 9 bits, quarter-turn pre-rotation
   * - 3 to 11
     - CORDIC steps 0 to 8
   * - 12
     - S from the delay line; M1 and M0 of the channel read, estimate formed
   * - 13
     - C = S - estimate
   * - 14
     - soft bit, decision, mean update written; ``freeze_mask`` taken with channel 0
   * - 15
     - eye metric; symbol registered out

The means that cycle 12 reads for a channel were written in cycle 14 of
that channel's previous sample, at least 26 cycles earlier, since frames
are at least 28 cycles apart. No bypass is needed.

Storage
-------

The phases of the last four frames are a delay line of 4 x ``CHANNELS``
entries of 10 bits that shifts once per channel sample through one clock
gate, so the entry that leaves it is the same channel four frames back.
The eye metrics are a ring of 4 x ``CHANNELS`` entries of 8 bits that
shifts once per symbol, which returns each channel and phase to its head
every four frames. Both rely on every frame holding exactly ``CHANNELS``
samples in index order. M1 and M0 are one register pair per channel, each
register behind its own clock gate, written from one shared bus.

``rx_clear`` clears the pipeline's valid bits, the frame count and M1 and
M0 (through their gates). The delay line and the ring are not cleared.
For the first four frames after a clear S is forced to 0 and the eye
metric starts from 0, by which time every entry has been rewritten. This
saves the clear logic of 576 flops. Every flop takes ``rst_n``.

Verification
------------

``tests/unit/demod/check_model.py`` runs the model on packets from the
float GFSK modulator in the same folder (BT 0.5, 4 MS/s, 16-byte payload)
that follow 100 to 200 samples of noise and 2 symbols of carrier. It
covers the advertising address and four addresses with one bit in eight
of one value (0xEFEFEFEF, 0xEF7BDEF7, 0x10840421, 0x10101010),
modulation index 0.45, 0.5 and 0.55, offsets of -150, 0 and +150 kHz,
4 seeds, and no noise or noise at 23 dB SNR, and requires every payload
hard decision at the chosen phase to be correct.

.. list-table::
   :header-rows: 1

   * - Run
     - Packets
     - Result
   * - offset estimator as above
     - 360
     - pass, no bit error
   * - estimate held at 0 (``--no-estimator``)
     - 360
     - 203 packets missed or with bit errors

The RTL is checked against the model together with the detector, as
described in the detector's section.
