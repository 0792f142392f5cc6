#!/usr/bin/env python3
"""Stimulus and expected results for the demodulator and detector testbench of the ECO design.

Writes stimulus.hex, symbols.hex, matches.hex and config.hex into the output folder. The bit-error
threshold changes from frame to frame, some packets are sent with bits of their address inverted, and
some follow a carrier that leaves one class mean far beyond them.
"""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.getcwd())
sys.path.insert(0, HERE)

from model import ble
from model.demod import Demodulator
from model.detector import Detector, compare
from modulator import modulate

KIND_SAMPLE = 1
KIND_FRAME = 2
KIND_CLEAR = 3
KIND_END = 15
NO_START = 0xFFFFFF

ADDRESSES = [ble.ADVERTISING_AA, 0xEF7BDEF7, 0x10840421, 0xEF7BDEF7]
AA_ENABLE = 0b1011
CHANNEL_MASK = 0b11011111


def packet_wave(rng, address, index, offset_hz, amplitude, payload_bytes, errors=0):
    payload = list(rng.integers(0, 256, payload_bytes))
    # bit 0 is kept, so that the preamble stays that of the configured address
    for bit in rng.choice(np.arange(1, 32), errors, replace=False):
        address ^= 1 << int(bit)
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


# carrier for 12 us, then a packet on the same channel, both at amplitude 300:
# channel, start frame, seed, carrier offset, packet offset, address index
STALE = [
    (0, 3700, 9, -304.5e3, 49.6e3, 0),
    (3, 3700, 12, -324.5e3, 76.8e3, 0),
    (4, 3700, 52, 322.5e3, -58.9e3, 1),
    (6, 3700, 97, 336.9e3, -61.1e3, 0),
    (7, 3700, 2, -267.9e3, 134.9e3, 0),
    (7, 4500, 59, -257.6e3, 116.0e3, 0),
]
CARRIER_FRAMES = 48


def stale_wave(seed, carrier_hz, packet_hz, address):
    """A carrier that drives one class mean to its own level, then a packet on the same channel."""
    rng = np.random.default_rng(seed)
    amplitude = 300.0
    phase = float(rng.uniform(0, 2 * math.pi))
    t = np.arange(CARRIER_FRAMES)
    carrier = amplitude * np.exp(1j * (2 * math.pi * carrier_hz * t / 4e6 + phase))
    carrier += rng.standard_normal(CARRIER_FRAMES) + 1j * rng.standard_normal(CARRIER_FRAMES)
    length = int(rng.integers(2, 12))
    payload = list(rng.integers(0, 256, length))
    bits = ble.air_bits(address, (length << 8) | 0x02, payload, ble.ADVERTISING_CRC_INIT, 37)
    lead = 2
    delay = int(rng.integers(0, 16))
    packet = modulate(bits, index=0.5, offset_hz=packet_hz, amplitude=amplitude,
                      phase=float(rng.uniform(0, 2 * math.pi)), noise=1.0, lead=lead, tail=4, rng=rng, delay=delay)
    wave = [(int(round(c.real)), int(round(c.imag))) for c in carrier] + packet
    aa_start = lead + 8 + delay / 16.0
    first = CARRIER_FRAMES + int(np.ceil((16 * aa_start - 3) / 4))
    return wave, first, len(bits)


# AA_THRESHOLD by frame, from the first frame of each span
THRESHOLDS = [(0, 0), (600, 3), (1100, 1), (1700, 2), (2350, 3), (3000, 0)]

# (channel, start frame): the threshold falls to 0 in the frame after this packet's window opens, for the
# rest of the window, so that the window keeps the candidate found under the old value
LOWERED = {(7, 1800)}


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
    # bit errors: channel, start, address index, modulation index, offset, amplitude, payload bytes, errors
    errored = [
        (4, 200, 0, 0.50, 0.0, 10000.0, 4, 1),      # threshold 0
        (7, 640, 1, 0.50, 50e3, 10000.0, 4, 3),     # threshold 3
        (4, 700, 0, 0.50, 0.0, 3000.0, 4, 4),       # never
        (1, 1150, 0, 0.50, 0.0, 9000.0, 4, 1),      # threshold 1
        (6, 1250, 1, 0.50, 0.0, 9000.0, 4, 2),      # not at threshold 1
        (1, 2150, 0, 0.50, -80e3, 9000.0, 4, 2),    # threshold 2
        (7, 1800, 1, 0.50, 0.0, 9000.0, 4, 2),      # threshold 2, then 0 inside its window
        (4, 2400, 0, 0.50, 0.0, 9000.0, 4, 3),      # threshold 3 after the clear
    ]
    for channel, start, aa, index, offset, amplitude, length in plans:
        if channel >= channels:
            continue
        wave, first, bits = packet_wave(rng, ADDRESSES[aa], index, offset, amplitude, length)
        schedule[channel].append((start, wave, start + first, bits))
    for channel, start, aa, index, offset, amplitude, length, errors in errored:
        if channel >= channels:
            continue
        wave, first, bits = packet_wave(rng, ADDRESSES[aa], index, offset, amplitude, length, errors)
        schedule[channel].append((start, wave, start + first, bits))
    for channel, start, seed, carrier_hz, packet_hz, aa in STALE:
        if channel >= channels or start >= frames:
            continue
        wave, first, bits = stale_wave(seed, carrier_hz, packet_hz, ADDRESSES[aa])
        schedule[channel].append((start, wave, start + first, bits))
    for packets in schedule:
        packets.sort(key=lambda packet: packet[0])
        for (start, wave, _, _), (later, _, _, _) in zip(packets, packets[1:]):
            if start + len(wave) > later:
                raise SystemExit("packets at frames %d and %d overlap on one channel" % (start, later))
    return schedule


def scheduled_threshold(frame):
    return [value for first, value in THRESHOLDS if first <= frame][-1]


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
    parser.add_argument("--frames", type=int, default=5300)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--corrupt", action="store_true", help="flip one sample in the stimulus only")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    channels = args.channels
    schedule = build_schedule(rng, args.frames, channels)
    config = {"enable": 1, "channel_mask": CHANNEL_MASK, "aa_enable": AA_ENABLE,
              "aa": list(ADDRESSES), "threshold": scheduled_threshold(0)}
    lowered_until = {}
    lowered_frames = []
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
        config["threshold"] = scheduled_threshold(frame)
        for channel, until in lowered_until.items():
            if frame <= until:
                config["threshold"] = 0
        stimulus.append(KIND_FRAME << 60 | config["threshold"] << 32 | (frame & 0xFFFFFF) << 8 | open_mask)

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
        pending_before = detector.pending_mask
        matches = detector.frame(symbols, open_mask, config)

        # each symbol's comparator results as the candidate register holds them, for every address
        for symbol in symbols:
            history = detector.history[symbol.channel][symbol.phase]
            hits = 0
            errors = 0
            for k in range(4):
                hit, count = compare(history, config["aa"][k], config["threshold"])
                hits |= (hit & (config["aa_enable"] >> k) & 1) << k
                errors |= count << (2 * k)
            word = (symbol.channel | symbol.phase << 3 | (symbol.soft & 0xF) << 5 | symbol.hard << 9
                    | symbol.metric << 10 | freeze << 18 | hits << 26 | errors << 30)
            symbols_out.append(word)

        # a window that opens on a listed packet runs on under threshold 0 from the next frame
        for channel in range(channels):
            if detector.pending[channel] and not (pending_before >> channel) & 1:
                for start, _, aa_first, bits in schedule[channel]:
                    if (channel, start) in LOWERED and aa_first <= frame - 4 * 31 <= aa_first + 40:
                        lowered_until[channel] = frame + 3
                        lowered_frames.append(frame)

        for match in matches:
            # timestamps are checked where the address came at the 16 MS/s frame rate
            first = NO_START
            for start, _, aa_first, bits in schedule[match.channel]:
                if aa_first - 40 <= frame - 4 * 32 <= aa_first + 40 and frame < REALISTIC_FRAMES:
                    first = aa_first
            decision = frame
            matches_out.append(match.channel | match.phase << 3 | match.aa_index << 5
                               | (decision & 0xFFFFFF) << 8 | first << 32 | match.errors << 56)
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

    if any(channel < channels for channel, _ in LOWERED) and not lowered_frames:
        raise SystemExit("no window opened on a packet whose threshold falls inside it")
    # every packet after a carrier must be detected, at its own address start
    for channel, start, _, _, _, _ in STALE:
        if channel >= channels or start >= args.frames:
            continue
        aa_first = [packet[2] for packet in schedule[channel] if packet[0] == start][0]
        if not any(word & 7 == channel and abs(((word >> 8) & 0xFFFFFF) - 4 * 32 - aa_first) <= 40 for word in matches_out):
            raise SystemExit("the packet after the carrier on channel %d at frame %d is not detected" % (channel, start))
    write("stimulus.hex", stimulus, 16)
    write("symbols.hex", [len(symbols_out)] + symbols_out, 10)
    write("matches.hex", [len(matches_out)] + matches_out, 16)
    config_words = [config["enable"], config["channel_mask"], config["aa_enable"], config["threshold"]]
    config_words += config["aa"]
    write("config.hex", config_words, 8)
    print("%d frames, %d symbols, %d matches, threshold lowered inside a window from frame %s"
          % (args.frames, len(symbols_out), len(matches_out), lowered_frames))
    for word in matches_out:
        print("  match channel %d phase %d aa %d errors %d decision frame %d aa start frame %s"
              % (word & 7, (word >> 3) & 3, (word >> 5) & 3, (word >> 56) & 3, (word >> 8) & 0xFFFFFF,
                 "-" if (word >> 32) & 0xFFFFFF == NO_START else str((word >> 32) & 0xFFFFFF)))


if __name__ == "__main__":
    main()
