#!/usr/bin/env python3
"""Stimulus and expected stream for the top's unit benches, from model/top.py."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import ble, top  # noqa: E402

CRC_INITS = [0x555555, 0x9A3C51, 0x13579B, 0xC0FFEE]
CHAN_INDEX = [37, 3, 12, 21, 38, 0, 27, 39]
SLOT_WORDS = 256


def air_pdu(rng, payload_length, aa_index, channel):
    payload = [rng.randrange(256) for _ in range(min(payload_length, 255))]
    header = rng.randrange(256) & 0xCF | (payload_length & 0xFF) << 8
    bits = ble.pdu_bits(header, payload, CRC_INITS[aa_index])
    return ble.whiten(bits, CHAN_INDEX[channel])


def soft_copy(rng, bits, error_rate):
    # errors are weak, so that stronger copies outvote them
    soft = []
    for b in bits:
        value = rng.randint(3, 7)
        if rng.random() < error_rate:
            value = -rng.randint(0, 2)
        soft.append(value if b else -value)
    return soft


def descriptor(slot, packet):
    return (slot
            | packet.aa_index << 3
            | packet.channel << 5
            | (packet.timestamp % (1 << 20)) << 8
            | packet.snr << 28
            | packet.length << 36
            | int(packet.truncated) << 48
            | int(packet.overflow) << 49)


def slot_words(packet):
    words = [0] * ((packet.length + 7) // 8)
    for i in range(packet.length):
        words[i // 8] |= (packet.soft[i] & 0xF) << (4 * (i % 8))
    return words


class Case:
    def __init__(self, hold_time):
        self.hold_time = hold_time
        self.posts = []
        self.matcher = top.Matcher(hold_time)
        self.cycle = 0
        self.records = []

    def post(self, delay, partition, packet, ahead=0):
        # ahead: posts in the group that this one starts; the bench waits for their slots first
        self.cycle += delay
        self.close(self.cycle)
        self.posts.append([delay, partition, ahead, descriptor(0, packet), slot_words(packet)])
        self.matcher.arrive(self.cycle, partition, packet)

    def close(self, cycle):
        config = top.TopConfig(CRC_INITS, CHAN_INDEX)
        for group in self.matcher.tick(cycle):
            self.records.extend(top.combine(group, config))

    def finish(self):
        self.close(self.cycle + (1 << 30))

    def write(self, path):
        words = [self.hold_time] + CRC_INITS + CHAN_INDEX + [len(self.posts)]
        for delay, partition, ahead, desc, data in self.posts:
            words += [delay, partition, ahead, desc & 0xFFFFFFFF, desc >> 32, len(data)] + data
        words += [len(self.records)] + self.records
        with open(path, "w") as f:
            for w in words:
                f.write("%08x\n" % w)


def packet_group(rng, copies, payload_length=None, timestamp=None, long_copy=None):
    aa_index = rng.randrange(4)
    channel = rng.randrange(8)
    if payload_length is None:
        payload_length = rng.choice([0, 1, 2, 5, 17, 37, 100, 200, 251, 255, rng.randrange(252)])
    bits = air_pdu(rng, payload_length, aa_index, channel)
    timestamp = rng.randrange(1 << 20) if timestamp is None else timestamp
    group = []
    for partition in copies:
        soft = soft_copy(rng, bits, rng.choice([0.0, 0.002, 0.01, 0.05]))
        length = min(len(bits), 2048)
        if long_copy is not None:
            length = long_copy[partition]
        elif rng.random() < 0.15:
            length = max(40, length - 8 * rng.randrange(1, 6))
        soft = (soft + [rng.randint(-7, 7) for _ in range(2048)])[:length]
        group.append((partition, top.Packet(aa_index, channel, soft, length, rng.randrange(256),
                                            len(bits) > 2048, rng.random() < 0.1,
                                            (timestamp + rng.randint(-60, 60)) % (1 << 20))))
    return group


def combine_case(rng):
    case = Case(hold_time=4)
    # a full-size packet with four copies first, for the combine time
    group = packet_group(rng, [0, 1, 2, 3], payload_length=251)
    for k, (partition, packet) in enumerate(group):
        case.post(1, partition, packet, len(group) if k == 0 else 0)
    for _ in range(40):
        copies = sorted(rng.sample(range(4), rng.randint(1, 4)))
        group = packet_group(rng, copies)
        for k, (partition, packet) in enumerate(group):
            case.post(400 if k == 0 else rng.randint(1, 4), partition, packet, len(group) if k == 0 else 0)
    # unrelated soft bits on every copy and SNR at the weight steps, so each hard bit rests on the weights
    for _ in range(8):
        copies = sorted(rng.sample(range(4), rng.randint(2, 4)))
        group = packet_group(rng, copies, payload_length=rng.randrange(40))
        for k, (partition, packet) in enumerate(group):
            soft = packet.soft[:16] + [rng.randint(-7, 7) for _ in range(packet.length - 16)]
            snr = rng.choice([0, 7, 8, 23, 24, 119, 120, 231, 232, 247, 248, 255])
            case.post(400 if k == 0 else 1, partition, packet._replace(soft=soft, snr=snr),
                      len(group) if k == 0 else 0)
    case.finish()
    return case


def matcher_case(rng):
    case = Case(hold_time=64)
    inside = 411
    outside = 529

    packets = {}

    def copy(partition, aa_index, channel, timestamp, payload_length=4):
        key = (aa_index, channel)
        if key not in packets:
            packets[key] = air_pdu(rng, payload_length, aa_index, channel)
        bits = packets[key]
        return top.Packet(aa_index, channel, soft_copy(rng, bits, 0.0), len(bits), 64, False, False,
                          timestamp % (1 << 20))

    base = 100000
    # 3.5 us apart joins, 4.5 us apart opens a new group
    case.post(2000, 0, copy(0, 1, 2, base), 4)
    case.post(3, 1, copy(1, 1, 2, base + inside))
    case.post(3, 2, copy(2, 1, 2, base - inside))
    case.post(3, 3, copy(3, 1, 2, base + outside))
    # across the timestamp wrap
    case.post(2000, 2, copy(2, 0, 5, (1 << 20) - 200), 2)
    case.post(3, 1, copy(1, 0, 5, 211))
    # a second copy from one partition, another address, another channel
    case.post(2000, 0, copy(0, 2, 7, base), 5)
    case.post(3, 0, copy(0, 2, 7, base + 10))
    case.post(3, 1, copy(1, 3, 7, base))
    case.post(3, 2, copy(2, 2, 6, base))
    case.post(3, 3, copy(3, 2, 7, base - 20))
    # a copy that arrives after its group closed opens its own
    case.post(2000, 0, copy(0, 1, 1, base), 1)
    case.post(16 * 64 + 100, 1, copy(1, 1, 1, base), 1)
    case.finish()
    return case


def stream_case(rng):
    case = Case(hold_time=2)
    for _ in range(24):
        copies = sorted(rng.sample(range(4), rng.randint(1, 4)))
        group = packet_group(rng, copies)
        for k, (partition, packet) in enumerate(group):
            case.post(60 if k == 0 else 1, partition, packet, len(group) if k == 0 else 0)
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, make in (("combine", combine_case), ("matcher", matcher_case), ("stream", stream_case)):
        case = make(random.Random(args.seed * 7919 + len(name)))
        case.write(os.path.join(args.out, name + ".hex"))


if __name__ == "__main__":
    main()
