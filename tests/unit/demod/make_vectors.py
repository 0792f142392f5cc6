#!/usr/bin/env python3
"""Stimulus and expected results for the demodulator and detector testbench.

Writes stimulus.hex, symbols.hex, matches.hex and config.hex into the output folder.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

from model import ble
from model.demod import Demodulator
from model.detector import Detector
from modulator import modulate

KIND_SAMPLE = 1
KIND_FRAME = 2
KIND_CLEAR = 3
KIND_END = 15
NO_START = 0xFFFFFF

ADDRESSES = [ble.ADVERTISING_AA, 0xEF7BDEF7, 0x10840421, 0xEF7BDEF7]
AA_ENABLE = 0b1011
CHANNEL_MASK = 0b11011111


def packet_wave(rng, address, index, offset_hz, amplitude, payload_bytes):
    payload = list(rng.integers(0, 256, payload_bytes))
    header = (len(payload) << 8) | 0x02
    bits = ble.air_bits(address, header, payload, ble.ADVERTISING_CRC_INIT, int(rng.integers(0, 40)))
    lead = 6
    delay = int(rng.integers(0, 16))
    wave = modulate(bits, index=index, offset_hz=offset_hz, amplitude=amplitude,
                    phase=float(rng.uniform(0, 2 * np.pi)), noise=amplitude / 60.0, lead=lead,
                    tail=4, rng=rng, delay=delay)
    # first 4 MS/s sample at or after the first access-address bit
    aa_start = lead + 8 + delay / 16.0
    first = int(np.ceil((16 * aa_start - 3) / 4))
    return wave, first, len(bits)


def build_schedule(rng, frames, channels):
    """Per channel a list of (start frame, samples, first AA sample frame, packet bits)."""
    schedule = [[] for _ in range(channels)]
    plans = [
        # channel, start, address index, modulation index, offset, amplitude, payload bytes
        (0, 20, 0, 0.50, 150e3, 9000.0, 12),
        (3, 60, 1, 0.45, -150e3, 700.0, 8),
        (6, 140, 0, 0.55, -150e3, 20000.0, 10),
        (5, 200, 0, 0.50, 0.0, 5000.0, 6),       # channel not armed
        (1, 300, 2, 0.45, 150e3, 3000.0, 6),     # address not enabled
        (2, 500, 1, 0.50, 100e3, 12000.0, 6),
        (0, 780, 1, 0.45, -150e3, 400.0, 10),    # matches while the first packet is open
        (7, 1200, 0, 0.45, 150e3, 15000.0, 6),
        (4, 1500, 1, 0.55, 150e3, 30000.0, 6),
        (3, 1900, 0, 0.50, -120e3, 2500.0, 6),
        (0, 2000, 1, 0.50, 50e3, 6000.0, 6),
        (6, 2700, 1, 0.45, 150e3, 8000.0, 6),
        (2, 3100, 0, 0.50, -150e3, 11000.0, 6),
    ]
    for channel, start, aa, index, offset, amplitude, length in plans:
        if channel >= channels:
            continue
        wave, first, bits = packet_wave(rng, ADDRESSES[aa], index, offset, amplitude, length)
        schedule[channel].append((start, wave, start + first, bits))
    return schedule


def sample_at(rng, schedule, channel, frame):
    for start, wave, _, _ in schedule[channel]:
        if start <= frame < start + len(wave):
            i, q = wave[frame - start]
            return i, q
    mode = (frame // 97 + channel) % 5
    if mode == 0:
        return 0, 0
    if mode == 1:
        return int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))
    return int(rng.normal(0, 30)), int(rng.normal(0, 30))


REALISTIC_FRAMES = 1600


def spacing_pattern(frame):
    # cycles between samples of a frame and idle cycles before it; 29.375 cycles a frame is 16 MS/s
    band = 0 if frame < REALISTIC_FRAMES else (frame // 400) % 4
    if band == 0:
        return [1] * 8, 20 + (3 if frame % 8 in (1, 4, 6) else 2) - 1
    if band == 1:
        return [1] * 8, 20
    if band == 2:
        return [2, 1, 2, 1, 2, 1, 2, 1], 18
    return [1] * 8, 20 + (frame % 7) * 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=3800)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--corrupt", action="store_true", help="flip one sample in the stimulus only")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    channels = args.channels
    schedule = build_schedule(rng, args.frames, channels)
    config = {"enable": 1, "channel_mask": CHANNEL_MASK, "aa_enable": AA_ENABLE,
              "aa": list(ADDRESSES), "threshold": 0}
    # a clear between frames, and one that cuts a frame after 5 samples while 4 symbols are in flight
    clears = {2350}
    cuts = {3000: 5}

    demod = Demodulator(channels)
    detector = Detector(channels)
    open_until = [0] * channels
    local_frame = 0
    stimulus = []
    symbols_out = []
    matches_out = []

    for frame in range(args.frames):
        if frame in clears:
            stimulus.append(KIND_CLEAR << 60 | 3)
            demod.clear()
            detector.clear()
            open_until = [0] * channels
            local_frame = 0

        open_mask = 0
        for channel in range(channels):
            if local_frame < open_until[channel]:
                open_mask |= 1 << channel
        stimulus.append(KIND_FRAME << 60 | (frame & 0xFFFFFF) << 8 | open_mask)

        gaps, idle = spacing_pattern(frame)
        idle += 8 - channels
        samples = []
        for channel in range(channels):
            i, q = sample_at(rng, schedule, channel, frame)
            samples.append((i, q))
            wait = idle if channel == 0 else gaps[channel] - 1
            word_i = i & 0xFFFF
            if args.corrupt and frame == 1000 and channel == 3:
                word_i ^= 0x0400
            if channel < cuts.get(frame, channels):
                stimulus.append(KIND_SAMPLE << 60 | wait << 48 | channel << 32 | word_i << 16 | (q & 0xFFFF))

        freeze = detector.pending_mask | open_mask
        symbols = demod.frame(samples, freeze)
        for symbol in symbols:
            word = (symbol.channel | symbol.phase << 3 | (symbol.soft & 0xF) << 5 | symbol.hard << 9
                    | symbol.metric << 10 | freeze << 18)
            symbols_out.append(word)

        for match in detector.frame(symbols, open_mask, config):
            # timestamps are checked where the address came at the 16 MS/s frame rate
            first = NO_START
            for start, _, aa_first, bits in schedule[match.channel]:
                if aa_first - 40 <= frame - 4 * 32 <= aa_first + 40 and frame < REALISTIC_FRAMES:
                    first = aa_first
            decision = frame
            matches_out.append(match.channel | match.phase << 3 | match.aa_index << 5
                               | (decision & 0xFFFFFF) << 8 | first << 32)
            # capture stand-in: opens from the next frame for 200 bits, except on the last channel (no free slot)
            if match.channel != channels - 1:
                open_until[match.channel] = local_frame + 1 + 4 * 200
        local_frame += 1

        # the symbols of a cut frame that leave before the clear are compared, the rest are skipped
        if frame in cuts:
            if matches_out and (matches_out[-1] >> 8) & 0xFFFFFF == frame:
                raise SystemExit("a decision falls in the cut frame %d; move the cut" % frame)
            stimulus.append(KIND_CLEAR << 60 | 1 << 24 | 13 << 16 | 3)
            demod.clear()
            detector.clear()
            open_until = [0] * channels
            local_frame = 0

    stimulus.append(KIND_END << 60)
    os.makedirs(args.out, exist_ok=True)

    def write(name, words, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for word in words:
                handle.write("%0*x\n" % (digits, word))

    write("stimulus.hex", stimulus, 16)
    write("symbols.hex", [len(symbols_out)] + symbols_out, 8)
    write("matches.hex", [len(matches_out)] + matches_out, 16)
    config_words = [config["enable"], config["channel_mask"], config["aa_enable"], config["threshold"]]
    config_words += config["aa"]
    write("config.hex", config_words, 8)
    print("%d frames, %d symbols, %d matches" % (args.frames, len(symbols_out), len(matches_out)))
    for word in matches_out:
        print("  match channel %d phase %d aa %d decision frame %d aa start frame %s"
              % (word & 7, (word >> 3) & 3, (word >> 5) & 3, (word >> 8) & 0xFFFFFF,
                 "-" if (word >> 32) == NO_START else str(word >> 32)))


if __name__ == "__main__":
    main()
