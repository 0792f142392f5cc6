"""GFSK demodulator of the receive partition, bit for bit equal to rtl/drx_demod.v at frame level."""

from collections import namedtuple

Symbol = namedtuple("Symbol", "channel phase soft hard metric")

NORM_BITS = 9
GUARD_BITS = 1
ITERATIONS = 9
X_BITS = 11
X_FROZEN = 4
Y_BITS = [11, 11, 11, 10, 9, 8, 7, 6, 5]
ANGLE_BITS = 12
PHASE_BITS = 10
QUARTER_TURN = 1 << (ANGLE_BITS - 2)
# round(atan(2**-k) / (2 pi) * 2**ANGLE_BITS)
ATAN_TABLE = [512, 302, 160, 81, 41, 20, 10, 5, 3]

MEAN_BITS = 13
SOFT_SHIFT = 5
SOFT_LIMIT = 7
MEAN_SHIFT = 3
DEAD_ZONE = 96
RESET_LEVEL = 384
WIDE_SEPARATION = 160
RECENT_WAIT = 3
STALE_WAIT = 6
METRIC_SHIFT = 3
FILL_FRAMES = 4


def normalize(i, q):
    # common left shift that keeps both signs, then the top NORM_BITS bits
    word_i = i & 0xFFFF
    word_q = q & 0xFFFF
    change = ((word_i ^ (word_i << 1)) | (word_q ^ (word_q << 1))) & 0xFFFF
    shift = 0
    for bit in range(15, 0, -1):
        if (change >> bit) & 1:
            break
        shift += 1

    def scaled(word):
        value = (word << shift) & 0xFFFF
        if value & 0x8000:
            value -= 0x10000
        return value >> (16 - NORM_BITS)

    return scaled(word_i), scaled(word_q)


def cordic_phase(i, q):
    """Phase of (i, q) in units of 2**-PHASE_BITS turn, 0 to 2**PHASE_BITS - 1."""
    x, y = normalize(i, q)

    # quarter-turn pre-rotation into the right half plane; ~v stands for -v
    if x < 0:
        if y >= 0:
            x, y, z = y, ~x, QUARTER_TURN
        else:
            x, y, z = ~y, x, -QUARTER_TURN
    else:
        z = 0

    # x stays positive and stops changing after X_FROZEN steps; y narrows as it converges
    x <<= GUARD_BITS
    y <<= GUARD_BITS
    for k in range(ITERATIONS):
        if y >= 0:
            x_next = x + (y >> k)
            y_next = y - (x >> k)
            z += ATAN_TABLE[k]
        else:
            x_next = x - (y >> k)
            y_next = y + (x >> k)
            z -= ATAN_TABLE[k]
        if k < X_FROZEN:
            x = x_next & ((1 << X_BITS) - 1)
        if k < ITERATIONS - 1:
            y = wrap(y_next, Y_BITS[k + 1])

    z &= (1 << ANGLE_BITS) - 1
    return z >> (ANGLE_BITS - PHASE_BITS)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def quantize(corrected):
    # symmetric about zero; 0 only for corrected == 0
    if corrected >= 0:
        level = (corrected + (1 << SOFT_SHIFT) - 1) >> SOFT_SHIFT
    else:
        level = corrected >> SOFT_SHIFT
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, level))


class Demodulator:
    def __init__(self, channels=8):
        self.channels = channels
        self.clear()

    def clear(self):
        self.frame_count = 0
        self.phases = [[0] * 4 for _ in range(self.channels)]
        self.mean_one = [0] * self.channels
        self.mean_zero = [0] * self.channels
        self.recent = [0] * self.channels
        self.recent_count = [0] * self.channels
        self.stale_count = [0] * self.channels
        self.metric = [[0] * 4 for _ in range(self.channels)]

    def offset(self, channel):
        return (self.mean_one[channel] + self.mean_zero[channel]) >> (MEAN_SHIFT + 1)

    def frame(self, samples, freeze_mask):
        phase = self.frame_count % 4
        filled = self.frame_count >= FILL_FRAMES
        symbols = []
        for channel, (i, q) in enumerate(samples):
            angle = cordic_phase(i, q)
            history = self.phases[channel]
            step = wrap(angle - history[0], PHASE_BITS) if filled else 0
            self.phases[channel] = history[1:] + [angle]

            corrected = step - self.offset(channel)
            soft = quantize(corrected)
            hard = 1 if corrected > 0 else 0

            old = self.metric[channel][phase] if filled else 0
            metric = old - (old >> METRIC_SHIFT) + (abs(soft) << 2)
            self.metric[channel][phase] = metric

            if filled and not (freeze_mask >> channel) & 1:
                self.update(channel, step, corrected, hard)

            symbols.append(Symbol(channel, phase, soft, hard, metric))
        self.frame_count += 1
        return symbols

    def update(self, channel, step, corrected, hard):
        magnitude = abs(corrected)

        # a step no packet produces clears the means, so that means left by noise cannot hold off a new packet
        if magnitude > RESET_LEVEL:
            self.mean_one[channel] = 0
            self.mean_zero[channel] = 0
            self.recent_count[channel] = 0
            self.stale_count[channel] = 0
            return

        # clear symbols lie outside the dead zone and at least half way from the estimate to a class mean
        half = (self.mean_one[channel] - self.mean_zero[channel]) >> (MEAN_SHIFT + 1)
        recent = self.recent[channel]
        if hard == recent:
            bound = (half >> 1) + (half >> 3)
        else:
            bound = half >> 1
        unclear = magnitude < DEAD_ZONE or (half > 0 and magnitude < bound)

        # unclear symbols that keep coming without a clear symbol of the stale class update the stale mean
        stale_update = False
        if not unclear:
            if hard != recent:
                self.recent[channel] = hard
                self.recent_count[channel] = 0
                self.stale_count[channel] = 0
        elif hard != recent:
            stale_update = self.stale_count[channel] >= STALE_WAIT
            self.stale_count[channel] = min(self.stale_count[channel] + 1, STALE_WAIT)
        elif half >= WIDE_SEPARATION:
            stale_update = self.recent_count[channel] >= RECENT_WAIT
            self.recent_count[channel] = min(self.recent_count[channel] + 1, RECENT_WAIT)

        if stale_update:
            target = 1 - recent
        elif magnitude >= DEAD_ZONE:
            target = hard
        else:
            return
        means = self.mean_one if target else self.mean_zero
        means[channel] = wrap(means[channel] + step - (means[channel] >> MEAN_SHIFT), MEAN_BITS)
