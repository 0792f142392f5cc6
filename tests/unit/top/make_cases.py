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

# descriptor kinds as the case file gives them to the bench
FINISHED = 0
NOTICE = 1
CANCEL = 2
CONTROL = 3
# the entry's time is a value of the top's time base rather than a delay
ABSOLUTE = 1 << 8

TOP_ENABLE = 1
TOP_NO_WAIT = 2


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


def notice_descriptor(packet):
    return packet.aa_index << 3 | packet.channel << 5 | (packet.timestamp % (1 << 20)) << 8


def slot_words(packet):
    words = [0] * ((packet.length + 7) // 8)
    for i in range(packet.length):
        words[i // 8] |= (packet.soft[i] & 0xF) << (4 * (i % 8))
    return words


class Case:
    """Descriptor posts of the stand-in partitions and the expected stream.

    Every copy posts a notice before its finished descriptor, as a partition does when it opens a slot. Slots are
    chosen by the bench, so notices, finished descriptors and cancels name their copy by a tag.
    """

    def __init__(self, hold_time, top_ctrl=TOP_ENABLE):
        self.hold_time = hold_time
        self.top_ctrl = top_ctrl
        self.entries = []
        self.tags = 0
        self.matcher = top.Matcher(hold_time)
        self.cycle = 0
        self.records = []
        self.late_count = 0
        self.windows = []

    def entry(self, when, partition, kind, tag, desc=0, data=(), ahead=0, absolute=False):
        control = partition | kind << 4 | (ABSOLUTE if absolute else 0)
        self.entries.append([when, control, ahead, tag, desc & 0xFFFFFFFF, desc >> 32, len(data)] + list(data))

    def post(self, delay, partition, packet, ahead=0):
        # ahead: copies in the group that this one starts; the bench waits for their slots first
        self.cycle += delay
        self.close(self.cycle)
        self.tags += 1
        self.entry(delay, partition, NOTICE, self.tags, notice_descriptor(packet), ahead=2 * ahead)
        self.entry(0, partition, FINISHED, self.tags, descriptor(0, packet), slot_words(packet))
        self.matcher.arrive(self.cycle, partition, packet)

    def close(self, cycle):
        config = top.TopConfig(CRC_INITS, CHAN_INDEX)
        for group in self.matcher.tick(cycle):
            self.records.extend(top.combine(group, config, header_truncated=True))

    def finish(self):
        self.close(self.cycle + (1 << 30))

    def write(self, path):
        words = [self.hold_time] + CRC_INITS + CHAN_INDEX + [self.top_ctrl, len(self.entries)]
        for entry in self.entries:
            words += entry
        words += [len(self.records)] + self.records + [self.late_count, len(self.windows)]
        for window in self.windows:
            words += window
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
    for group in header_error_groups(rng):
        for k, (partition, packet) in enumerate(group):
            case.post(400 if k == 0 else 1, partition, packet, len(group) if k == 0 else 0)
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


def misread_copy(rng, bits, flips, timestamp, aa_index, channel):
    """A copy whose own header has weak errors in the length bits flipped, with the length that it then captures."""
    soft = soft_copy(rng, bits, 0.0)
    for bit in flips:
        soft[8 + bit] = 1 if soft[8 + bit] < 0 else -1
    read = 0
    for k in range(8):
        read |= (soft[8 + k] > 0) << k
    read ^= ble.bits_to_int(ble.whitening_sequence(CHAN_INDEX[channel], 16)[8:16])
    length = min(16 + 8 * read + 24, 2048)
    soft = (soft + [rng.randint(-7, 7) for _ in range(2048)])[:length]
    return top.Packet(aa_index, channel, soft, length, 100, read > 251, False, timestamp)


def header_error_groups(rng):
    """Copies whose own headers disagree with the combined one: the record's truncated bit follows the combined
    header. One copy reads L = 255 where the packet has L = 20; three copies read 251, 247 and 239 where it has 255."""
    groups = []
    for payload_length, flips in ((20, [[], [], [0, 1, 3, 5, 6, 7]]), (255, [[2], [3], [4]])):
        aa_index = rng.randrange(4)
        channel = rng.randrange(8)
        bits = air_pdu(rng, payload_length, aa_index, channel)
        timestamp = rng.randrange(1 << 20)
        copies = sorted(rng.sample(range(4), 3))
        groups.append([(partition, misread_copy(rng, bits, flip, timestamp, aa_index, channel))
                       for partition, flip in zip(copies, flips)])
    return groups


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


# copies under way: scenario start times on the top's time base, and the delay from a packet's timestamp to its
# notice (32 symbols of access address)
WAIT_HOLD = 16
WAIT_START = 20000
WAIT_SPACING = 40000
NOTICE_DELAY = 3800
CAP_CYCLES = 1 << 18
TIMING_MARGINS = [{"scan": 0, "take": 4}, {"scan": 120, "take": 4}, {"scan": 900, "take": 40}]
# a record's first word leaves after its group's rule holds, and within this many cycles: the close (about 6.1 us),
# the combiner and the output buffer
RECORD_LATENCY = 1000


def wait_case(rng, top_ctrl):
    """Groups that wait for copies under way, as the interface manual gives the rules (Grouping).

    A copy is (partition, time of its notice, time of its finished descriptor or None, time of its cancel or None,
    timestamp offset, length field L[, channel offset]), with times from the scenario's start and a timestamp
    NOTICE_DELAY cycles before it. ("control", time) writes TOP_CTRL with no_wait cleared.
    """
    scenarios = [
        # copies of other keys or outside the window do not hold a group
        [(0, 0, 200, None, 0, 4), (1, 0, 5000, None, 600, 4), (2, 0, 5100, None, 0, 4, 1)],
        # a copy under way holds the group past its hold and joins it
        [(0, 0, 200, None, 0, 4), (1, 0, 3000, None, 0, 4)],
        # a cancel withdraws the awaited copy, together with a lower slot of the same partition: the cancel's own
        # store write lands on the lower slot, so only the mask can withdraw the awaited one
        [(0, 0, 200, None, 0, 4), (2, 0, None, 3000, 0, 4, 1), (2, 10, None, 3000, 0, 4)],
        # three copies agree on one length and close early; the fourth is late
        [(0, 0, 200, None, 0, 4), (1, 0, 210, None, 0, 4), (2, 0, 220, None, 0, 4), (3, 0, 20000, None, 0, 4)],
        # two agreeing copies with two partitions awaited wait; the third joins, then the group closes early
        [(0, 0, 200, None, 0, 4), (1, 0, 210, None, 0, 4), (2, 0, 15000, None, 0, 4), (3, 0, None, 25000, 0, 4)],
        # an awaited copy that never posts in time: the group closes when its timestamp is 2^18 cycles old
        [(0, 0, 200, None, 0, 4), (1, 0, CAP_CYCLES + 10000, None, 0, 4)],
        # no_wait cleared after the notices: a notice taken with no_wait set never makes its copy under way
        [(0, 0, 200, None, 0, 4), (1, 0, 3000, None, 0, 4), ("control", 100)],
    ]
    case = Case(hold_time=WAIT_HOLD, top_ctrl=top_ctrl)
    events = []
    start = WAIT_START
    for scenario in scenarios:
        aa_index = rng.randrange(4)
        channel = rng.randrange(8)
        packets = {}
        for copy in scenario:
            if copy[0] == "control":
                events.append((start + copy[1], 3, 0, 0, None))
                continue
            partition, notice, finished, cancel, offset, length_field = copy[:6]
            other_channel = copy[6] if len(copy) > 6 else 0
            key = (channel + other_channel) % 8
            if (key, length_field) not in packets:
                packets[(key, length_field)] = air_pdu(rng, length_field, aa_index, key)
            bits = packets[(key, length_field)]
            timestamp = (start - NOTICE_DELAY + offset) % (1 << 20)
            packet = top.Packet(aa_index, key, soft_copy(rng, bits, 0.0), len(bits), rng.randrange(256), False,
                                False, timestamp)
            case.tags += 1
            tag = case.tags
            events.append((start + notice, 0, partition, tag, packet))
            if finished is not None:
                events.append((start + finished, 1, partition, tag, packet))
            if cancel is not None:
                events.append((start + cancel, 2, partition, tag, packet))
        start += max(WAIT_SPACING, max(max(c[2] or 0, c[3] or 0) for c in scenario if len(c) > 2) + WAIT_SPACING)

    # the bench posts one descriptor at a time, so posts are kept 4 cycles apart; cancels of one partition in one
    # cycle go out as one descriptor
    events.sort(key=lambda e: (e[0], e[1], e[2], e[3]))
    for k in range(1, len(events)):
        when, kind, partition = events[k][:3]
        previous = events[k - 1]
        if kind == previous[1] == 2 and partition == previous[2]:
            when = previous[0]
        else:
            when = max(when, previous[0] + 4)
        events[k] = (when,) + events[k][1:]
    cancels = {}
    for when, kind, partition, tag, packet in events:
        if kind == 0:
            case.entry(when, partition, NOTICE, tag, notice_descriptor(packet), absolute=True)
        elif kind == 1:
            case.entry(when, partition, FINISHED, tag, descriptor(0, packet), slot_words(packet), absolute=True)
        elif kind == 3:
            case.entry(when, 0, CONTROL, 0, TOP_ENABLE, absolute=True)
        elif (when, partition) not in cancels:
            tags = [e[3] for e in events if e[0] == when and e[1] == 2 and e[2] == partition]
            cancels[(when, partition)] = tags
            case.entry(when, partition, CANCEL, 0, data=tags, absolute=True)

    # the grouping must not depend on the matcher's scan and take times
    outcomes = []
    for margins in TIMING_MARGINS:
        matcher = top.WaitingMatcher(WAIT_HOLD, top_ctrl & TOP_NO_WAIT != 0, margins["scan"], margins["take"])
        for when, kind, partition, tag, packet in events:
            if kind == 0:
                matcher.notice(when, partition, tag, packet.aa_index, packet.channel, packet.timestamp)
            elif kind == 1:
                matcher.finished(when, partition, tag, packet)
        # the model keeps no_wait throughout, which gives the same groups because no notice follows the write
        for (when, partition), tags in cancels.items():
            matcher.cancel(when, partition, tags)
        groups = matcher.run()
        outcomes.append(([[(partition, slot) for partition, (slot, _) in group["copies"].items()] for group in groups],
                         len(matcher.late)))
        if len(outcomes) == 1:
            nominal = groups
            case.late_count = len(matcher.late)
    if any(outcome != outcomes[0] for outcome in outcomes):
        raise ValueError("wait case: the grouping depends on the timing margins: %s" % outcomes)

    # with no scan time the model closes each group when its rule first holds
    config = top.TopConfig(CRC_INITS, CHAN_INDEX)
    for group in nominal:
        copies = [(partition, packet) for partition, (_, packet) in group["copies"].items()]
        case.records.extend(top.combine(copies, config, header_truncated=True))
        closed = int(group["closed"]) % (1 << 20)
        case.windows.append([closed, (closed + RECORD_LATENCY) % (1 << 20)])
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    # wait and nowait take the same posts, with and without no_wait
    for name, make, seed_name in (("combine", combine_case, "combine"), ("matcher", matcher_case, "matcher"),
                                  ("stream", stream_case, "stream"),
                                  ("wait", lambda rng: wait_case(rng, TOP_ENABLE), "wait"),
                                  ("nowait", lambda rng: wait_case(rng, TOP_ENABLE | TOP_NO_WAIT), "wait")):
        case = make(random.Random(args.seed * 7919 + len(seed_name)))
        case.write(os.path.join(args.out, name + ".hex"))


if __name__ == "__main__":
    main()
