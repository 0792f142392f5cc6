#!/usr/bin/env python3
"""Model check: payload hard decisions of GFSK packets with carrier offset and modulation-index spread.

Each packet follows noise, so the offset estimator starts from whatever the noise left, and a second set
follows 12 us of carrier far from the packet, which drives one class mean to the carrier's level.
Run with --no-estimator to see the same packets fail without offset correction, and with --grid to start
packets from class means set anywhere from -500 to +500 units.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

from model import ble
from model import demod
from model.detector import Detector
from modulator import modulate

# the advertising address, then addresses with one bit in eight or fewer of one value
ADDRESSES = [ble.ADVERTISING_AA, 0xEFEFEFEF, 0xEF7BDEF7, 0x10840421, 0x10101010]
INDICES = (0.45, 0.5, 0.55)
OFFSETS = (-150e3, 0.0, 150e3)
SEEDS = 4
# carrier before the packet, packet offset
CARRIERS = [(-340e3, 60e3), (340e3, -60e3), (-300e3, 90e3), (380e3, -30e3), (-206e3, 138e3), (450e3, 0.0)]
CARRIER_SAMPLES = 48


def run_packet(address, index, offset_hz, seed, noise, carrier_hz=None, means=None):
    rng = np.random.default_rng(seed)
    payload = list(rng.integers(0, 256, 16))
    header = (len(payload) << 8) | 0x02
    bits = ble.air_bits(address, header, payload, ble.ADVERTISING_CRC_INIT, 37)
    amplitude = 4000.0
    wave = modulate(bits, index=index, offset_hz=offset_hz, amplitude=amplitude,
                    phase=float(rng.uniform(0, 2 * np.pi)), noise=amplitude * noise, lead=2, rng=rng,
                    delay=int(rng.integers(0, 16)))
    floor = amplitude * max(noise, 0.02)
    quiet = [(int(rng.normal(0, floor)), int(rng.normal(0, floor))) for _ in range(int(rng.integers(100, 200)))]
    if carrier_hz is not None:
        t = np.arange(CARRIER_SAMPLES)
        carrier = amplitude * np.exp(1j * (2 * np.pi * carrier_hz * t / 4e6 + rng.uniform(0, 2 * np.pi)))
        carrier += amplitude * noise * (rng.standard_normal(CARRIER_SAMPLES) + 1j * rng.standard_normal(CARRIER_SAMPLES))
        quiet += [(int(round(c.real)), int(round(c.imag))) for c in carrier]
    wave = quiet + wave

    demodulator = demod.Demodulator(1)
    detector = Detector(1)
    config = {"enable": 1, "channel_mask": 1, "aa_enable": 1, "aa": [address, 0, 0, 0], "threshold": 0}
    hard = []
    open_mask = 0
    found = []
    for n, sample in enumerate(wave):
        if means is not None and n == len(quiet):
            demodulator.mean_one[0] = 8 * means[0]
            demodulator.mean_zero[0] = 8 * means[1]
        symbols = demodulator.frame([sample], detector.pending_mask | open_mask)
        hard.append(symbols[0].hard)
        for match in detector.frame(symbols, open_mask, config):
            found.append(match)
            open_mask = 1
    if not found:
        return "no match"

    # the chosen phase's next symbol after its match is the first header bit
    match = found[0]
    matched = match.first_frame + ((match.phase - match.first_frame) % 4)
    pdu = bits[40:]
    received = [hard[matched + 4 * (k + 1)] for k in range(len(pdu))]
    errors = sum(a != b for a, b in zip(received, pdu))
    return "ok" if errors == 0 else "%d bit errors" % errors


def grid():
    """Class means set where the packet's carrier begins, on a 100-unit grid, then a clean packet."""
    misses = 0
    runs = 0
    levels = range(-500, 501, 100)
    for index in INDICES:
        for offset in (-150e3, -60e3, 60e3, 150e3):
            for one in levels:
                for zero in levels:
                    result = run_packet(ble.ADVERTISING_AA, index, offset, 0, 0.0, means=(one, zero))
                    runs += 1
                    if result != "ok":
                        misses += 1
                        print("miss: means %+d and %+d units, then h %.2f offset %+4.0f kHz: %s"
                              % (one, zero, index, offset / 1e3, result))
    return runs, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-estimator", action="store_true")
    parser.add_argument("--grid", action="store_true")
    args = parser.parse_args()
    if args.no_estimator:
        demod.Demodulator.offset = lambda self, channel: 0
    if args.grid:
        runs, misses = grid()
        print("%d packets, %d misses" % (runs, misses))
        print("MODEL PASS" if misses == 0 else "MODEL FAIL")
        return 1 if misses else 0

    misses = 0
    runs = 0
    for noise in (0.0, 0.05):
        for carrier, offset in CARRIERS:
            for index in INDICES:
                for seed in range(SEEDS):
                    result = run_packet(ble.ADVERTISING_AA, index, offset, seed, noise, carrier)
                    runs += 1
                    if result != "ok":
                        misses += 1
                        print("miss: carrier %+4.0f kHz, then h %.2f offset %+4.0f kHz noise %.2f seed %d: %s"
                              % (carrier / 1e3, index, offset / 1e3, noise, seed, result))
        for address in ADDRESSES:
            for index in INDICES:
                for offset in OFFSETS:
                    for seed in range(SEEDS):
                        result = run_packet(address, index, offset, seed, noise)
                        runs += 1
                        if result != "ok":
                            misses += 1
                            print("miss: aa %08x h %.2f offset %+4.0f kHz noise %.2f seed %d: %s"
                                  % (address, index, offset / 1e3, noise, seed, result))
    print("%d packets, %d misses" % (runs, misses))
    print("MODEL PASS" if misses == 0 else "MODEL FAIL")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
