"""Writes the stimulus of the release 1.1 header-error runs under tests/cases/header_*."""

import importlib.util
import itertools
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from model import cases  # noqa: E402
from model import gfsk  # noqa: E402
from model import top  # noqa: E402
from model.partition import Partition  # noqa: E402

_spec = importlib.util.spec_from_file_location("eco_cases", os.path.join(ROOT, "eco", "cases.py"))
eco_cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(eco_cases)

HOLD_ZERO = 0x000
HOLD_RESET = 0x0C0
HOLD_TABLE = 0x200
HOLD_LONGEST = 0xFFF
CTRL_WAIT = 1
CTRL_NO_WAIT = 3

# what the bench does besides playing the samples
KIND_PLAIN = 0
KIND_STALL = 1
KIND_RESETS = 2

# the bench writes AA_THRESHOLD while it configures, well before the first address, and again after a core reset
THRESHOLD_FROM_S = 15e-6
RECONFIGURE_S = 40e-6

# A finished descriptor reaches the matcher about 1.2 us after the last sample of its packet reaches the pins, a
# notice about 1 us after the deciding frame's last sample. The grouping must not change over these spreads.
DESC_LATENCY_S = 1.2e-6
NOTICE_LATENCY_S = 1.0e-6
PERTURBATIONS = [
    {"desc": 0.0, "notice": 0.0, "stamp": 0, "scan": 0, "take": 4},
    {"desc": -0.6e-6, "notice": -0.5e-6, "stamp": -100, "scan": 0, "take": 4},
    {"desc": 1.0e-6, "notice": 1.0e-6, "stamp": 100, "scan": 560, "take": 20},
    {"desc": 0.0, "notice": 1.0e-6, "stamp": -100, "scan": 560, "take": 4},
    {"desc": 1.0e-6, "notice": -0.5e-6, "stamp": 100, "scan": 0, "take": 20},
]

# records must close this far apart so that the closing scan can't swap them
CLOSE_SPACING_S = 3e-6
# a record may arrive this long after the model's stream time: the closing scan of 16 groups and some slack
RECORD_MARGIN_S = 10e-6
# record latency after the last copy where no hold time or outvoted copy sets it
LATENCY_LIMIT_S = 30e-6

DECISION_TO_ADDRESS_SAMPLES = eco_cases.DECISION_TO_ADDRESS_SAMPLES
ATTEMPTS = 12


def length_bit(k):
    """PDU bit of payload length bit k."""
    return 8 + k


class HeardPacket(gfsk.Packet):
    """A packet as one receiver hears it, with chosen PDU bits inverted on the air."""

    def __init__(self, packet, positions):
        super().__init__(packet.access_address, packet.header, packet.payload, packet.crc_init, packet.channel_index,
                         packet.channel, packet.start_s, packet.index, packet.offset_hz)
        self.positions = list(positions)
        for position in positions:
            self.bits[40 + position] ^= 1

    def read_length(self):
        length = (self.header >> 8) & 0xFF
        for position in self.positions:
            if 8 <= position < 16:
                length ^= 1 << (position - 8)
        return length


def capture_bits(length):
    return min(16 + 8 * length + 24, 2048)


class Copy:
    def __init__(self, key, r, notice_n, notice):
        self.key = key
        self.r = r
        self.notice_n = notice_n
        self.notice = notice
        self.end_n = None
        self.packet = None
        self.sent = None
        self.source = None
        self.start = None


class HeaderCase(cases.Case):
    def __init__(self, name, seed, threshold, attempt, hold_time=HOLD_ZERO, control=CTRL_WAIT, kind=KIND_PLAIN,
                 latency_limit=True, spacing=CLOSE_SPACING_S):
        super().__init__("header_%s_t%d" % (name, threshold) if threshold else "header_" + name, seed + 100 * attempt)
        self.generator = "eco/header/cases.py"
        self.threshold_value = threshold
        for r, receiver in enumerate(self.receivers):
            receiver.rng = np.random.default_rng(5000 + 100 * attempt + 10 * threshold + r)
        # configure leaves HOLD_TIME at its reset value; the run writes header_hold itself
        self.hold_time = 0
        self.header_hold = hold_time
        self.top_ctrl = control
        self.kind = kind
        self.latency_limit = latency_limit
        self.spacing = spacing
        self.combine_options = {"header_truncated": True}
        self.sent = []
        self.stalls = []
        self.stop_kinds = [[] for _ in range(4)]
        self.core_release_s = []
        self.intents = []

    def threshold(self, r, n):
        t = self.receivers[r].sample_time(n) + cases.PLAY_START_S
        if not self.threshold_value or t < cases.PLAY_START_S + THRESHOLD_FROM_S:
            return 0
        for release in self.core_release_s:
            if release <= t < release + RECONFIGURE_S:
                return 0
        return self.threshold_value

    def core_release(self, time_s):
        super().core_release(time_s)
        for r in range(4):
            self.stop_kinds[r].append("core")
        self.core_release_s.append(self.events[-1][2] * 1e-12)

    def adc_release(self, r, time_s, stop_s=None):
        super().adc_release(r, time_s, stop_s)
        self.stop_kinds[r].append("adc")

    def hear(self, packet, wrong=None, receivers=(0, 1, 2, 3), snr_db=cases.HIGH_SNR_DB, delays=None, intent=None):
        """Sends the packet; receiver r in wrong hears the PDU bits wrong[r] inverted."""
        wrong = wrong or {}
        sources = {}
        for r in receivers:
            source = HeardPacket(packet, wrong[r]) if r in wrong else packet
            self.send(source, receivers=(r,), snr_db=snr_db, delays=delays)
            sources[r] = source
            read = source.read_length() if r in wrong else (packet.header >> 8) & 0xFF
            delay = cases.ANTENNA_DELAY_S[r] + (delays[r] if delays else 0.0)
            end = packet.aa_start_s + delay + (32 + capture_bits(read)) * gfsk.SYMBOL_S
            self.duration_s = max(self.duration_s, end + 40e-6)
        self.sent.append((packet, sources))
        if intent is not None:
            self.intents.append((packet, intent))
        return packet

    # bench time of receiver r's sample n, and core cycles from the release
    def bench_s(self, r, n):
        return self.edge_time(r, n)

    def cycle(self, t):
        return (t - self.release_s) / cases.CORE_PERIOD_S - 2

    def bench_of_cycle(self, cycle):
        return (cycle + 2) * cases.CORE_PERIOD_S + self.release_s

    def run_partitions(self, samples, count):
        """Every receiver's chain with notices; returns copies, cancels (r, n, keys) and drop counts."""
        config = cases.model_config(self)
        copies = []
        cancels = []
        drops = [0] * 4
        last_core = max(self.core_release_s, default=0.0)
        for r in range(4):
            starts = [self.edge_before(r, self.release_s) + 3] + self.restarts[r]
            stops = self.stops[r] + [count + 64]
            kinds = self.stop_kinds[r] + ["end"]
            for start, stop, kind in zip(starts, stops, kinds):
                partition = Partition(config, notices=True)
                open_copies = {}
                for n in range(start, stop):
                    config["threshold"] = self.threshold(r, n)
                    inside = 0 <= n < count
                    before = len(partition.capture.notices)
                    for packet in partition.push(int(samples[r][0][n]) if inside else 0,
                                                 int(samples[r][1][n]) if inside else 0):
                        copy = open_copies.pop(packet.slot)
                        copy.end_n = n
                        copy.packet = packet
                        partition.release(packet.slot)
                    for notice in partition.capture.notices[before:]:
                        copy = Copy((r, len(copies)), r, n, notice)
                        copies.append(copy)
                        open_copies[notice.slot] = copy
                if kind == "adc" and open_copies:
                    cancels.append((r, stop, [copy.key for copy in open_copies.values()]))
                if self.bench_s(r, start) >= last_core:
                    drops[r] += partition.capture.drop_count
        return copies, cancels, drops

    def find_source(self, copy):
        """The sent packet that a copy belongs to, or None for one that noise opened."""
        r = copy.r
        decided = self.receivers[r].sample_time(copy.notice_n)
        best = None
        for packet, sources in self.sent:
            source = sources.get(r)
            if source is None or source.channel != copy.notice.channel:
                continue
            if self.address_index(packet) != copy.notice.aa_index:
                continue
            address_end = source.aa_start_s + self.receivers[r].delay_of(source) + 32 * gfsk.SYMBOL_S
            distance = abs(decided - address_end)
            if distance < 12e-6 and (best is None or distance < best[0]):
                best = (distance, packet, source)
        return best

    def group(self, copies, cancels, perturbation):
        matcher = top.WaitingMatcher(self.header_hold, self.top_ctrl == CTRL_NO_WAIT, perturbation["scan"],
                                     perturbation["take"], [(self.cycle(a), self.cycle(b)) for a, b in self.stalls])
        for copy in copies:
            stamp = self.cycle(self.bench_s(copy.r, copy.start)) + perturbation["stamp"]
            stamp = int(round(stamp)) & (top.TIME_MODULUS - 1)
            notice_s = self.bench_s(copy.r, copy.notice_n) + NOTICE_LATENCY_S + perturbation["notice"]
            matcher.notice(self.cycle(notice_s), copy.r, copy.key, copy.notice.aa_index, copy.notice.channel, stamp)
            if copy.packet is not None:
                packet = copy.packet
                end_s = self.bench_s(copy.r, copy.end_n) + DESC_LATENCY_S + perturbation["desc"]
                matcher.finished(self.cycle(end_s), copy.r, copy.key,
                                 top.Packet(packet.aa_index, packet.channel, packet.soft, packet.length, packet.snr,
                                            packet.truncated, packet.overflow, stamp))
        for r, n, keys in cancels:
            matcher.cancel(self.cycle(self.bench_s(r, n) + 0.3e-6), r, keys)
        for release in self.core_release_s:
            matcher.reset(self.cycle(release - cases.CORE_RESET_S))
        records = matcher.run()
        return matcher, records

    def attach(self, samples, count):
        copies, cancels, drops = self.run_partitions(samples, count)
        if getattr(self, "one_frame", False):
            for r in range(4):
                frames = {copy.notice.decision_frame for copy in copies if copy.r == r}
                if len(frames) != 1:
                    raise ValueError("%s: receiver %d decides in frames %s" % (self.name, r, sorted(frames)))
        for copy in copies:
            found = self.find_source(copy)
            if found is None:
                # opened by noise: the first address sample is referred back from the deciding frame
                decided = copy.notice.decision_frame
                frame = [f for f in range(decided - 3, decided + 1) if f % 4 == copy.packet.phase][0] if copy.packet \
                    else decided
                copy.start = eco_cases.segment_start(self, copy.r, copy.notice_n) + 4 * frame \
                    - DECISION_TO_ADDRESS_SAMPLES
            else:
                copy.sent, copy.source = found[1], found[2]
                copy.start = self.receivers[copy.r].aa_sample(copy.source)
        by_key = {copy.key: copy for copy in copies}

        outcomes = []
        for perturbation in PERTURBATIONS:
            matcher, records = self.group(copies, cancels, perturbation)
            outcomes.append(([tuple(sorted(key for _, (key, _) in group["copies"].items())) for group in records],
                             sorted((partition, key) for _, partition, key, _ in matcher.late)))
            if perturbation is PERTURBATIONS[0]:
                nominal = (matcher, records)
        for outcome in outcomes[1:]:
            if outcome != outcomes[0]:
                raise ValueError("%s: the grouping depends on the timing margins: %s against %s"
                                 % (self.name, outcome, outcomes[0]))
        matcher, records = nominal
        self.check_slots(copies, cancels, matcher)

        last_core = max(self.core_release_s, default=0.0)
        self.late_count = len([1 for when, _, _, _ in matcher.late if self.bench_of_cycle(when) >= last_core])
        self.packet_counts = [len([c for c in copies if c.r == r and c.packet is not None
                                   and self.bench_s(r, c.end_n) >= last_core]) for r in range(4)]
        self.drop_counts = drops
        self.late_keys = {key for _, _, key, _ in matcher.late}
        self.expected = []
        for group in records:
            expected = cases.Expected(None, 0, combined=True)
            expected.predicted = {}
            for partition, (key, _) in group["copies"].items():
                copy = by_key[key]
                expected.copies |= 1 << partition
                expected.model[partition] = copy.packet
                expected.predicted[partition] = (self.bench_s(partition, copy.end_n), copy.start)
            expected.members = [by_key[key] for _, (key, _) in group["copies"].items()]
            expected.close_s = self.bench_of_cycle(group["closed"])
            expected.streamed_s = self.bench_of_cycle(group["streamed"])
            expected.last_end_s = max(self.bench_s(c.r, c.end_n) for c in expected.members)
            expected.hold_bound = group["hold_bound"]
            expected.rank = len(self.expected)
            self.expected.append(expected)
        self.copies = copies
        self.check_spacing()
        self.check_intents()

    def check_slots(self, copies, cancels, matcher):
        """The model releases every slot at once; the design holds it until the combiner or a late copy frees it."""
        for r in range(4):
            steps = []
            for copy in copies:
                if copy.r == r:
                    steps.append((self.cycle(self.bench_s(r, copy.notice_n)), 1))
            for when, partition, key in matcher.released:
                if partition == r:
                    steps.append((when, -1))
            for rr, n, keys in cancels:
                if rr == r:
                    steps.append((self.cycle(self.bench_s(r, n)), -len(keys)))
            held = 0
            for _, step in sorted(steps):
                held += step
                if held > 8:
                    raise ValueError("%s: receiver %d would hold more than 8 slots" % (self.name, r))

    def record_time(self, expected):
        # with no spacing asked for, the model's closing order stands and the gaps are not checked
        return expected.close_s if self.spacing else 1.0 + expected.rank

    def check_spacing(self):
        closes = sorted((e.close_s, e.members[0].notice.channel) for e in self.expected)
        for (a, first), (b, second) in zip(closes, closes[1:]):
            if b - a < self.spacing:
                raise ValueError("%s: groups on channels %d and %d close at %.1f us and %.1f us"
                                 % (self.name, first, second, (a - cases.PLAY_START_S) * 1e6,
                                    (b - cases.PLAY_START_S) * 1e6))

    def check_intents(self):
        """Each intended outcome is what the model gives: the copies of the packet's records, late copies, crc_ok."""
        for packet, intent in self.intents:
            records = [e for e in self.expected if any(c.sent is packet for c in e.members)]
            masks = sorted(e.copies for e in records)
            if "records" in intent and masks != sorted(intent["records"]):
                raise ValueError("%s: packet on channel %d at %.1f us leaves records %s, intended %s"
                                 % (self.name, packet.channel, packet.start_s * 1e6, [format(m, "04b") for m in masks],
                                    [format(m, "04b") for m in intent["records"]]))
            late = sum(1 << c.r for c in self.copies if c.key in self.late_keys and c.sent is packet)
            if late != intent.get("late", 0):
                raise ValueError("%s: packet on channel %d at %.1f us has late copies %s, intended %s"
                                 % (self.name, packet.channel, packet.start_s * 1e6, format(late, "04b"),
                                    format(intent.get("late", 0), "04b")))
            if "crc_ok" in intent:
                for expected in records:
                    record = cases.model_record(self, expected)
                    if (record[0] >> 21 & 1) != intent["crc_ok"] or (record[0] >> 22 & 1) != intent.get("truncated", 0):
                        raise ValueError("%s: packet on channel %d at %.1f us gives %s"
                                         % (self.name, packet.channel, packet.start_s * 1e6, describe(record[0])))

    def record_deadlines(self):
        """(deadline, last copy's end) of every record in stream order, in bench ns."""
        words = []
        for expected in sorted(self.expected, key=self.record_time):
            deadline = expected.streamed_s + RECORD_MARGIN_S
            latency = expected.streamed_s - expected.last_end_s
            if self.latency_limit and not expected.hold_bound and latency + RECORD_MARGIN_S > LATENCY_LIMIT_S:
                raise ValueError("%s: a record leaves %.1f us after its last copy" % (self.name, latency * 1e6))
            words += [int(round(deadline * 1e9)), int(round(expected.last_end_s * 1e9))]
        return words


def describe(word0):
    return "length %d copies %s crc_ok %d truncated %d" % (word0 & 0xFFF, format(word0 >> 17 & 0xF, "04b"),
                                                          word0 >> 21 & 1, word0 >> 22 & 1)


def write_header(case):
    words = [case.kind, case.header_hold, case.top_ctrl, case.late_count] + case.packet_counts + case.drop_counts
    words.append(len(case.expected))
    words += case.record_deadlines()
    with open(os.path.join(cases.OUTPUT, case.name, "header.hex"), "w") as out:
        out.write(cases.BANNER % case.generator)
        out.write("\n".join("%08x" % (w & 0xFFFFFFFF) for w in words) + "\n")


def all_but(r):
    return [n for n in range(4) if n != r]


def mask(receivers):
    return sum(1 << r for r in receivers)


ALL = 0xF


def one(threshold, attempt):
    """One copy of four with a length bit read wrong, each receiver in turn: short, long by bit 0 (the copy still
    joins), long by bit 2 and by bit 7 (outvoted, released late)."""
    case = HeaderCase("one", 41, threshold, attempt)
    for k in range(4):
        packet = case.packet(k, 4 + k, 10, 40e-6 + k * 15e-6)
        case.hear(packet, {k: [length_bit(7)]}, intent={"records": [mask(all_but(k))], "late": 1 << k, "crc_ok": 1})
    for j in range(4):
        start = 47.5e-6 + j * 15e-6
        short = case.packet(j, j, 26, start)
        case.hear(short, {j: [length_bit((1, 3, 4, 1)[j])]}, intent={"records": [ALL], "crc_ok": 1})
        wrong = (j + 1) % 4
        joins = case.packet(wrong, j, 12, start + 300e-6)
        case.hear(joins, {wrong: [length_bit(0)]}, intent={"records": [ALL], "crc_ok": 1})
        wrong = (j + 2) % 4
        outvoted = case.packet((j + 2) % 4, j, 9, start + 500e-6)
        case.hear(outvoted, {wrong: [length_bit(2)]}, intent={"records": [mask(all_but(wrong))], "late": 1 << wrong,
                                                              "crc_ok": 1})
    return case


def many(threshold, attempt):
    """Two of four copies wrong, all four wrong in different bits, a lone wrong copy, L = 0 read long, and errors in
    another header field, in two waves with the wrong receivers moved by two."""
    case = HeaderCase("many", 42, threshold, attempt)
    for wave, shift in enumerate((0, 2)):
        base = 40e-6 + wave * 420e-6

        def rx(r):
            return (r + shift) % 4

        # one short copy and one long by bit 3: the long one is outvoted by the two that agree
        packet = case.packet(0, 0, 22, base)
        case.hear(packet, {rx(0): [length_bit(1)], rx(2): [length_bit(3)]},
                  intent={"records": [mask(all_but(rx(2)))], "late": 1 << rx(2), "crc_ok": 1})
        # two long copies: the first joins, and then the agreeing pair outvotes the second
        packet = case.packet(1, 1, 8, base + 20e-6)
        case.hear(packet, {rx(1): [length_bit(2)], rx(3): [length_bit(0)]},
                  intent={"records": [mask(all_but(rx(1)))], "late": 1 << rx(1), "crc_ok": 1})
        # every copy wrong in a bit of its own: the group waits for all four, and the longest carries the record
        packet = case.packet(2, 2, 22, base + 40e-6)
        case.hear(packet, {rx(0): [length_bit(0)], rx(1): [length_bit(1)], rx(2): [length_bit(2)],
                           rx(3): [length_bit(3)]}, intent={"records": [ALL], "crc_ok": 1})
        # a copy heard alone leaves with its own length and fails CRC
        packet = case.packet(3, 3, 9, base + 80e-6)
        case.hear(packet, {rx(1): [length_bit(2)]}, receivers=(rx(1),), intent={"records": [1 << rx(1)], "crc_ok": 0})
        packet = case.packet(0, 4, 12, base + 135e-6)
        case.hear(packet, {rx(3): [length_bit(3)]}, receivers=(rx(3),), intent={"records": [1 << rx(3)], "crc_ok": 0})
        # an empty PDU can only read long
        packet = case.packet(1, 5, 0, base + 100e-6)
        case.hear(packet, {rx(2): [length_bit(0)]}, intent={"records": [ALL], "crc_ok": 1})
        # errors in the low header byte leave every capture length as it is
        packet = case.packet(2, 6, 12, base + 120e-6)
        case.hear(packet, {rx(3): [4], rx(1): [0]}, intent={"records": [ALL], "crc_ok": 1})
    # an empty PDU read long by bit 7 captures 1,064 soft bits and is outvoted
    packet = case.packet(3, 7, 0, 150e-6)
    case.hear(packet, {0: [length_bit(7)]}, intent={"records": [0b1110], "late": 0b0001, "crc_ok": 1})
    return case


def window(threshold, attempt):
    """Copies 3.5 us apart wait for each other, copies 4.5 us apart form groups of their own."""
    case = HeaderCase("window", 43, threshold, attempt)
    plan = [(0, (0.0, 0.0, 3.5e-6, 3.5e-6), 3, [ALL]),
            (2, (0.0, 0.0, 0.0, 4.5e-6), 0, [0b0111, 0b1000]),
            (4, (3.5e-6, 3.5e-6, 0.0, 0.0), 1, [ALL]),
            (6, (4.5e-6, 0.0, 0.0, 0.0), 3, [0b1110, 0b0001])]
    for k, (channel, delays, wrong, records) in enumerate(plan):
        packet = case.packet(k, channel, 12, 40e-6 + k * 20e-6)
        case.hear(packet, {wrong: [length_bit(2 + k % 2)]}, delays=list(delays),
                  intent={"records": records, "crc_ok": 1})
    return case


def hold(threshold, attempt):
    """HOLD_TIME 0xFFF: a group that waits past the 16-bit wrap of its hold count, one that the hold closes, and a
    short copy that the hold keeps waiting."""
    case = HeaderCase("hold", 44, threshold, attempt, hold_time=HOLD_LONGEST)
    packet = case.packet(0, 0, 0, 40e-6)
    case.hear(packet, {1: [length_bit(4)], 2: [length_bit(6)], 3: [length_bit(7)]},
              intent={"records": [ALL], "crc_ok": 1})
    packet = case.packet(1, 1, 4, 60e-6)
    case.hear(packet, intent={"records": [ALL], "crc_ok": 1})
    packet = case.packet(2, 2, 12, 300e-6)
    case.hear(packet, {0: [length_bit(2)]}, intent={"records": [ALL], "crc_ok": 1})
    return case


def resets(threshold, attempt):
    """Receiver 2's ADC reset while a group waits for its copy, the AXI4-Lite reset while another waits, receiver 2
    held in reset across two packets, and the core reset while a group waits."""
    case = HeaderCase("resets", 45, threshold, attempt, kind=KIND_RESETS)
    packet = case.packet(0, 1, 12, 40e-6)
    case.hear(packet, {0: [length_bit(2)]}, intent={"records": [0b1011], "crc_ok": 1})
    case.adc_release(2, 200e-6)

    packet = case.packet(1, 3, 12, 260e-6)
    case.hear(packet, {1: [length_bit(3)]}, intent={"records": [ALL], "crc_ok": 1})
    case.mark(400e-6)

    case.mark(480e-6)
    case.adc_release(2, 640e-6, stop_s=480e-6)
    packet = case.packet(2, 5, 4, 500e-6)
    case.hear(packet, receivers=(0, 1, 3), intent={"records": [0b1011], "crc_ok": 1})
    packet = case.packet(3, 6, 12, 520e-6)
    case.hear(packet, {0: [length_bit(2)]}, receivers=(0, 1, 3), intent={"records": [0b1011], "crc_ok": 1})

    packet = case.packet(0, 2, 12, 720e-6)
    case.hear(packet, {3: [length_bit(2)]}, intent={"records": []})
    case.core_release(880e-6)

    packet = case.packet(1, 4, 12, 960e-6)
    case.hear(packet, {2: [length_bit(2)]}, intent={"records": [ALL], "crc_ok": 1})
    return case


def no_wait(threshold, attempt):
    """TOP_CTRL 3: groups close on the hold time alone and the records are release 1.0's."""
    case = HeaderCase("no_wait", 46, threshold, attempt, hold_time=HOLD_RESET, control=CTRL_NO_WAIT,
                      latency_limit=False)
    packet = case.packet(0, 0, 26, 40e-6)
    case.hear(packet, {0: [length_bit(3)]}, intent={"records": [0b0001, 0b1110]})
    packet = case.packet(1, 1, 9, 60e-6)
    case.hear(packet, {1: [length_bit(2)]}, intent={"records": [0b1101, 0b0010]})
    packet = case.packet(2, 2, 12, 80e-6)
    case.hear(packet, {2: [length_bit(0)]}, intent={"records": [ALL], "crc_ok": 1})
    packet = case.packet(3, 3, 0, 100e-6)
    case.hear(packet, {3: [length_bit(7)]}, intent={"records": [0b0111, 0b1000]})
    return case


def table(threshold, attempt):
    """A group that waits for its last copy while fifteen one-copy groups fill the table: the copy joins."""
    case = HeaderCase("table", 47, threshold, attempt, hold_time=HOLD_TABLE)
    packet = case.packet(0, 0, 22, 40e-6)
    case.hear(packet, {1: [length_bit(1)], 2: [length_bit(0)], 3: [length_bit(3)]},
              intent={"records": [ALL], "crc_ok": 1})
    for k in range(15):
        r = k % 4
        single = case.packet(r, 1 + k // 4, 0, 300e-6 + 3.5e-6 * k - 82e-6)
        case.hear(single, receivers=(r,), intent={"records": [1 << r], "crc_ok": 1})
    return case


def stall(threshold, attempt):
    """The host stalled while 24 one-copy groups fill the output buffer and the table, across two packets 190 us apart
    on one channel."""
    case = HeaderCase("stall", 48, threshold, attempt, kind=KIND_STALL, latency_limit=False, spacing=0.0)
    for k in range(24):
        r = k % 4
        single = case.packet(r, k // 4, 0, 40e-6 + 3.5e-6 * k)
        case.hear(single, receivers=(r,), intent={"records": [1 << r], "crc_ok": 1})
    for start in (130e-6, 320e-6):
        packet = case.packet(0, 7, 2, start)
        case.hear(packet, intent={"records": [ALL], "crc_ok": 1})
    case.mark(460e-6)
    case.stalls.append((0.0, cases.PLAY_START_S + 460e-6))
    case.duration_s = max(case.duration_s, 520e-6)
    return case


def frame(threshold, attempt):
    """Eight channels decide in one frame on every receiver, each packet with a short copy on one receiver."""
    case = HeaderCase("frame", 49, threshold, attempt)
    case.one_frame = True
    short_bits = (1, 0, 2, 0, 1, 0, 3, 0)
    # half a frame later than a round start, so that every channel's window ends in the same frame
    for channel in range(8):
        packet = case.packet(channel % 4, channel, 2 + channel, 40.125e-6)
        case.hear(packet, {channel % 4: [length_bit(short_bits[channel])]}, intent={"records": [ALL], "crc_ok": 1})
    return case


def saturation(threshold, attempt):
    """Eight busy channels on all four receivers, packets 150 us apart on each, one copy read long by bit 7."""
    case = HeaderCase("saturation", 50, threshold, attempt)
    closes = []
    long_done = False
    for channel in range(8):
        t = 40e-6 + channel * 18.75e-6
        while t < 1100e-6:
            for _ in range(64):
                length = int(case.rng.integers(0, 38)) if case.rng.random() < 0.7 else int(case.rng.integers(38, 80))
                end = t + (40 + 16 + 8 * length + 24) * 1e-6
                outvoted = not long_done and channel == 3 and length < 100
                close = end + ((0.5 * (32 + 16 + 8 * length + 24) + 1536) * cases.CORE_PERIOD_S if outvoted else 0.0)
                if all(abs(close - other) > 5e-6 for other in closes):
                    break
            else:
                raise ValueError("saturation: no length fits between the other records")
            closes.append(close)
            packet = case.packet(int(case.rng.integers(0, 4)), channel, length, t)
            if outvoted:
                case.hear(packet, {1: [length_bit(7)]}, intent={"records": [0b1101], "late": 0b0010, "crc_ok": 1})
                long_done = True
            else:
                case.hear(packet)
            t = end + 150e-6
    return case


def long_packets(threshold, attempt):
    """A 2,048-bit packet with one copy short and one read past the slot, a 124-byte packet read long by bit 7 on one
    receiver, and one read long on two weak receivers that the group waits for, so that two truncated copies join a
    record that is not truncated."""
    case = HeaderCase("long_packets", 51, threshold, attempt)
    packet = case.packet(0, 0, 251, 40e-6)
    case.hear(packet, {1: [length_bit(0)], 3: [length_bit(2)]}, intent={"records": [ALL], "crc_ok": 1})
    packet = case.packet(1, 2, 124, 60e-6)
    case.hear(packet, {2: [length_bit(7)]}, intent={"records": [0b1011], "late": 0b0100, "crc_ok": 1})
    # the strong copies disagree (receiver 2 reads short), so the group waits for both truncated copies
    packet = case.packet(2, 4, 124, 80e-6)
    case.hear(packet, {1: [length_bit(7)], 2: [length_bit(2)], 3: [length_bit(7)]}, snr_db=[30.0, 20.0, 30.0, 20.0],
              intent={"records": [ALL], "crc_ok": 1})
    return case


def pairs(threshold, attempt):
    """Two copies agree, a third reads bit 4 or bit 7 long and is outvoted, and the fourth receiver misses the
    packet, for every pair of receivers, so that each pair's agreement closes a group early on its own."""
    case = HeaderCase("pairs", 52, threshold, attempt)
    for k, (a, b) in enumerate(itertools.combinations(range(4), 2)):
        late = [r for r in range(4) if r not in (a, b)][k % 2]
        packet = case.packet(k % 4, k, 10 + k, 40e-6 + k * 15e-6)
        case.hear(packet, {late: [length_bit((4, 7)[k % 2])]}, receivers=(a, b, late),
                  intent={"records": [mask((a, b))], "late": 1 << late, "crc_ok": 1})
    return case


BUILDERS = [one, many, window, hold, resets, no_wait, table, stall, frame, saturation, long_packets, pairs]


def build(builder, threshold):
    for attempt in range(ATTEMPTS):
        try:
            case = builder(threshold, attempt)
            exact = cases.write_case(case)
            write_header(case)
            return case, exact, attempt
        except ValueError as error:
            print("%s at threshold %d, attempt %d: %s" % (builder.__name__, threshold, attempt, error))
    raise SystemExit("%s at threshold %d: no attempt gave a usable case" % (builder.__name__, threshold))


def main():
    names = sys.argv[1:]
    if names[:1] == ["--output"]:
        cases.OUTPUT = names[1]
        names = names[2:]
    for builder in BUILDERS:
        for threshold in (0, 3):
            case_name = "header_%s%s" % (builder.__name__, "_t3" if threshold else "")
            if names and builder.__name__ not in names and case_name not in names:
                continue
            case, exact, attempt = build(builder, threshold)
            latencies = [e.streamed_s - e.last_end_s for e in case.expected]
            print("%-24s %8.1f us %3d records, %3d with exact SNR, %d late, latency %.1f to %.1f us, attempt %d"
                  % (case.name, case.duration_s * 1e6, len(case.expected), exact, case.late_count,
                     min(latencies) * 1e6, max(latencies) * 1e6, attempt))


if __name__ == "__main__":
    main()
