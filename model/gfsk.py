"""BLE 1M GFSK modulator and per-antenna receive channel for the Latten-DRX stimulus."""

import math

import numpy as np

from model import ble

SYMBOL_S = 1e-6
SAMPLE_RATE = 16e6
BT = 0.5
FULL_SCALE = 511

# amplitude ramp and unmodulated carrier around the air bits
RAMP_SYMBOLS = 2


def channel_offset_hz(channel):
    return (2 * channel - 7) * 1e6


def _erf(x):
    # Abramowitz and Stegun 7.1.26, error below 1.5e-7
    sign = np.sign(x)
    a = np.abs(x)
    t = 1.0 / (1.0 + 0.3275911 * a)
    poly = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))))
    return sign * (1.0 - poly * np.exp(-a * a))


def _pulse_integral(t):
    # integral from -inf to t of the Gaussian-filtered rectangular frequency pulse, in symbols
    c = math.pi * BT * math.sqrt(2.0 / math.log(2.0))

    def primitive(x):
        return x * _erf(c * x) + np.exp(-(c * x) ** 2) / (c * math.sqrt(math.pi))

    return 0.5 * (primitive(t + 0.5) - primitive(t - 0.5)) + 0.5


class Packet:
    """One transmitted packet: air bits, channel, modulation index and carrier offset."""

    def __init__(self, access_address, header, payload, crc_init, channel_index, channel,
                 start_s, index=0.5, offset_hz=0.0):
        self.access_address = access_address
        self.header = header
        self.payload = list(payload)
        self.crc_init = crc_init
        self.channel_index = channel_index
        self.channel = channel
        self.start_s = start_s
        self.index = index
        self.offset_hz = offset_hz
        self.bits = ble.air_bits(access_address, header, self.payload, crc_init, channel_index)

    @property
    def aa_start_s(self):
        return self.start_s + 8 * SYMBOL_S

    @property
    def end_s(self):
        return self.start_s + len(self.bits) * SYMBOL_S

    def pdu_bits(self):
        return ble.pdu_bits(self.header, self.payload, self.crc_init)

    def phase(self, t):
        """Modulation phase in radians at times t (seconds) after start_s."""
        levels = np.array([2 * b - 1 for b in self.bits], dtype=float)
        cumulative = np.concatenate(([0.0], np.cumsum(levels)))
        u = t / SYMBOL_S
        nearest = np.floor(u).astype(int)
        symbols = 0.0 * u
        for k in range(-3, 4):
            symbol = nearest + k
            inside = (symbol >= 0) & (symbol < len(levels))
            level = np.where(inside, levels[np.clip(symbol, 0, len(levels) - 1)], 0.0)
            symbols = symbols + level * _pulse_integral(u - symbol)
        below = np.clip(nearest - 3, 0, len(levels))
        symbols = symbols + cumulative[below]
        return math.pi * self.index * symbols

    def envelope(self, t):
        ramp = RAMP_SYMBOLS * SYMBOL_S
        duration = len(self.bits) * SYMBOL_S
        rise = np.clip((t + ramp) / ramp, 0.0, 1.0)
        fall = np.clip((duration + ramp - t) / ramp, 0.0, 1.0)
        return 0.5 * (1 - np.cos(math.pi * rise)) * 0.5 * (1 - np.cos(math.pi * fall))


class Receiver:
    """One antenna and ADC: sample clock, noise and the packets it hears."""

    def __init__(self, period_s, first_sample_s, noise_rms, seed):
        self.period_s = period_s
        self.first_sample_s = first_sample_s
        self.noise_rms = noise_rms
        self.rng = np.random.default_rng(seed)
        self.arrivals = []

    def hear(self, packet, amplitude, phase=0.0, delay_s=0.0):
        self.arrivals.append((packet, amplitude, phase, delay_s))

    def sample_time(self, n):
        return self.first_sample_s + n * self.period_s

    def first_sample_at(self, t):
        return int(math.ceil((t - self.first_sample_s) / self.period_s - 1e-9))

    def delay_of(self, packet):
        for arrival, _, _, delay_s in self.arrivals:
            if arrival is packet:
                return delay_s
        return None

    def aa_sample(self, packet):
        """Index of the first sample of the first access-address bit, or None if not heard."""
        delay_s = self.delay_of(packet)
        if delay_s is None:
            return None
        return self.first_sample_at(packet.aa_start_s + delay_s)

    def samples(self, count):
        t = self.sample_time(np.arange(count))
        signal = np.zeros(count, dtype=complex)
        ramp = RAMP_SYMBOLS * SYMBOL_S
        for packet, amplitude, phase, delay_s in self.arrivals:
            local = t - packet.start_s - delay_s
            active = (local > -ramp) & (local < len(packet.bits) * SYMBOL_S + ramp)
            if not active.any():
                continue
            tl = local[active]
            carrier = 2 * math.pi * (channel_offset_hz(packet.channel) + packet.offset_hz) * (t[active] - delay_s)
            signal[active] += amplitude * packet.envelope(tl) * np.exp(1j * (carrier + packet.phase(tl) + phase))
        noise = self.rng.normal(0.0, self.noise_rms, (2, count))
        i = np.clip(np.round(signal.real + noise[0]), -FULL_SCALE - 1, FULL_SCALE).astype(int)
        q = np.clip(np.round(signal.imag + noise[1]), -FULL_SCALE - 1, FULL_SCALE).astype(int)
        return i, q


def amplitude_for_snr(snr_db, noise_rms):
    """Carrier amplitude for an SNR measured in one 2 MHz channel.

    Complex noise of noise_rms per component has power 2 noise_rms^2 over
    16 MHz, a quarter of which per component pair falls in 2 MHz.
    """
    channel_noise = 2 * noise_rms ** 2 * 2e6 / SAMPLE_RATE
    return math.sqrt(channel_noise * 10 ** (snr_db / 10))


def pack_word(i, q):
    return ((int(i) & 0x3FF) << 10) | (int(q) & 0x3FF)
