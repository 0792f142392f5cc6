"""Writes the stimulus of the ECO design's bit-error threshold runs under tests/cases/."""

import functools
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import ble  # noqa: E402
from model import cases  # noqa: E402
from model import gfsk  # noqa: E402
from model.partition import Partition  # noqa: E402

# partition n's threshold in step j; every row and column holds 0 to 3, and partition j has threshold j in step j
ROTATION = [[0, 2, 3, 1],
            [3, 1, 0, 2],
            [1, 3, 2, 0],
            [2, 0, 1, 3]]

STEP_S = 90e-6
PHASE_START_S = 20e-6
STAGGER_S = 3.5e-6

# The bench writes a step's four registers within 8 us of its mark, and the detector applies them from the
# next frame, whose samples entered up to about 2.5 us before the write.
WRITE_SPREAD_S = 8e-6
PIPELINE_S = 3e-6
AA_END_GUARD_S = 12e-6

# first address sample of a decision: 4 samples a frame, less the candidate symbol's 127 channel samples and the
# channelizer's delay, measured over the threshold run's packets (532 to 537)
DECISION_TO_ADDRESS_SAMPLES = 535
GROUP_S = 2e-6

# an address that reaches its own history 2 symbols early within 3 bits, and address 0 with 3 bits inverted
SELF_SHIFTED = 0x08155555
CLOSE_BITS = (5, 13, 22)

ATTEMPTS = 24


def address_bits(address):
    return [(address >> k) & 1 for k in range(32)]


def early_open_chance(sent, table_entry, threshold):
    """(shift, known differing bits, unknown bits, chance) where the history shift symbols before sent's address
    ends, over the preamble and the unknown air bits before it, lies within threshold bits of table_entry."""
    air = address_bits(sent)
    entry = address_bits(table_entry)
    preamble = [air[0] ^ 1 ^ ((7 - k) & 1) for k in range(8)]
    found = []
    for shift in range(1, 32):
        known = 0
        unknown = 0
        for j in range(32):
            i = j - shift
            if i < -8:
                unknown += 1
                continue
            bit = air[i] if i >= 0 else preamble[i + 8]
            known += bit != entry[j]
        if known <= threshold:
            chance = sum(math.comb(unknown, e) for e in range(threshold - known + 1)) / 2 ** unknown
            found.append((shift, known, unknown, chance))
    return found


def table_report(table):
    """Lines for each pair of addresses that reaches an early open at threshold 1 to 3 with a chance over 1e-6."""
    lines = []
    for threshold_value in (1, 2, 3):
        for sent in table:
            for entry in table:
                for shift, known, unknown, chance in early_open_chance(sent, entry, threshold_value):
                    if chance > 1e-6:
                        lines.append("threshold %d: 0x%08X sent, 0x%08X enabled, %d symbols early, %d known and %d "
                                     "unknown bits, chance %.2e" % (threshold_value, sent, entry, shift, known,
                                                                    unknown, chance))
    return lines


def segment_start(case, r, n):
    """The first sample kept by receiver r's chain that posts at sample n."""
    starts = [case.edge_before(r, case.release_s) + 3] + case.restarts[r]
    return max(start for start in starts if start <= n)


def collect_predicted(case, r, n, packet):
    """A packet that no sent packet accounts for becomes a record of the model's own, with its copies grouped."""
    frame = [f for f in range(packet.decision_frame - 3, packet.decision_frame + 1) if f % 4 == packet.phase][0]
    start = segment_start(case, r, n) + 4 * frame - DECISION_TO_ADDRESS_SAMPLES
    start_s = case.receivers[r].sample_time(start)
    for expected in case.predicted:
        first = expected.model[min(expected.model)]
        if (first.channel == packet.channel and first.aa_index == packet.aa_index and r not in expected.model
                and abs(expected.address_s - start_s) < GROUP_S):
            break
    else:
        expected = cases.Expected(None, 0, combined=True)
        expected.predicted = {}
        expected.address_s = start_s
        case.predicted.append(expected)
        case.expected.append(expected)
    expected.copies |= 1 << r
    expected.model[r] = packet
    expected.predicted[r] = (case.receivers[r].sample_time(n), start)


def plan_threshold(case, r, n):
    """The last step before sample n, or 0 after a later core reset."""
    t = case.receivers[r].sample_time(n)
    value = 0
    latest = None
    for time_s, values in case.plan:
        start = time_s + case.plan_delay_s
        if start <= t and (latest is None or start > latest):
            latest = start
            value = values[r]
    for release in case.core_releases:
        if release <= t and (latest is None or release > latest):
            latest = release
            value = 0
    return value


def make_eco(case, predict=False):
    """Gives a case the AA_THRESHOLD plan and, with predict, records for packets that the model alone gives."""
    case.generator = "eco/cases.py"
    case.plan = []
    case.core_releases = []
    case.plan_delay_s = 0.0
    case.spread_s = (PIPELINE_S, WRITE_SPREAD_S)
    case.sent = []
    case.predicted = []
    case.threshold = functools.partial(plan_threshold, case)
    if predict:
        case.unexpected = functools.partial(collect_predicted, case)
    return case


class ThresholdCase(cases.Case):
    def __init__(self, name, seed, predict=False):
        super().__init__(name, seed)
        make_eco(self, predict)

    def address_index(self, packet):
        return self.table.index(getattr(packet, "configured", packet.access_address))

    def set_thresholds(self, time_s, values):
        self.plan.append((time_s, list(values)))

    def core_release(self, time_s):
        super().core_release(time_s)
        self.core_releases.append(self.events[-1][2] * 1e-12 - cases.PLAY_START_S)

    def errored(self, aa_index, channel, start_s, errors, length=0, positions=None):
        """A packet whose air access address differs from table entry aa_index in errors bits."""
        packet = self.packet(aa_index, channel, length, start_s)
        # bit 0 is kept, so that the preamble stays that of the configured address
        if positions is None:
            positions = [int(p) for p in self.rng.choice(np.arange(1, 32), errors, replace=False)]
        mask = sum(1 << p for p in positions)
        sent = gfsk.Packet(self.table[aa_index] ^ mask, packet.header, packet.payload, packet.crc_init,
                           packet.channel_index, packet.channel, packet.start_s, packet.index, packet.offset_hz)
        sent.configured = self.table[aa_index]
        sent.errors = len(positions)
        return sent

    def send_errored(self, packet, receivers, snr_db=cases.HIGH_SNR_DB):
        """Sends the packet and expects a copy from each receiver whose threshold reaches its errors."""
        self.send(packet, receivers, snr_db)
        self.sent.append(packet)
        at = packet.aa_start_s + 32 * gfsk.SYMBOL_S
        copies = [r for r in receivers if self.threshold_at(r, at) >= getattr(packet, "errors", 0)]
        if copies:
            self.expect(packet, copies)

    def threshold_at(self, r, time_s):
        return self.threshold(r, self.receivers[r].first_sample_at(time_s))


class PrefixedPacket(gfsk.Packet):
    """A packet whose preamble follows the given air bits, as when another transmission ends just before it."""

    def __init__(self, prefix, packet):
        super().__init__(packet.access_address, packet.header, packet.payload, packet.crc_init, packet.channel_index,
                         packet.channel, packet.start_s - len(prefix) * gfsk.SYMBOL_S, packet.index, packet.offset_hz)
        self.prefix = list(prefix)
        self.bits = self.prefix + self.bits

    @property
    def aa_start_s(self):
        return self.start_s + (len(self.prefix) + 8) * gfsk.SYMBOL_S


def early_length(packet, shift):
    """Soft bits that a capture opened shift symbols before the address ends keeps, from the header it reads."""
    air = packet.bits[len(packet.bits) - len(packet.pdu_bits()) - shift:]
    whitening = ble.whitening_sequence(packet.channel_index, 16)
    header = sum((air[k] ^ whitening[k]) << k for k in range(16))
    return min(16 + 8 * (header >> 8) + 24, 2048)


def short_early_packet(case, aa_index, channels, start_s, shift):
    """A packet on table entry aa_index, on one of the channels, whose capture opened shift symbols early
    reads the shortest length."""
    best = None
    payload = case.payload(7)
    for channel in channels:
        for low in (0x00, 0x40, 0x80, 0xC0):
            for length in range(0, 8):
                packet = gfsk.Packet(case.table[aa_index], low | length << 8, payload[:length],
                                     cases.CRC_INITS[aa_index], cases.CHANNEL_INDICES[channel], channel, start_s)
                size = early_length(packet, shift)
                if best is None or size < best[0]:
                    best = (size, packet)
    return best[1]


def check_plan(case, exempt=()):
    """No access address may end near a step, so that the bench's write time can't decide an outcome."""
    ends = [p.aa_start_s + 32 * gfsk.SYMBOL_S for p in case.sent]
    for k, (time_s, _) in enumerate(case.plan):
        if k in exempt:
            continue
        for end in ends:
            if -AA_END_GUARD_S < end - time_s < WRITE_SPREAD_S + AA_END_GUARD_S:
                raise ValueError("%s: an access address ends %.1f us from the step at %.1f us"
                                 % (case.name, (end - time_s) * 1e6, time_s * 1e6))


def same_with_late_writes(case):
    """The model's packets are the same whether every step applies case.spread_s earlier or later."""
    samples = case.sample_arrays()
    count = case.sample_count()
    outcomes = []
    for delay in (-case.spread_s[0], 0.0, case.spread_s[1]):
        case.plan_delay_s = delay
        outcomes.append([[(n, p.channel, p.aa_index, p.phase, p.length, p.snr) for n, p in packets]
                         for packets in cases.run_model(case, samples, count)])
    case.plan_delay_s = 0.0
    for r in range(4):
        if outcomes[0][r] != outcomes[1][r] or outcomes[2][r] != outcomes[1][r]:
            raise ValueError("%s: receiver %d posts other packets when the steps land earlier or later"
                             % (case.name, r))


def window_starts(case, r):
    """(channel, errors of the candidate that opened the window, errors of the decision) for receiver r."""
    i, q = case.sample_arrays()[r]
    partition = Partition(cases.model_config(case))
    opened = {}
    found = []
    for n in range(case.edge_before(r, case.release_s) + 3, len(i)):
        partition.config["threshold"] = case.threshold(r, n)
        frame = partition.frame_number
        partition.push(int(i[n]) if n >= 0 else 0, int(q[n]) if n >= 0 else 0)
        if partition.frame_number == frame:
            continue
        detector = partition.detector
        for channel in range(8):
            if detector.pending[channel] and channel not in opened:
                opened[channel] = detector.best[channel][0]
            elif not detector.pending[channel] and channel in opened:
                found.append((channel, opened.pop(channel), detector.best[channel][0]))
    return found


def threshold(attempt):
    case = ThresholdCase("threshold", 21 + 100 * attempt)
    case.set_thresholds(8e-6, [ROTATION[n][0] for n in range(4)])

    # each step: errors 0 to 4 on all receivers, then partition j alone at its own threshold j, with j and j + 1 errors
    for j in range(4):
        start = PHASE_START_S + j * STEP_S
        if j:
            case.set_thresholds(start, [ROTATION[n][j] for n in range(4)])
        heard = [(errors, (0, 1, 2, 3)) for errors in range(5)] + [(j, (j,)), (j + 1, (j,))]
        for k, (errors, receivers) in enumerate(heard):
            packet = case.errored((k + j) % 4, (k + j) % 8, start + k * STAGGER_S, errors)
            case.send_errored(packet, receivers)

    # Every partition at 3. A weak clean packet must open a window on a phase with 3 errors in some
    # partition and still decide on an exact phase.
    start = PHASE_START_S + 4 * STEP_S
    case.set_thresholds(start, [3, 3, 3, 3])
    for k, errors in enumerate((2, 3, 4)):
        case.send_errored(case.errored(k, (k + 4) % 8, start + k * STAGGER_S, errors), (0, 1, 2, 3))
    weak = case.errored(3, 7, start + 3 * STAGGER_S, 0)
    case.send_errored(weak, (0, 1, 2, 3), snr_db=12.0)

    # every partition back at 0
    start += STEP_S
    case.set_thresholds(start, [0, 0, 0, 0])
    for k, errors in enumerate((0, 1)):
        case.send_errored(case.errored(k + 2, (k + 5) % 8, start + k * STAGGER_S, errors), (0, 1, 2, 3))

    if not any(opened == 3 and decided == 0 for r in range(4) for channel, opened, decided in window_starts(case, r)
               if channel == weak.channel):
        raise ValueError("threshold: no window opens on a phase with 3 errors")
    return case


def threshold_resets(attempt):
    case = ThresholdCase("threshold_resets", 22 + 100 * attempt)
    case.set_thresholds(8e-6, [2, 2, 2, 2])

    # receiver 1's ADC reset inside a packet with 2 errors; partition 1 keeps its threshold for the next one
    first = case.errored(0, 1, 20e-6, 2)
    case.adc_release(1, first.aa_start_s + 40e-6)
    case.send_errored(first, (0, 2, 3))
    second = case.errored(1, 3, 70e-6, 2)
    case.send_errored(second, (0, 1, 2, 3))

    # the AXI4-Lite reset inside that packet changes no threshold
    case.mark(second.aa_start_s + 40e-6)

    # a core reset inside a packet with 1 error; every threshold is 0 after it
    third = case.errored(2, 5, 120e-6, 1)
    case.send(third)
    case.sent.append(third)
    case.core_release(third.aa_start_s + 40e-6 + 0.35e-6)
    case.send_errored(case.errored(3, 2, 190e-6, 1), (0, 1, 2, 3))
    case.send_errored(case.errored(0, 4, 194e-6, 0), (0, 1, 2, 3))

    # threshold 1 from the bench's first write after the reset
    case.set_thresholds(250e-6, [1, 1, 1, 1])
    case.send_errored(case.errored(1, 6, 262e-6, 1), (0, 1, 2, 3))
    return case


def threshold_table(attempt):
    """Address tables at threshold 3: two addresses 3 bits apart, an address that opens early on its own
    history, and the testbench table's pair that opens 20 symbols early on a known prefix."""
    case = ThresholdCase("threshold_table", 23 + 100 * attempt, predict=True)
    case.table = [cases.ACCESS_ADDRESSES[0], cases.ACCESS_ADDRESSES[0] ^ sum(1 << b for b in CLOSE_BITS), SELF_SHIFTED,
                  cases.ACCESS_ADDRESSES[1]]
    case.set_thresholds(8e-6, [3, 3, 3, 3])

    # Address 0 after 12 air bits that agree with entry 3 where its history 20 symbols early is unknown. The
    # early capture's length comes from address bits, so only the channel's whitening can keep it short.
    prefix = address_bits(case.table[3])[:12]
    channel = min(range(8), key=lambda c: early_length(gfsk.Packet(case.table[0], 0, [], cases.CRC_INITS[0],
                                                                   cases.CHANNEL_INDICES[c], c, 0.0), 20))
    shifted = PrefixedPacket(prefix, case.packet(0, channel, 4, 40e-6))
    case.send(shifted)
    case.sent.append(shifted)
    case.intended = [(channel, 3)]

    # entry 2 reaches its own history 2 symbols early; the capture opens there and reads a short length
    early = short_early_packet(case, 2, [c for c in range(8) if c not in (channel, 5)], 20e-6, 2)
    case.send(early)
    case.sent.append(early)
    case.intended.append((early.channel, 2))

    # Receivers 0 and 1 hear address 0 with 2 of the 3 bits that tell it from entry 1 inverted, so that the
    # partition under test picks the higher index for its fewer errors.
    clean = case.packet(0, 5, 4, 60e-6)
    near = gfsk.Packet(clean.access_address ^ (1 << CLOSE_BITS[0]) ^ (1 << CLOSE_BITS[1]), clean.header, clean.payload,
                       clean.crc_init, clean.channel_index, clean.channel, clean.start_s)
    near.configured = case.table[1]
    case.send(near, receivers=(0, 1))
    case.send(clean, receivers=(2, 3), delays=[0.0, 0.0, 4.5e-6, 4.5e-6])
    case.sent += [clean, near]
    case.expect(near, (0, 1), combined=True)
    case.expect(clean, (2, 3))

    # at threshold 0 the same three arrive whole, and the near copies are not detected
    start = 160e-6
    case.set_thresholds(start, [0, 0, 0, 0])
    again = short_early_packet(case, 2, [early.channel], start + 20e-6, 2)
    case.send_errored(again, (0, 1, 2, 3))
    free = [c for c in range(8) if c not in (channel, early.channel, 5)][0]
    shifted = PrefixedPacket(prefix, case.packet(0, free, 4, start + 40e-6))
    case.send_errored(shifted, (0, 1, 2, 3))
    clean = case.packet(0, 5, 4, start + 60e-6)
    near = gfsk.Packet(clean.access_address ^ (1 << CLOSE_BITS[0]) ^ (1 << CLOSE_BITS[1]), clean.header, clean.payload,
                       clean.crc_init, clean.channel_index, clean.channel, clean.start_s)
    case.send(near, receivers=(0, 1))
    case.send(clean, receivers=(2, 3), delays=[0.0, 0.0, 4.5e-6, 4.5e-6])
    case.sent += [clean, near]
    case.expect(clean, (2, 3))

    # the capture opened 20 symbols early reads 504 soft bits
    case.duration_s = max(case.duration_s, 640e-6)
    return case


# blocks of the comparator's count tree (fours, eights, sixteens, the whole address) as their two halves of bit
# positions, and the splits of three and four errors between the halves that each level can hold
TREE_BLOCKS = [([(range(b, b + 2), range(b + 2, b + 4)) for b in range(4, 32, 4)], [(2, 2)]),
               ([(range(8, 12), range(12, 16)), (range(24, 28), range(28, 32))], [(1, 3), (2, 2), (3, 1), (1, 2), (2, 1)]),
               ([(range(1, 8), range(8, 16))], [(1, 3), (2, 2), (3, 1)]),
               ([(range(16, 24), range(24, 32))], [(1, 3), (2, 2), (3, 1), (1, 2), (2, 1)]),
               ([(range(1, 16), range(16, 32))], [(1, 3), (2, 2), (3, 1), (1, 2), (2, 1)])]


SPLIT_SNR_DB = 30.0


def split_positions(case, aa_index, blocks, split):
    """Error positions with the split between the halves of one of the blocks, chosen so that the sent address
    stays more than 3 bits from every other entry and reaches none early with a chance over that of the table
    itself, 2.4e-4 a phase (bit 0 is never among them)."""
    table = case.table
    for _ in range(500):
        left, right = blocks[int(case.rng.integers(len(blocks)))]
        positions = sorted(int(p) for p in case.rng.choice(np.array(left), split[0], replace=False)) + \
            sorted(int(p) for p in case.rng.choice(np.array(right), split[1], replace=False))
        sent = table[aa_index] ^ sum(1 << p for p in positions)
        if any(bin(sent ^ entry).count("1") <= 3 for k, entry in enumerate(table) if k != aa_index):
            continue
        if any(chance > 3e-4 for entry in table for _, _, _, chance in early_open_chance(sent, entry, 3)):
            continue
        return positions
    raise ValueError("threshold_split: no positions for address %d with split %s" % (aa_index, split))


def threshold_split(attempt):
    """At threshold 3, three and four errors split between the halves of each block of the count tree, on each
    address. An inverted bit between equal neighbours can be heard as sent on some sampling phase, so the records
    are the model's own (a split of four then opens as one of three); most splits of four must still be refused."""
    case = ThresholdCase("threshold_split", 24 + 100 * attempt, predict=True)
    case.set_thresholds(8e-6, [3, 3, 3, 3])
    sent = 0
    for aa_index in range(4):
        for blocks, splits in TREE_BLOCKS:
            for split in splits:
                positions = split_positions(case, aa_index, blocks, split)
                step, slot = divmod(sent, 8)
                packet = case.errored(aa_index, slot, PHASE_START_S + step * STEP_S + slot * STAGGER_S,
                                      len(positions), positions=positions)
                case.send(packet, (0, 1, 2, 3), SPLIT_SNR_DB)
                case.sent.append(packet)
                sent += 1
    return case


def check_split(case):
    """Most splits of four errors must be refused on every receiver, or the run cannot catch a tree that
    counts four as three."""
    refused = 0
    fours = [packet for packet in case.sent if packet.errors == 4]
    for packet in fours:
        if not any(abs(expected.address_s - packet.aa_start_s) < GROUP_S
                   and expected.model[min(expected.model)].channel == packet.channel for expected in case.predicted):
            refused += 1
    if refused * 4 < len(fours) * 3:
        raise ValueError("threshold_split: only %d of %d splits of four errors refused" % (refused, len(fours)))


def noise(attempt):
    """Noise alone at threshold 3, with every address and channel enabled; the model's false packets are expected."""
    case = ThresholdCase("noise", 24 + 100 * attempt, predict=True)
    case.set_thresholds(30e-6, [3, 3, 3, 3])
    case.duration_s = 1.2e-3
    case.need_predicted = True
    return case


def at_threshold(builder, value, attempt):
    """A base run at one threshold, written with the configuration; its noise is drawn again for each attempt."""
    case = make_eco(builder())
    case.name = "%s_t%d" % (case.name, value)
    for r, receiver in enumerate(case.receivers):
        receiver.rng = np.random.default_rng(1000 * (attempt + 1) + r)
    case.plan.append((15e-6, [value] * 4))
    case.spread_s = (10e-6, 10e-6)
    return case


def check_predicted(case):
    """The intended early opens are there with all four copies, and each record of the model's ends in the run."""
    for channel, aa_index in getattr(case, "intended", []):
        if not any(e.model[min(e.model)].channel == channel and e.model[min(e.model)].aa_index == aa_index
                   and e.copies == 0xF for e in case.predicted):
            raise ValueError("%s: no early open on channel %d, aa %d" % (case.name, channel, aa_index))
    for expected in case.predicted:
        if expected.address_s < 15e-6:
            raise ValueError("%s: the model detects at %.1f us, before the bench has configured" % (case.name,
                                                                                                    expected.address_s * 1e6))
        for end, _ in expected.predicted.values():
            if end > case.duration_s - 15e-6:
                raise ValueError("%s: a record of the model's ends at %.1f us" % (case.name, end * 1e6))
    if getattr(case, "need_predicted", False) and not case.predicted:
        raise ValueError("%s: the model detects nothing" % case.name)


def write_plan(case):
    with open(os.path.join(cases.OUTPUT, case.name, "threshold.hex"), "w") as out:
        out.write(cases.BANNER % case.generator)
        words = [len(case.plan)]
        for time_s, values in case.plan:
            index = int(round((time_s - cases.FIRST_SAMPLE_S[0]) / case.receivers[0].period_s))
            words += [index, sum(v << (8 * n) for n, v in enumerate(values))]
        out.write("\n".join("%08x" % w for w in words) + "\n")


def build(builder, attempt):
    case = builder(attempt)
    check_plan(case)
    same_with_late_writes(case)
    exact = cases.write_case(case)
    check_predicted(case)
    if case.name == "threshold_split":
        check_split(case)
    write_plan(case)
    return case, exact


BUILDERS = [threshold, threshold_resets, threshold_table, noise, threshold_split,
            functools.partial(at_threshold, cases.single, 3),
            functools.partial(at_threshold, cases.phase_channels, 3),
            functools.partial(at_threshold, cases.workload, 3)]


def builder_name(builder):
    if isinstance(builder, functools.partial):
        return "%s_t%d" % (builder.args[0].__name__, builder.args[1])
    return builder.__name__


def main():
    names = sys.argv[1:]
    if names[:1] == ["--output"]:
        cases.OUTPUT = names[1]
        names = names[2:]
    if names == ["table"]:
        print("\n".join(table_report(cases.ACCESS_ADDRESSES)) or "no early open within reach")
        return
    for builder in BUILDERS:
        if names and builder_name(builder) not in names:
            continue
        for attempt in range(ATTEMPTS):
            try:
                case, exact = build(builder, attempt)
                break
            except ValueError as error:
                print("%s, attempt %d: %s" % (builder_name(builder), attempt, error))
        else:
            raise SystemExit("%s: no attempt gave a usable case" % builder_name(builder))
        print("%-18s %8.1f us %3d records, %3d with exact SNR, %d of the model's own, attempt %d"
              % (case.name, case.duration_s * 1e6, len(case.expected), exact, len(case.predicted), attempt))


if __name__ == "__main__":
    main()
