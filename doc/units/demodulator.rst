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
and the corrected value is C = S - estimate (11 bits). A symbol normally
updates the mean of its own decision, M1 when C > 0 and M0 otherwise, by

   M = M + S - floor(M / 8)

which is a running mean over about 8 symbols of that class. Because each
class has its own mean, an address or payload with many more ones than
zeros moves M1 more often, but not the midpoint. A symbol with abs(C)
below 96 (a dead zone of three soft steps) updates neither mean, because
symbols sampled across a bit transition lie near the estimate and would
pull both means towards it unevenly.

When abs(C) is above 384, which a packet within 150 kHz and modulation
index 0.55 can only produce before the estimate has settled, both means
are set to 0. A mean of 13 bits cannot overflow, since the update is
bounded by 8 times the largest S.

No update is made while the channel's ``freeze_mask`` bit is 1, so that
the estimate is held through the decision window and the packet, or in
the first four frames after a clear, when S is not yet defined.

Stale means
~~~~~~~~~~~

A mean that no symbol updates keeps the value that noise or an earlier
signal left. An unmodulated carrier, for example, moves only the mean on
its own side. If that mean lies 100 to 380 units beyond a new packet's
symbols of the same class, it pulls the estimate towards them, so they
fall in the dead zone or on the wrong side of the estimate, and none of
the packet's symbols reaches the 384 that clears both means. By the rules
above those symbols would never correct the stale mean, and isolated bits
of the access address would be decided wrongly.

Each channel therefore also keeps the class of its last clear symbol (the
recent class, the other being the stale class), a 2-bit count of unclear
symbols decided as the recent class and a 3-bit count of unclear symbols
decided as the stale class. With H = floor((M1 - M0) / 16), half the
distance between the means, a symbol is clear when abs(C) is at least 96
and, for H above 0, at least the bound below. Any other symbol is unclear.

.. list-table::
   :header-rows: 1

   * - Decision
     - Bound
     - Unclear symbol counted
     - Its update, from the count before it
   * - recent class
     - floor(H / 2) + floor(H / 8)
     - while H is 160 or more, up to 3
     - the stale mean once the count is 3, otherwise as normal
   * - stale class
     - floor(H / 2)
     - always, up to 6
     - the stale mean once the count is 6, otherwise as normal

A clear symbol of the stale class makes its class the recent class and
sets both counts to 0. A clear symbol of the recent class changes
nothing, and an abs(C) above 384 sets both counts to 0 and leaves the
recent class. The stale mean is updated by the same rule as any mean,
with the symbol's own S, also inside the dead zone. Only one mean is
updated per symbol.

While a packet's estimate is settled, both classes give clear symbols
within a few bits, and an isolated bit whose symbols are all unclear adds
at most four to a count before the next clear symbol of its class. When
one mean is stale, every bit of its class adds up to four
unclear symbols: on the stale side of the estimate in the dead zone, or,
when the stale mean lies beyond every symbol, decided as the recent class
close to the estimate, which the recent count takes only while the means
are at least 320 units apart. The stale mean then moves to the packet's
level within the preamble.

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
     - C and abs(C); H and the two bounds; class state of the channel read
   * - 14
     - soft bit, decision, clear or unclear, class state and mean update written; ``freeze_mask`` taken with channel 0
   * - 15
     - eye metric; symbol registered out

The means that cycle 12 reads for a channel were written in cycle 14 of
that channel's previous sample, at least 26 cycles earlier, since frames
are at least 28 cycles apart, and the class state read in cycle 13 at
least 27 cycles earlier. No bypass is needed. Cycle 14 forms the updated
value of both means before the class to update is known, so that the
bound comparison only selects between them.

Storage
-------

The phases of the last four frames are a delay line of 4 x ``CHANNELS``
entries of 10 bits that shifts once per channel sample through one clock
gate, so the entry that leaves it is the same channel four frames back.
The eye metrics are a ring of 4 x ``CHANNELS`` entries of 8 bits that
shifts once per symbol, which returns each channel and phase to its head
every four frames. Both rely on every frame holding exactly ``CHANNELS``
samples in index order. M1 and M0 are one register pair per channel, each
register behind its own clock gate, written from one shared bus. The
class state (recent class and both counts, 6 bits) is one register per
channel behind its own clock gate, written with every symbol that may
update the means.

``rx_clear`` clears the pipeline's valid bits, the frame count, M1, M0
and the class state (through their gates). The delay line and the ring are not cleared.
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
4 seeds, and no noise or noise at 23 dB SNR. A second set puts 12 us of
carrier at the packet's amplitude before the advertising address: the
carrier 340 kHz below and the packet 60 kHz above the channel centre, the
mirror of that, -300 and +90, +380 and -30, -206 and +138, and +450 kHz
and 0, at the same indices, seeds and noise. With ``--grid`` the means
are set, where the packet's carrier begins, to every pair from -500 to
+500 units in steps of 100, before packets at -150, -60, +60 and
+150 kHz. Every payload hard decision at the chosen phase must be correct.

.. list-table::
   :header-rows: 1

   * - Run
     - Packets
     - Result
   * - offset estimator as above
     - 504
     - pass, no bit error
   * - estimate held at 0 (``--no-estimator``)
     - 504
     - 217 packets missed or with bit errors
   * - means set on the grid (``--grid``)
     - 1,452
     - pass, no bit error
   * - means set on the grid, estimate held at 0
     - 1,452
     - 484 packets missed or with bit errors

The RTL is checked against the model together with the detector, as
described in the detector's section. Six of the unit testbench's packets
follow 12 us of carrier on their channel, 258 to 337 kHz from the channel
centre on the far side of the packet's own offset (50 to 135 kHz), and
the stimulus generator stops unless the model detects each of them at its
own address.
