"""Writes the stimulus of the split_length, offset_recovery and table_full runs under tests/cases/."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import cases  # noqa: E402
from model import gfsk  # noqa: E402
from model import top  # noqa: E402
from model.partition import Partition  # noqa: E402

KIND_SPLIT_LENGTH = 1
KIND_OFFSET_RECOVERY = 2
KIND_TABLE_FULL = 3

FAULT_PLAN_SLOTS = 32
RESET_HOLD_TIME = 0x0C0
ENABLE = 1
NO_WAIT = 2

# a finished descriptor reaches the matcher about 1.2 us after its last sample, a notice about 1 us after its frame
DESC_LATENCY_S = 1.2e-6
NOTICE_LATENCY_S = 1.0e-6
TIMINGS = [
    {"desc": 0.0, "notice": 0.0, "stamp": 0, "scan": 0, "take": 4},
    {"desc": -0.6e-6, "notice": -0.5e-6, "stamp": -100, "scan": 0, "take": 4},
    {"desc": 1.0e-6, "notice": 1.0e-6, "stamp": 100, "scan": 560, "take": 20},
]

# Records of free order are listed after the others in expect.hex at nominal close times 1 s apart, to pass the
# check that records close at least 3 us apart. The bench takes them in any order.
UNORDERED_SPACING_S = 1.0

RECORD_SPACING_S = 4e-6

LENGTH_BIT_2 = 10


class HeardPacket(gfsk.Packet):
    """A packet as one receiver hears it, with chosen PDU bits inverted on the air."""

    def __init__(self, packet, positions):
        super().__init__(packet.access_address, packet.header, packet.payload, packet.crc_init, packet.channel_index,
                         packet.channel, packet.start_s, packet.index, packet.offset_hz)
        for position in positions:
            self.bits[40 + position] ^= 1


class Tone:
    """An unmodulated carrier with a square envelope, played like a packet."""

    def __init__(self, channel, offset_hz, start_s, duration_s):
        self.channel = channel
        self.offset_hz = offset_hz
        self.start_s = start_s
        self.bits = [0] * int(round(duration_s / gfsk.SYMBOL_S))

    @property
    def end_s(self):
        return self.start_s + len(self.bits) * gfsk.SYMBOL_S

    def envelope(self, t):
        return ((t >= 0.0) & (t < len(self.bits) * gfsk.SYMBOL_S)).astype(float)

    def phase(self, t):
        return 0.0 * t


class Copy:
    def __init__(self, r, notice_n, notice):
        self.r = r
        self.notice_n = notice_n
        self.notice = notice
        self.end_n = None
        self.packet = None
        self.sent = None
        self.start = None


class Sent:
    def __init__(self, packet, sources, note):
        self.packet = packet
        self.sources = sources
        self.note = note
        self.copies = sum(1 << r for r in sources)


class FaultCase(cases.Case):
    def __init__(self, name, seed, kind, noise=None):
        super().__init__(name, seed, noise=noise)
        self.generator = "model/fault_cases.py"
        self.kind = kind
        # configure leaves HOLD_TIME at its reset value
        self.hold_time = 0
        self.top_ctrl = ENABLE
        self.combine_options = {"header_truncated": True}
        self.sent = []
        self.watched = []
        self.stall_end_s = None
        self.unordered = set()
        self.droppable = False
        self.posted_by_stall = None

    def hear(self, packet, receivers=(0, 1, 2, 3), wrong=None, amplitude=None, note=""):
        """Sends the packet to the receivers. Receiver r in wrong hears the PDU bits listed in wrong[r] inverted."""
        wrong = wrong or {}
        sources = {}
        for r in receivers:
            source = HeardPacket(packet, wrong[r]) if r in wrong else packet
            receiver = self.receivers[r]
            level = amplitude or gfsk.amplitude_for_snr(cases.HIGH_SNR_DB, receiver.noise_rms)
            receiver.hear(source, level, cases.ANTENNA_PHASE[r], cases.ANTENNA_DELAY_S[r])
            sources[r] = source
        self.duration_s = max(self.duration_s, packet.end_s + 40e-6)
        sent = Sent(packet, sources, note)
        self.sent.append(sent)
        return sent

    def tone(self, r, channel, offset_hz, start_s, duration_s, amplitude):
        tone = Tone(channel, offset_hz, start_s, duration_s)
        self.receivers[r].hear(tone, amplitude, cases.ANTENNA_PHASE[r], cases.ANTENNA_DELAY_S[r])
        return tone

    # core cycles from the release, and back to bench time
    def cycle(self, t):
        return (t - self.release_s) / cases.CORE_PERIOD_S - 2

    def bench_of_cycle(self, cycle):
        return (cycle + 2) * cases.CORE_PERIOD_S + self.release_s

    def run_partitions(self, samples, count):
        config = cases.model_config(self)
        copies = []
        for r in range(4):
            partition = Partition(config, notices=True)
            open_copies = {}
            for n in range(self.edge_before(r, self.release_s) + 3, count + 64):
                inside = 0 <= n < count
                before = len(partition.capture.notices)
                for packet in partition.push(int(samples[r][0][n]) if inside else 0,
                                             int(samples[r][1][n]) if inside else 0):
                    copy = open_copies.pop(packet.slot)
                    copy.end_n = n
                    copy.packet = packet
                    partition.release(packet.slot)
                for notice in partition.capture.notices[before:]:
                    copy = Copy(r, n, notice)
                    copies.append(copy)
                    open_copies[notice.slot] = copy
        return copies

    def find_sent(self, copy):
        r = copy.r
        decided = self.receivers[r].sample_time(copy.notice_n)
        best = None
        for sent in self.sent:
            source = sent.sources.get(r)
            if source is None or source.channel != copy.notice.channel:
                continue
            if self.address_index(sent.packet) != copy.notice.aa_index:
                continue
            address_end = source.aa_start_s + self.receivers[r].delay_of(source) + 32 * gfsk.SYMBOL_S
            distance = abs(decided - address_end)
            if distance < 12e-6 and (best is None or distance < best[0]):
                best = (distance, sent)
        return None if best is None else best[1]

    def group(self, copies, timing):
        stalls = [(0.0, self.cycle(self.stall_end_s))] if self.stall_end_s else []
        matcher = top.WaitingMatcher(self.hold_time or RESET_HOLD_TIME, bool(self.top_ctrl & NO_WAIT), timing["scan"],
                                     timing["take"], stalls)
        for key, copy in enumerate(copies):
            stamp = int(round(self.cycle(self.edge_time(copy.r, copy.start)) + timing["stamp"]))
            stamp &= top.TIME_MODULUS - 1
            notice_s = self.edge_time(copy.r, copy.notice_n) + NOTICE_LATENCY_S + timing["notice"]
            matcher.notice(self.cycle(notice_s), copy.r, key, copy.notice.aa_index, copy.notice.channel, stamp)
            packet = copy.packet
            end_s = self.edge_time(copy.r, copy.end_n) + DESC_LATENCY_S + timing["desc"]
            matcher.finished(self.cycle(end_s), copy.r, key,
                             top.Packet(packet.aa_index, packet.channel, packet.soft, packet.length, packet.snr,
                                        packet.truncated, packet.overflow, stamp))
        records = matcher.run()
        return [sorted(key for key, _ in group["copies"].values()) for group in records], records, matcher

    def attach(self, samples, count):
        copies = [copy for copy in self.run_partitions(samples, count) if copy.packet is not None]
        for copy in copies:
            copy.sent = self.find_sent(copy)
            if copy.sent is None:
                self.unexpected(copy.r, copy.end_n, copy.packet)
            copy.start = self.receivers[copy.r].aa_sample(copy.sent.sources[copy.r])

        # one record per packet, with a copy from every receiver that heard it
        rule = []
        for sent in self.sent:
            keys = sorted(key for key, copy in enumerate(copies) if copy.sent is sent)
            found = {copies[key].r for key in keys}
            if len(found) != len(keys):
                raise ValueError("%s: a receiver posts two copies of %s" % (self.name, sent.note))
            missed = sorted(set(sent.sources) - found)
            if missed:
                raise ValueError("%s: the partition model misses %s on receivers %s" % (self.name, sent.note, missed))
            rule.append(keys)

        # the reference model's matcher must give the rule's records over the timing spread
        nominal = None
        for timing in TIMINGS:
            grouping, records, matcher = self.group(copies, timing)
            if sorted(grouping) != sorted(rule) or matcher.late:
                split = [g for g in grouping if g not in rule]
                raise ValueError("%s: the reference matcher leaves records %s where the rule gives one per packet"
                                 % (self.name, ["%s %s" % (copies[g[0]].sent.note,
                                                           format(sum(1 << copies[k].r for k in g), "04b"))
                                                for g in split]))
            if nominal is None:
                nominal = records

        self.expected = []
        for group in nominal:
            members = [copies[key] for key, _ in group["copies"].values()]
            sent = members[0].sent
            expected = cases.Expected(sent.packet, 0, droppable=self.droppable, heard=dict(sent.sources))
            for copy in members:
                expected.copies |= 1 << copy.r
                expected.model[copy.r] = copy.packet
            expected.close_s = self.bench_of_cycle(group["closed"])
            expected.rank = len(self.expected)
            expected.sent = sent
            self.expected.append(expected)

        if self.stall_end_s:
            self.posted_by_stall = [len([c for c in copies if c.r == r
                                         and self.edge_time(r, c.end_n) + DESC_LATENCY_S < self.stall_end_s])
                                    for r in range(4)]

    def record_time(self, expected):
        if expected.sent in self.unordered:
            return UNORDERED_SPACING_S * (1 + expected.rank)
        return expected.close_s

    def plan_words(self, ordered):
        """fault.hex: kind, TOP_CTRL, records, first record of free order, watched packets, descriptors posted in the
        stall."""
        unordered = [k for k, e in enumerate(ordered) if e.sent in self.unordered]
        first_free = unordered[0] if unordered else len(ordered)
        if unordered and unordered != list(range(first_free, len(ordered))):
            raise ValueError("%s: the records of free order are not the last ones" % self.name)
        words = [self.kind, self.top_ctrl, len(ordered), first_free, len(self.watched)]
        for sent in self.watched:
            expected = [e for e in ordered if e.sent is sent]
            if len(expected) != 1 or expected[0].copies != sent.copies:
                raise ValueError("%s: %s is expected as %d records" % (self.name, sent.note, len(expected)))
            words += [sent.packet.channel | self.address_index(sent.packet) << 3, sent.copies]
        words += self.posted_by_stall or [0] * 4
        if len(words) > FAULT_PLAN_SLOTS:
            raise ValueError("%s: the plan is longer than the bench holds" % self.name)
        return words


def write_fault_case(case):
    # a case that the checks below refuse is left without a plan, so the bench can't run it
    plan = os.path.join(cases.OUTPUT, case.name, "fault.hex")
    if os.path.exists(plan):
        os.remove(plan)
    exact = cases.write_case(case)
    ordered = sorted(case.expected, key=case.record_time)
    for expected in ordered:
        record, _ = cases.expected_record(case, expected)
        packet = expected.packet
        length = 16 + 8 * ((packet.header >> 8) & 0xFF) + 24
        if (record[0] & 0xFFF) != length or not record[0] >> 21 & 1 or record[0] >> 17 & 0xF != expected.copies:
            raise ValueError("%s: %s gives record %08x" % (case.name, expected.sent.note, record[0]))
    with open(plan, "w") as out:
        out.write(cases.BANNER % case.generator)
        out.write("\n".join("%08x" % w for w in case.plan_words(ordered)) + "\n")
    return exact


def split_length():
    """One packet, L = 20, on all four receivers with receiver 0 reading length bit 2 inverted, then the same with
    the wrong copy on receivers 1, 2 and 3."""
    case = FaultCase("split_length", 61, KIND_SPLIT_LENGTH)
    packet = case.packet(0, 4, 20, 40e-6)
    case.watched.append(case.hear(packet, wrong={0: [LENGTH_BIT_2]}, note="the packet on channel 4"))
    for r in (1, 2, 3):
        packet = case.packet(r, 4 + r, 20, 240e-6 + 40e-6 * r)
        note = "the packet on channel %d" % packet.channel
        case.watched.append(case.hear(packet, wrong={r: [LENGTH_BIT_2]}, note=note))
    return case


def offset_recovery(trials=10):
    """Each receiver alone: a carrier 300 to 380 kHz off one side of a channel's centre for 12 us, then a packet 30 to
    90 kHz off the other side, L = 2 to 11, alternating sides and changing channel from packet to packet."""
    case = FaultCase("offset_recovery", 62, KIND_OFFSET_RECOVERY, noise=[2.0] * 4)
    # a missing record fails in the run's own check, and check_record goes on comparing the others past it
    case.droppable = True
    ends = []
    for r in range(4):
        t = 12e-6 + 4.5e-6 * r
        channels = case.rng.permutation(8)
        for j in range(trials):
            channel = int(channels[j % 8])
            side = -1 if j % 2 else 1
            carrier = -side * float(case.rng.uniform(300e3, 380e3))
            offset = side * float(case.rng.uniform(30e3, 90e3))
            length = int(case.rng.integers(2, 12))
            burst_s = 12e-6 + gfsk.RAMP_SYMBOLS * gfsk.SYMBOL_S + (40 + 16 + 8 * length + 24) * gfsk.SYMBOL_S
            # packet ends 4 us apart, so that the records leave in a known order
            while any(abs(t + burst_s - end) < RECORD_SPACING_S for end in ends):
                t += 1e-6
            ends.append(t + burst_s)
            case.tone(r, channel, carrier, t, 12e-6, 300.0)
            packet = case.packet(int(case.rng.integers(0, 4)), channel, length,
                                 t + 12e-6 + gfsk.RAMP_SYMBOLS * gfsk.SYMBOL_S, 0.5, offset)
            note = ("receiver %d's packet on channel %d at %.1f us (carrier %+.0f kHz, packet %+.0f kHz, L %d)"
                    % (r, channel, packet.start_s * 1e6, carrier / 1e3, offset / 1e3, length))
            case.hear(packet, receivers=(r,), amplitude=300.0, note=note)
            t = packet.end_s + 18e-6
    return case


def table_full():
    """The host stalled: nine one-copy packets on receiver 3 fill the output buffer and the combiner, sixteen
    2,048-bit packets fill the group table, the last of them on receiver 3 waiting for an entry, then packet X on
    receivers 0 and 3 and eleven one-copy packets on receivers 0 to 2 queue behind them. The host then takes the
    stream."""
    case = FaultCase("table_full", 63, KIND_TABLE_FULL)
    # Groups close on a hold of 128 cycles alone, well under the 268 cycles of a 2,048-bit combine, so X's second
    # copy joins only if it is taken in the fetch turns right after X opens, not after another entry is freed.
    # With the wait, X would keep its entry for the copy under way and leave whole, only later.
    case.top_ctrl = ENABLE | NO_WAIT
    case.hold_time = 0x008
    for k in range(9):
        packet = case.packet(3, k % 8, 2, 12e-6 + 70e-6 * k)
        case.hear(packet, receivers=(3,), note="L = 2 packet %d on receiver 3" % k)
    start = packet.end_s + 10e-6

    for k in range(16):
        r = k % 4
        packet = case.packet(r, k // 4, 251, start + 3.5e-6 * k)
        last = case.hear(packet, receivers=(r,), note="2,048-bit packet %d on receiver %d" % (k, r))
    case.unordered.add(last)
    full_s = packet.end_s + 30e-6

    packet = case.packet(0, 5, 2, packet.end_s + 5e-6)
    x = case.hear(packet, receivers=(0, 3), note="packet X")
    case.watched.append(x)
    case.unordered.add(x)

    k = 0
    for r, channels in ((0, (4, 6, 7)), (1, (4, 5, 6, 7)), (2, (4, 5, 6, 7))):
        for channel in channels:
            packet = case.packet(r, channel, 2, x.packet.start_s + 6e-6 + 3.5e-6 * k)
            note = "receiver %d's packet on channel %d" % (r, channel)
            case.unordered.add(case.hear(packet, receivers=(r,), note=note))
            k += 1

    case.mark(full_s)
    case.stall_end_s = cases.PLAY_START_S + packet.end_s + 5e-6
    case.mark(packet.end_s + 5e-6)
    return case


BUILDERS = [split_length, offset_recovery, table_full]


def main():
    names = sys.argv[1:]
    if names[:1] == ["--output"]:
        cases.OUTPUT = names[1]
        names = names[2:]
    for builder in BUILDERS:
        if names and builder.__name__ not in names:
            continue
        case = builder()
        exact = write_fault_case(case)
        print("%-16s %8.1f us %3d records, %3d with exact SNR" % (case.name, case.duration_s * 1e6,
                                                                 len(case.expected), exact))


if __name__ == "__main__":
    main()
