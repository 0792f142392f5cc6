Channelizer
===========

The channelizer (``drx_channelizer``) takes one sample from the sample
FIFO in a 7-cycle slot and gives one complex sample per channel every
``CHANNELS`` / 2 samples. The input is first rotated by -1 MHz, which
turns the odd-stacked bank into an even-stacked one. A 2x-oversampled
polyphase filter bank then forms the ``CHANNELS`` branch sums, and a
radix-2 FFT turns them into channels. Every value is an integer, and the
reference model (``model/channelizer.py``, class ``Channelizer``) repeats
the arithmetic bit for bit.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``drx_channelizer``
     - slot schedule, sample index, take guard
   * - ``drx_pfb``
     - delay line behind one clock gate, operand selection, rotation hold
   * - ``drx_pfb_mac``
     - one complex-by-real multiply-accumulate unit (two 11 x 12 multipliers)
   * - ``drx_pfb_coeff``, ``drx_pfb_rotation``
     - prototype taps in read order, and the rotation table
   * - ``drx_fft``
     - eight complex FFT registers, the 1/sqrt(2) twiddle, the last stage and the output registers
   * - ``drx_fft_butterfly``
     - the time-shared butterfly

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
     - receive clear, one cycle or more
   * - ``scan_en``
     - in
     - 1
     - test enable of the delay line's clock gate
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - 1, 10, 10
     - FIFO head, first-word fall-through, two's complement
   * - ``sample_take``
     - out
     - 1
     - pops the head, combinational from ``sample_valid``
   * - ``chan_valid``, ``chan_index``
     - out
     - 1, 3
     - one channel sample, channels 0 upwards, one a cycle
   * - ``chan_i``, ``chan_q``
     - out
     - 16, 16
     - channel sample, two's complement, held between outputs

Channel plan
------------

With N = ``CHANNELS`` channels, a sample rate of 2N MHz and decimation
D = N / 2, channel m is centred at (2m + 1 - N) MHz. Its output for frame
k is the channel mixed to 0 Hz, filtered by the prototype h and taken at
sample kD:

   y_m[k] = sum_n h[n] x[kD - n] exp(-j w_m (kD - n)),  w_m = pi (2m + 1 - N) / N

Sample s (counted from 0 after ``rx_clear``) is rotated by
exp(-j pi s / N), a shift of -1 MHz, which moves channel m onto bin
b = (m + N/2) mod N of an even-stacked bank. With the N branch sums
v_r = sum_p h[pN + r] x'[kD - pN - r], the output is

   y_m[k] = (-1)^(bk) sum_r v_r exp(+j 2 pi b r / N)

The factor (-1)^(bk) is the frame rotation of the 2x oversampling. Since
b and m have the same parity, it negates the odd bins on odd frames. The
first butterfly does this by subtracting in the other order, so no
multiplier is needed. Because the rotation is referred to the absolute
sample index, a tone f MHz above a channel centre gives a phase step of
2 pi f D / 2N per frame in that channel and in no other.

Running the model file checks this against the definition above in
floating point. For N = 8 and 800 random full-scale samples, the integer
output differs from the definition by at most 1.4 LSB when the definition
is fed the rounded rotated samples, and by at most 9.1 LSB when it is fed
the raw samples, the difference being the rounding of the rotation. A
full-scale tone 100 kHz above each channel centre gives a magnitude of
15,878, a phase step within 2.4e-4 rad of the expected 0.157 rad, and at
most 12.4 LSB in any other channel.

Prototype filter
----------------

The prototype has 8 taps per branch (64 for N = 8, 32 for N = 4). It is a
linear-phase weighted least-squares design, with unit gain up to 0.7 MHz,
zero from 1.5 MHz to half the sample rate, weight 20 in the stopband and
none between. ``least_squares_lowpass`` in the model computes it with
numpy, and ``Format`` quantizes it. The scale is the largest for which
no tap exceeds 2047 (12 bits) and the worst-case output still fits 16
bits with 8 LSB to spare. ``coefficient_cases`` lists the taps in the
order in which the three units read them, and these lists are the case items
of ``drx_pfb_coeff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 8
     - N = 4
   * - taps, largest tap
     - 64, 2047
     - 32, 2005
   * - tap sum (DC gain)
     - 15,898
     - 7,962
   * - response at 0.5 / 0.75 / 1.25 MHz
     - +0.01 / -0.38 / -18.5 dB
     - +0.01 / -0.35 / -18.7 dB
   * - largest response from 1.5 MHz
     - -59.4 dB
     - -62.3 dB
   * - group delay
     - 31.5 samples (1.97 us)
     - 15.5 samples (1.94 us)

Formats
-------

All rounding is half up. Every width was set from the worst case, the
largest value of the stage's linear map over all inputs whose rotated
magnitude is at most 724.08 (``bounds`` in the model), so nothing
overflows and nothing saturates.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Rounding
     - Worst case (N = 8)
   * - input sample
     - 10
     - \-
     - 512
   * - rotation cos and sin
     - 12, scale 2048
     - cos 0 clipped to 2047
     - 2047
   * - rotated sample x'
     - 11
     - (I C + Q S + 1024) >> 11
     - 724
   * - product
     - 23
     - exact
     - about 1.48 M
   * - accumulator
     - 23
     - seeded with the rounding offsets
     - about 2.34 M
   * - branch sum v (accumulator >> 7)
     - 16
     - +64 seed
     - 18,294
   * - first butterfly
     - 17
     - exact
     - 33,178
   * - twiddle input (w_re -/+ w_im)
     - 17
     - exact
     - 46,920
   * - twiddle output
     - 17
     - (181 t + 128) >> 8
     - 33,178
   * - second butterfly
     - 17
     - exact
     - 64,686
   * - last stage
     - 18
     - exact
     - 129,373
   * - output (last stage >> 2)
     - 16
     - +2 carried from the seed
     - 32,343

For N = 4 the FFT registers have 16 bits, the last stage 17 bits and the
output shift is 1. The rounding offset of the output shift is added once,
in the seed of the branch-0 accumulator (branch N/2 on odd frames, where
the odd half is subtracted the other way round), and reaches every output
with a positive sign.

Output scaling
--------------

The gain from input LSB to output LSB for a tone at a channel centre is
the tap sum divided by 512 (N = 8) or 256 (N = 4): 31.05 and 31.10. A
full-scale 10-bit tone (amplitude 511) therefore gives about 15,870, half
of full scale, and the output carries five bits below the input LSB. The
largest possible output is 32,343 (N = 8) and 32,748 (N = 4), plus a few
LSB of internal rounding, so no output saturates.

Schedule
--------

Cycles are counted from the take at r0, and ``step[k]`` marks cycle rk. A
take is allowed when the guard shows that the last take was at least 7
cycles earlier. The guard is not cleared by ``rx_clear``, so the 7-cycle
rule holds across a clear. Every unit reads its operand register at rk,
multiplies at rk+1 and accumulates at rk+2.

.. list-table::
   :header-rows: 1

   * - Read
     - Unit 0 (branch D-1-j)
     - Unit 1 (branch N-1-j)
     - Unit 2
   * - r1
     - q = 0
     - q = 1
     - raw sample x cos
   * - r2
     - q = 2
     - q = 3
     - (Q, -I) x sin
   * - r3
     - q = 4
     - q = 5
     - q = 12
   * - r4
     - q = 6
     - q = 7
     - q = 14
   * - r5
     - idle (unit 2's q = 12 and 14 are added at r7)
     - q = 9
     - q = 13
   * - r6
     - q = 8
     - q = 11
     - q = 15
   * - r7
     - q = 10
     - idle (unit 2's q = 13 and 15 are added at r9)
     - idle

Product q of slot j reads delay-line position Dq + D - 1 with tap
Dq + D - 1 - j, so every unit reads the same positions in every slot and
the line shifts once per take. Slot j (j = 0 to D-1) completes
branches D-1-j and N-1-j, the pair of the first DIF butterfly. The
rotation of the raw sample is complete at r5 and waits in a hold register
until the next take shifts it into position 1. The line is not cleared by
``rx_clear``. A 16-bit mask of the read positions written since the clear
forces the others to zero instead, so the model's zero history is kept
without clearing 1,400 flops.

The FFT works after each slot on the two branch sums, which are complete
at r10. For N = 8:

.. list-table::
   :header-rows: 1

   * - Slot
     - r10 (first butterfly)
     - r11 to r14
   * - 0 (branches 3, 7)
     - s1a = a3, s1c = (v3 - v7) j
     - s1c times exp(j pi/4), one component a cycle, from r11 to r13
   * - 1 (branches 2, 6)
     - s0a = a2, s0c = (v2 - v6) j
     - \-
   * - 2 (branches 1, 5)
     - d1a = a1, d1c = v1 - v5
     - d1c times exp(j pi/4) from r11 to r13, s1a and d1a = a1 + a3 and (a1 - a3) j at r11, the same for c at r14
   * - 3 (branches 0, 4)
     - d0a = a0, d0c = v0 - v4
     - s0a and d0a = a0 + a2 and a0 - a2 at r11, the same for c at r12, outputs from r12

In cycle r12 + m the last stage selects the two registers of channel m
and registers them, and in the next cycle it adds or subtracts them into
the output registers. The next frame's first butterfly overwrites s1a and
s1c at r17 of the last slot at the earliest, in the cycle after channel 5
has been selected. For N = 4, slot 0 writes s1a and s1c = (v1 - v3) j,
slot 1 writes s0a and s0c, and the selection runs from r11.

The decode of slot and step for the FFT is registered one cycle ahead,
and so are the accumulate controls of the filter bank, each of which
drives 46 flops.

Latency
-------

``chan_valid`` of channel 0 is high 14 cycles (N = 8) or 13 cycles
(N = 4) after the cycle in which the frame's last sample was taken, and
the frame's remaining channels follow in consecutive cycles. Frame k
filters the samples up to kD, and it is complete when sample kD + D - 1
is taken. Together with the prototype's 31.5 samples of group delay, a
change at the input reaches the middle of the filter's response after
about 31.5 + D - 1 samples and 14 cycles (N = 8).

Clear and reset
---------------

``rx_clear`` clears the slot schedule, the sample index, the read mask
and the output sequence, so no frame in flight reaches the outputs and
``chan_valid`` is low from the first edge of the clear. Frame 0 is the
first complete after the clear. The accumulators, the FFT registers and
the delay line are not cleared, because each is seeded, overwritten or
masked before it is used. Every flop takes ``rst_n``.

Verification
------------

The unit testbench (``tests/unit/channelizer``) drives the RTL from a
stimulus that the script ``run.py`` generates, and compares every channel
output with the model. The stimulus holds random full-scale samples at the
full rate and with random gaps and idles, an off-centre full-scale tone in
each channel, corner samples aligned with the taps of three channels, the
four constant corners, and six clears (in the middle of a slot, with
outputs in flight, and with the FIFO not empty). The testbench also checks
the 7-cycle take interval and measures the latency.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Outputs checked
     - Result
   * - N = 8, seed 1, Icarus and Verilator
     - 553
     - 4,380
     - pass, latency 14, largest output 28,787
   * - N = 8, seeds 2 to 4, Verilator
     - 538 to 619
     - 4,268 to 4,906
     - pass
   * - N = 4, seed 1, Icarus and Verilator
     - 556
     - 2,199
     - pass, latency 13, largest output 27,927
   * - N = 4, seed 2, Verilator
     - 467
     - 1,840
     - pass
   * - N = 8, model fed one altered sample (``--wrong``)
     - 553
     - 4,380
     - fails with 38 mismatches, as it must

Outputs of a frame that a clear cuts off are not counted, which is why
fewer outputs are checked than the frames would give. The testbench does
not check scan, the clock gate's test enable or gate-level netlists.

Size
----

Yosys (``synth -flatten``, then ``stat``) gives the figures below. The
same netlist mapped to the SG13G2 cells by ``abc`` has about 4% fewer
cells. The six multipliers and the 1,428 flops of the delay line, its
hold register and its head account for about 6,400 of them.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Cells with ``synth -booth``
     - Flops
   * - 8
     - 12,133
     - 10,695
     - 2,268
   * - 4
     - 9,248
     - 7,787
     - 1,377

A trial timing run mapped the N = 8 netlist with ``abc -D 8510`` to the
slow-corner library, buffered it with OpenROAD's ``repair_design``
without placement, and timed it at 8.51 ns with 250 ps uncertainty and a
5% late derate. The worst setup slack was 0.97 ns, on the paths through
the FFT butterfly into its registers, and the worst multiplier had
1.22 ns. The run had no wires and no scan flops, so these figures are
estimates only.
