"""Receive channelizer, bit for bit as the RTL computes it."""

from functools import lru_cache

import numpy as np

TAPS_PER_BRANCH = 8
COEFF_BITS = 12
COEFF_MAX = (1 << (COEFF_BITS - 1)) - 1
ROTATION_SHIFT = 11
TWIDDLE = 181
TWIDDLE_SHIFT = 8
OUTPUT_BITS = 16
PASS_EDGE_MHZ = 0.7
STOP_EDGE_MHZ = 1.5
STOP_WEIGHT = 20.0


def least_squares_lowpass(taps, sample_mhz, grid=4096):
    # linear-phase (symmetric) taps, weighted least squares, unit DC gain
    f = np.linspace(0.0, sample_mhz / 2, grid)
    half = taps // 2
    delay = np.arange(half) - (taps - 1) / 2
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(f, delay) / sample_mhz)
    desired = (f <= PASS_EDGE_MHZ).astype(float)
    weight = np.where(f <= PASS_EDGE_MHZ, 1.0, np.where(f >= STOP_EDGE_MHZ, STOP_WEIGHT, 0.0))
    keep = weight > 0
    solution, *_ = np.linalg.lstsq(basis[keep] * weight[keep, None], desired[keep] * weight[keep], rcond=None)
    h = np.concatenate([solution, solution[::-1]])
    return h / h.sum()


def rotation_table(channels):
    # e^(-j pi phase / channels) at scale 2^11, with cos 0 clipped to 2047 to stay in 12 bits
    table = []
    for phase in range(2 * channels):
        angle = np.pi * phase / channels
        c = int(round(np.cos(angle) * (1 << ROTATION_SHIFT)))
        s = int(round(np.sin(angle) * (1 << ROTATION_SHIFT)))
        table.append((min(c, COEFF_MAX), min(s, COEFF_MAX)))
    return table


class Format:
    """Sizes, coefficients and shifts for one value of CHANNELS."""

    def __init__(self, channels=8):
        if channels not in (4, 8):
            raise ValueError("channels must be 4 or 8")
        self.channels = channels
        self.decimation = channels // 2
        self.taps = TAPS_PER_BRANCH * channels
        self.sample_mhz = 2.0 * channels
        self.prototype = least_squares_lowpass(self.taps, self.sample_mhz)
        self.rotation = rotation_table(channels)
        self.rotated_max = self._rotated_max()

        # the branch sum loses 7 bits, the last FFT stage the rest of the 2^shift scale
        self.branch_shift = 7
        self.output_shift = 2 if channels == 8 else 1
        total_shift = self.branch_shift + self.output_shift

        # largest coefficient scale with |h| <= 2047 whose worst-case output still fits 16 bits
        # (8 output LSBs are kept for the internal rounding)
        limit = ((1 << (OUTPUT_BITS - 1)) - 1 - 8) * (1 << total_shift)
        scale = COEFF_MAX / np.abs(self.prototype).max()
        scale = min(scale, limit / (self.rotated_max * np.abs(self.prototype).sum()))
        self.coefficients = [int(v) for v in np.round(self.prototype * scale)]
        self.gain = sum(self.coefficients) / (1 << total_shift)

        self.branch_round = 1 << (self.branch_shift - 1)
        self.output_round = (1 << (self.output_shift - 1)) << self.branch_shift

    def _rotated_max(self):
        # largest magnitude of a rotated sample over every 10-bit input, after rounding
        values = np.arange(-512, 512)
        i, q = np.meshgrid(values, values)
        largest = 0.0
        for c, s in self.rotation:
            re, im = rotate(i, q, c, s)
            largest = max(largest, float(np.sqrt(re.astype(float) ** 2 + im.astype(float) ** 2).max()))
        return largest

    def position(self, q):
        # delay-line position read for product q, the same in every slot
        return self.decimation * q + self.decimation - 1

    def tap(self, q, slot):
        return self.decimation * q + self.decimation - 1 - slot


def rotate(i, q, cos_value, sin_value):
    half = 1 << (ROTATION_SHIFT - 1)
    return ((i * cos_value + q * sin_value + half) >> ROTATION_SHIFT,
            (q * cos_value - i * sin_value + half) >> ROTATION_SHIFT)


def add(p, q):
    return (p[0] + q[0], p[1] + q[1])


def sub(p, q):
    return (p[0] - q[0], p[1] - q[1])


def sub_times_j(p, q):
    # (p - q) * j
    return (q[1] - p[1], p[0] - q[0])


def twiddle(w):
    # w * e^(j pi / 4) with 1/sqrt(2) = 181/256, rounded half up
    half = 1 << (TWIDDLE_SHIFT - 1)
    return ((TWIDDLE * (w[0] - w[1]) + half) >> TWIDDLE_SHIFT,
            (TWIDDLE * (w[0] + w[1]) + half) >> TWIDDLE_SHIFT)


@lru_cache(maxsize=None)
def format_for(channels):
    return Format(channels)


class Channelizer:
    def __init__(self, channels=8):
        self.format = format_for(channels)
        self.clear()

    def clear(self):
        f = self.format
        self.count = 0
        self.line = [(0, 0)] * f.taps
        self.held = (0, 0)
        self.registers = {name: (0, 0) for name in ("s0a", "d0a", "s1a", "d1a", "s0c", "d0c", "s1c", "d1c")}

    def push(self, i, q):
        f = self.format
        channels = f.channels
        decimation = f.decimation

        # delay line: position 0 is the raw sample, 1 upwards the rotated history
        self.line = [(0, 0), self.held] + self.line[1:-1]
        phase = self.count % (2 * channels)
        self.held = rotate(i, q, *f.rotation[phase])
        slot = self.count % decimation
        odd_frame = (self.count // decimation) & 1
        self.count += 1

        # branch pair (slot index counts down from decimation - 1)
        first = decimation - 1 - slot
        seed_first = f.branch_round
        seed_second = f.branch_round
        if slot == decimation - 1:
            if odd_frame:
                seed_second += f.output_round
            else:
                seed_first += f.output_round
        acc = [[seed_first, seed_first], [seed_second, seed_second]]
        for product in range(16):
            sample = self.line[f.position(product)]
            coefficient = f.coefficients[f.tap(product, slot)]
            branch = product & 1
            acc[branch][0] += coefficient * sample[0]
            acc[branch][1] += coefficient * sample[1]
        shift = f.branch_shift
        p = (acc[0][0] >> shift, acc[0][1] >> shift)
        r = (acc[1][0] >> shift, acc[1][1] >> shift)

        # first butterfly, where odd frames negate the odd half by swapping the difference
        total = add(p, r)
        x, y = (r, p) if odd_frame else (p, r)
        times_j = (channels == 8 and first in (2, 3)) or (channels == 4 and first == 1)
        difference = sub_times_j(x, y) if times_j else sub(x, y)

        reg = self.registers
        if channels == 8:
            if first == 3:
                reg["s1a"] = total
                reg["s1c"] = twiddle(difference)
            elif first == 2:
                reg["s0a"] = total
                reg["s0c"] = difference
            elif first == 1:
                c1 = twiddle(difference)
                reg["s1a"], reg["d1a"] = add(total, reg["s1a"]), sub_times_j(total, reg["s1a"])
                reg["s1c"], reg["d1c"] = add(c1, reg["s1c"]), sub_times_j(c1, reg["s1c"])
            else:
                reg["s0a"], reg["d0a"] = add(total, reg["s0a"]), sub(total, reg["s0a"])
                reg["s0c"], reg["d0c"] = add(difference, reg["s0c"]), sub(difference, reg["s0c"])
        else:
            if first == 1:
                reg["s1a"] = total
                reg["s1c"] = difference
            else:
                reg["s0a"] = total
                reg["s0c"] = difference

        if slot != decimation - 1:
            return None
        return [self._output(m) for m in range(channels)]

    def _output(self, m):
        f = self.format
        reg = self.registers
        bin_index = (m + f.decimation) % f.channels
        half = "c" if bin_index & 1 else "a"
        level = bin_index >> 1
        if f.channels == 8:
            kind = "d" if level & 1 else "s"
            subtract = level & 2
        else:
            kind = "s"
            subtract = level & 1
        p = reg[kind + "0" + half]
        q = reg[kind + "1" + half]
        z = sub(p, q) if subtract else add(p, q)
        return (z[0] >> f.output_shift, z[1] >> f.output_shift)


def direct(samples, channels, coefficients, shift):
    """Float channelizer from its definition: each channel mixed to 0 Hz, filtered, decimated."""
    decimation = channels // 2
    taps = len(coefficients)
    h = np.asarray(coefficients, dtype=float) / (1 << shift)
    x = np.asarray(samples, dtype=complex)
    frames = []
    for k in range(len(x) // decimation):
        now = k * decimation
        n = np.arange(taps)
        index = now - n
        window = np.where(index >= 0, x[np.clip(index, 0, None)], 0.0)
        row = []
        for m in range(channels):
            omega = np.pi * (2 * m + 1 - channels) / channels
            row.append(np.sum(h * window * np.exp(-1j * omega * index)))
        frames.append(row)
    return np.array(frames)


def run(model, samples):
    frames = []
    for value in samples:
        out = model.push(int(value.real), int(value.imag))
        if out is not None:
            frames.append([complex(a, b) for a, b in out])
    return np.array(frames)


def bounds(fmt):
    """Worst-case magnitude of every stored value, from its linear map of the input window."""
    channels = fmt.channels
    taps = fmt.taps
    h = np.asarray(fmt.coefficients, dtype=float)
    branch = [np.zeros(taps, dtype=complex) for _ in range(channels)]
    for r in range(channels):
        branch[r][r::channels] = h[r::channels] / (1 << fmt.branch_shift)
    result = {"branch": max(np.abs(b).sum() for b in branch)}
    if channels == 8:
        a = [branch[r] + branch[r + 4] for r in range(4)]
        c = [(branch[r] - branch[r + 4]) * np.exp(1j * np.pi * r / 4) for r in range(4)]
        result["stage1"] = max(np.abs(v).sum() for v in a + c + [(branch[3] - branch[7]) * 1j])
        result["twiddle"] = max(np.abs(v).sum() * np.sqrt(2) for v in ((branch[3] - branch[7]) * 1j, branch[1] - branch[5]))
        stage2 = [a[0] + a[2], a[0] - a[2], a[1] + a[3], (a[1] - a[3]) * 1j,
                  c[0] + c[2], c[0] - c[2], c[1] + c[3], (c[1] - c[3]) * 1j]
        result["stage2"] = max(np.abs(v).sum() for v in stage2)
    else:
        a = [branch[r] + branch[r + 2] for r in range(2)]
        c = [(branch[r] - branch[r + 2]) * (1j ** r) for r in range(2)]
        result["stage1"] = max(np.abs(v).sum() for v in a + c)
        result["stage2"] = result["stage1"]
    result["output"] = np.abs(h).sum() / (1 << fmt.branch_shift)
    return {key: value * fmt.rotated_max for key, value in result.items()}


def float_check(channels=8, frames=200, seed=1):
    fmt = format_for(channels)
    decimation = fmt.decimation
    shift = fmt.branch_shift + fmt.output_shift
    rng = np.random.default_rng(seed)
    count = frames * decimation
    report = []

    # random full-scale input: the integer model equals the direct definition within rounding
    noise = rng.integers(-512, 512, count) + 1j * rng.integers(-512, 512, count)
    error = np.abs(run(Channelizer(channels), noise) - direct(noise, channels, fmt.coefficients, shift)).max()
    report.append(("random input, largest error against the direct form (LSB)", error))

    # the same against the rounded 1 MHz rotation: what is left is rounding inside the bank and FFT
    phase = np.arange(count) % (2 * channels)
    table = np.array(fmt.rotation)
    rotated = rotate(noise.real.astype(int), noise.imag.astype(int), table[phase, 0], table[phase, 1])
    restored = (rotated[0] + 1j * rotated[1]) * np.exp(1j * np.pi * np.arange(count) / channels)
    error = np.abs(run(Channelizer(channels), noise) - direct(restored, channels, fmt.coefficients, shift)).max()
    report.append(("random input, largest error against the direct form of the rotated samples (LSB)", error))

    # a tone 100 kHz above each channel centre: constant phase step in its own channel only
    offset_mhz = 0.1
    n = np.arange(count)
    for m in range(channels):
        centre = 2 * m + 1 - channels
        tone = 511 * np.exp(2j * np.pi * (centre + offset_mhz) * n / fmt.sample_mhz)
        tone = np.round(tone.real) + 1j * np.round(tone.imag)
        out = run(Channelizer(channels), tone)[20:]
        step = np.angle(out[1:, m] / out[:-1, m])
        expected = 2 * np.pi * offset_mhz * decimation / fmt.sample_mhz
        others = np.delete(np.abs(out), m, axis=1).max()
        report.append(("channel %d: magnitude %.0f, phase step spread %.1e rad, step error %.1e rad, "
                       "largest other channel %.1f" % (m, np.abs(out[:, m]).mean(), np.ptp(step),
                                                       np.abs(step - expected).max(), others), None))
    return report


def coefficient_cases(channels):
    """Case items (slot, read cycle) for the RTL coefficient tables of the three units."""
    fmt = format_for(channels)
    schedule = {0: {1: 0, 2: 2, 3: 4, 4: 6, 6: 8, 7: 10},
                1: {1: 1, 2: 3, 3: 5, 4: 7, 5: 9, 6: 11},
                2: {3: 12, 4: 14, 5: 13, 6: 15}}
    lines = []
    for unit in range(3):
        for slot in range(fmt.decimation):
            for read, product in sorted(schedule[unit].items()):
                lines.append((unit, slot, read, fmt.coefficients[fmt.tap(product, slot)]))
    return lines


if __name__ == "__main__":
    for channels in (8, 4):
        fmt = format_for(channels)
        print("CHANNELS = %d" % channels)
        print("  coefficients", fmt.coefficients)
        print("  sum %d, largest %d, gain %.3f" % (sum(fmt.coefficients), max(map(abs, fmt.coefficients)), fmt.gain))
        f = np.linspace(0, fmt.sample_mhz / 2, 4001)
        h = np.asarray(fmt.coefficients, dtype=float)
        response = np.abs(np.exp(-2j * np.pi * np.outer(f, np.arange(fmt.taps)) / fmt.sample_mhz) @ h) / h.sum()
        db = 20 * np.log10(response + 1e-12)
        print("  response: %.2f dB at 0.5 MHz, %.2f dB at 0.75 MHz, %.1f dB at 1.25 MHz, %.1f dB beyond 1.5 MHz"
              % (db[np.argmin(abs(f - 0.5))], db[np.argmin(abs(f - 0.75))], db[np.argmin(abs(f - 1.25))],
                 db[f >= 1.5].max()))
        print("  rotation", fmt.rotation)
        print("  rotated sample largest magnitude %.2f" % fmt.rotated_max)
        for key, value in bounds(fmt).items():
            print("  bound %s %.0f (%d bits signed)" % (key, value, int(np.ceil(np.log2(value + 1))) + 1))
        for line, value in float_check(channels):
            print("  " + line + ("" if value is None else " %.3f" % value))
        for unit, slot, read, value in coefficient_cases(channels):
            print("  unit %d slot %d read %d: %d" % (unit, slot, read, value))
