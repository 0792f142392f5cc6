"""Float GFSK modulator at the channel sample rate, for the demodulator's own tests."""

import math

import numpy as np

SAMPLES_PER_SYMBOL = 4
OVERSAMPLE = 16


def gaussian_taps(bt, span=4):
    # Gaussian filter of the BLE 1M PHY, span in symbols, unit DC gain
    count = span * OVERSAMPLE + 1
    t = (np.arange(count) - (count - 1) / 2) / OVERSAMPLE
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bt)
    taps = np.exp(-0.5 * (t / sigma) ** 2)
    return taps / taps.sum()


def modulate(bits, index=0.5, offset_hz=0.0, bt=0.5, amplitude=8000.0, phase=0.0,
             noise=0.0, lead=16, tail=8, rng=None, delay=0):
    """Complex samples at 4 MS/s: `lead` symbols of carrier, the bits, `tail` symbols of carrier.

    delay shifts the bits by that many 16x-oversampled steps (0 to 15).
    """
    levels = np.concatenate((np.zeros(lead), 2.0 * np.array(bits) - 1.0, np.zeros(tail)))
    rect = np.repeat(levels, OVERSAMPLE)
    rect = np.concatenate((np.zeros(delay), rect))[: len(rect)]
    frequency = np.convolve(rect, gaussian_taps(bt), mode="same") * index / 2.0
    step = 1.0 / OVERSAMPLE
    cycles = np.cumsum(frequency) * step + offset_hz * 1e-6 * step * np.arange(len(rect))
    angle = 2.0 * math.pi * cycles + phase
    decimation = OVERSAMPLE // SAMPLES_PER_SYMBOL
    angle = angle[decimation - 1 :: decimation]
    signal = amplitude * np.exp(1j * angle)
    if noise:
        rng = rng or np.random.default_rng(1)
        signal = signal + noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))
