#!/usr/bin/env python3
"""Channelizer unit testbench against the model; --wrong alters one model input and expects a failure."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.channelizer import Channelizer, Format  # noqa: E402

RTL = ["drx_channelizer.v", "drx_pfb.v", "drx_pfb_mac.v", "drx_pfb_coeff.v", "drx_pfb_rotation.v",
       "drx_fft.v", "drx_fft_butterfly.v", "drx_clock_gate.v"]


def sample_word(gap, i, q):
    return (gap << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)


def clear_word(length, valid):
    return (1 << 30) | (length << 20) | (int(valid) << 10)


def stimulus(channels, rng):
    fmt = Format(channels)
    decimation = fmt.decimation
    words = []

    def add_samples(values, gaps):
        for value, gap in zip(values, gaps):
            words.append(("sample", int(gap), int(value.real), int(value.imag)))

    def full_scale(count):
        return rng.integers(-512, 512, count) + 1j * rng.integers(-512, 512, count)

    # random full-scale input at the full rate, then with random gaps and idles
    count = 150 * decimation
    add_samples(full_scale(count), np.zeros(count))
    count = 100 * decimation
    gaps = rng.integers(0, 12, count)
    gaps[rng.integers(0, count, 10)] = 60
    add_samples(full_scale(count), gaps)

    # clear in the middle of a slot, with the FIFO not empty
    words.append(("clear", 2, True))

    # a full-scale tone in each channel, off centre
    n = np.arange(12 * decimation)
    for m in range(channels):
        centre = 2 * m + 1 - channels + rng.uniform(-0.5, 0.5)
        tone = 511 * np.exp(2j * np.pi * centre * n / fmt.sample_mhz + 1j * rng.uniform(0, 2 * np.pi))
        add_samples(np.round(tone.real) + 1j * np.round(tone.imag), rng.integers(0, 4, len(n)))

    # clear right after a frame completes, while its outputs are still in flight
    words.append(("clear", 1, False))

    # corner samples aligned with the taps of one channel, for the largest outputs
    for m in (0, channels // 2, channels - 1):
        omega = np.pi * (2 * m + 1 - channels) / channels
        length = fmt.taps + 4 * decimation
        s = np.arange(length)
        sign = np.ones(length)
        now = length - 1 - ((length - 1) % decimation)
        for tap in range(fmt.taps):
            sign[now - tap] = 1 if fmt.coefficients[tap] >= 0 else -1
        wanted = sign * np.exp(1j * omega * s)
        corner = np.where(wanted.real >= 0, 511, -512) + 1j * np.where(wanted.imag >= 0, 511, -512)
        add_samples(corner, np.zeros(length))
    for value in (-512 - 512j, 511 + 511j, -512 + 511j, 511 - 512j):
        add_samples(np.full(8 * decimation, value), np.zeros(8 * decimation))

    # more clears at random points of a random stream
    for _ in range(4):
        count = int(rng.integers(5, 40)) * decimation + int(rng.integers(0, decimation))
        add_samples(full_scale(count), rng.integers(0, 3, count))
        words.append(("clear", int(rng.integers(1, 6)), bool(rng.integers(0, 2))))
    count = 40 * decimation
    add_samples(full_scale(count), rng.integers(0, 3, count))
    return words


def expected_frames(channels, words, wrong):
    model = Channelizer(channels)
    segments = [0]
    outputs = []
    altered = False
    for word in words:
        if word[0] == "clear":
            model.clear()
            segments.append(len(outputs))
            continue
        _, gap, i, q = word
        if wrong and not altered and len(outputs) > 40 * channels:
            i = i ^ 1
            altered = True
        frame = model.push(i, q)
        if frame is not None:
            outputs.extend(frame)
    segments.append(len(outputs))
    return outputs, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--simulator", default="icarus", choices=("icarus", "verilator"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true")
    args = parser.parse_args()

    work = os.path.join(ROOT, "build", "unit_channelizer", "channels%d" % args.channels)
    os.makedirs(work, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    words = stimulus(args.channels, rng)
    outputs, segments = expected_frames(args.channels, words, args.wrong)

    with open(os.path.join(work, "stimulus.hex"), "w") as f:
        for word in words:
            value = clear_word(word[1], word[2]) if word[0] == "clear" else sample_word(*word[1:])
            f.write("%08x\n" % value)
        f.write("%08x\n" % (3 << 30))
    with open(os.path.join(work, "expected.hex"), "w") as f:
        for i, q in outputs:
            f.write("%04x%04x\n" % (i & 0xFFFF, q & 0xFFFF))
    with open(os.path.join(work, "segments.hex"), "w") as f:
        for start in segments:
            f.write("%08x\n" % start)
    largest = max(max(abs(i), abs(q)) for i, q in outputs)
    print("samples %d, frames %d, clears %d, largest output %d"
          % (sum(w[0] == "sample" for w in words), len(outputs) // args.channels, len(segments) - 2, largest))

    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "cells", "sg13g2_cells.v"), os.path.join(ROOT, "tests", "unit", "channelizer", "tb_channelizer.v")]
    names = {"STIMULUS": "stimulus.hex", "EXPECTED": "expected.hex", "SEGMENTS": "segments.hex"}
    counts = {"STIMULUS_WORDS": len(words) + 1, "EXPECTED_WORDS": len(outputs), "SEGMENT_WORDS": len(segments)}
    if args.simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", os.path.join(work, "tb.vvp"), "-s", "tb_channelizer",
                   "-Ptb_channelizer.CHANNELS=%d" % args.channels]
        command += ['-Ptb_channelizer.%s="%s"' % (key, os.path.join(work, value)) for key, value in names.items()]
        command += ["-Ptb_channelizer.%s=%d" % item for item in counts.items()]
        subprocess.run(command + sources, check=True)
        result = subprocess.run(["vvp", "-n", os.path.join(work, "tb.vvp")], capture_output=True, text=True)
    else:
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_channelizer", "-Mdir", os.path.join(work, "obj"),
                   "-GCHANNELS=%d" % args.channels]
        command += ['-G%s="%s"' % (key, os.path.join(work, value)) for key, value in names.items()]
        command += ["-G%s=%d" % item for item in counts.items()]
        subprocess.run(command + sources, check=True, capture_output=True)
        result = subprocess.run([os.path.join(work, "obj", "Vtb_channelizer")], capture_output=True, text=True)
    print(result.stdout.strip())
    lines = result.stdout.splitlines()
    passed = "PASS" in lines and not any(line.startswith("FAIL") for line in lines)
    if args.wrong:
        print("altered model input: the bench %s" % ("missed it" if passed else "failed, as it must"))
        return 1 if passed else 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
