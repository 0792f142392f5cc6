"""Top of Latten-DRX: SNR weights, combining, the record format and the matcher, as in rtl/drx_combiner.v and rtl/drx_matcher.v."""

from collections import namedtuple

from model import ble

Packet = namedtuple("Packet", "aa_index channel soft length snr truncated overflow timestamp")
TopConfig = namedtuple("TopConfig", "crc_init chan_index")

MAX_BITS = 2048
LONGEST_PAYLOAD = 251
WINDOW = 470
TIME_MODULUS = 1 << 20


def weight(snr):
    return min(15, max(1, (snr + 8) // 16))


def combined_soft(copies, count):
    sums = [0] * count
    for _, packet in copies:
        w = weight(packet.snr)
        for i in range(min(count, packet.length)):
            sums[i] += w * packet.soft[i]
    return sums


def combine(copies, top_config, header_truncated=False):
    """copies: (partition, Packet) in arrival order; returns the record as 32-bit words.

    header_truncated gives release 1.1's flag, set from the combined header's L over 251 rather than from the copies.
    """
    first = copies[0][1]
    longest = min(MAX_BITS, max(packet.length for _, packet in copies))
    hard = [1 if s > 0 else 0 for s in combined_soft(copies, longest)]
    channel_index = top_config.chan_index[first.channel]
    pdu = ble.whiten(hard, channel_index)

    payload_length = ble.bits_to_int(pdu[8:16])
    header_length = 16 + 8 * payload_length + 24
    length = min(header_length, longest)
    pdu = pdu[:length]

    crc_ok = 0
    if length == header_length:
        covered = 16 + 8 * payload_length
        received = ble.bits_to_int(list(reversed(pdu[covered:covered + 24])))
        crc_ok = int(ble.crc24(pdu[:covered], top_config.crc_init[first.aa_index]) == received)

    present = 0
    snr_word = 0
    truncated = 0
    overflow = 0
    for partition, packet in copies:
        present |= 1 << partition
        snr_word |= (packet.snr & 0xFF) << (8 * partition)
        truncated |= int(packet.truncated)
        overflow |= int(packet.overflow)
    if header_truncated:
        truncated = int(payload_length > LONGEST_PAYLOAD)

    payload_words = (length + 31) // 32
    words = [length
             | first.channel << 12
             | first.aa_index << 15
             | present << 17
             | crc_ok << 21
             | truncated << 22
             | overflow << 23
             | payload_words << 24,
             first.timestamp & (TIME_MODULUS - 1),
             snr_word]
    for w in range(payload_words):
        words.append(ble.bits_to_int(pdu[32 * w:32 * w + 32]))
    return words


def within_window(a, b):
    return (a - b + WINDOW) % TIME_MODULUS <= 2 * WINDOW


class Matcher:
    """Groups descriptors as the matcher takes them; a group closes 16 x hold_time cycles after its first copy."""

    def __init__(self, hold_time=0x0C0):
        self.hold_cycles = 16 * hold_time
        self.open = []

    def arrive(self, cycle, partition, packet):
        for group in self.open:
            first = group["copies"][0][1]
            if (first.aa_index == packet.aa_index
                    and first.channel == packet.channel
                    and within_window(packet.timestamp, first.timestamp)
                    and all(p != partition for p, _ in group["copies"])):
                group["copies"].append((partition, packet))
                return
        self.open.append({"start": cycle, "copies": [(partition, packet)]})

    def tick(self, cycle):
        closed = []
        while self.open and cycle - self.open[0]["start"] >= self.hold_cycles:
            closed.append(self.open.pop(0)["copies"])
        return closed


TABLE_ENTRIES = 16
OUTPUT_RECORDS = 8
CAP_CYCLES = 1 << 18
EARLY_SYMBOL_CYCLES = 118
EARLY_MARGIN_CYCLES = 1536


def record_read_cycles(length):
    # one word offset a cycle, then the pipeline, the last byte and the three header words
    return (length + 7) // 8 + 12


class WaitingMatcher:
    """Release 1.1 matcher, combiner and output buffer as events in core cycles.

    Notices make a copy under way until its finished descriptor is taken or a cancel withdraws it, and an open
    group waits for copies under way that fit it. no_wait gives release 1.0's closing on the hold time alone.
    scan_delay stands for the closing scan, take_delay for the matcher's steps per descriptor.
    """

    def __init__(self, hold_time=0x0C0, no_wait=False, scan_delay=0, take_delay=4, stalls=()):
        self.hold_cycles = 16 * hold_time
        self.no_wait = no_wait
        self.scan_delay = scan_delay
        self.take_delay = take_delay
        self.stalls = sorted(stalls)
        self.events = []
        self.reset_state()

    def reset_state(self):
        self.store = {}
        self.queues = [[] for _ in range(4)]
        self.table = [None] * TABLE_ENTRIES
        self.order = []
        self.combining = None
        self.stored = []
        self.streaming = None
        self.late_count = 0
        self.late = []
        self.released = []
        self.turn = 0
        self.owed = None

    # inputs, in any order; run() sorts them
    def notice(self, cycle, partition, slot, aa_index, channel, timestamp):
        self.events.append((cycle, 0, partition, slot, (aa_index, channel, timestamp)))

    def cancel(self, cycle, partition, slots):
        self.events.append((cycle, 1, partition, tuple(slots), None))

    def finished(self, cycle, partition, slot, packet):
        self.events.append((cycle, 2, partition, slot, packet))

    def reset(self, cycle):
        self.events.append((cycle, 3, 0, 0, None))

    def awaited(self, group):
        if self.no_wait:
            return []
        waiting = []
        for (partition, slot), entry in self.store.items():
            if (entry["pending"] and partition not in group["copies"] and entry["key"][0] == group["aa"]
                    and entry["key"][1] == group["channel"] and within_window(entry["key"][2], group["timestamp"])):
                waiting.append((partition, slot))
        return waiting

    def close_time(self, group):
        hold_at = group["first"] + self.hold_cycles
        waiting = self.awaited(group)
        if not waiting:
            ready = group["changed"]
        else:
            ready = group["timestamp"] + CAP_CYCLES
            lengths = [packet.length for _, packet in group["copies"].values()]
            best = max(set(lengths), key=lambda b: (lengths.count(b), b))
            if lengths.count(best) > len({p for p, _ in waiting}):
                ready = min(ready, group["timestamp"] + EARLY_SYMBOL_CYCLES * (32 + best) + EARLY_MARGIN_CYCLES)
        return max(hold_at, ready) + self.scan_delay

    def take(self, now):
        """Serves the queues in turn. A descriptor that must open a group waits while the table is full, and the
        first partition that waits is owed the next free entry, so entries go to the waiting partitions in turn."""
        while True:
            for step in range(4):
                partition = (self.turn + step) % 4
                if self.take_from(partition, now):
                    self.turn = (partition + 1) % 4
                    break
            else:
                return

    def take_from(self, partition, now):
        queue = self.queues[partition]
        if not queue or queue[0][0] > now:
            return False
        _, slot, packet = queue[0]
        entry = self.store.get((partition, slot))
        if entry and entry["late"]:
            queue.pop(0)
            del self.store[(partition, slot)]
            self.late_count += 1
            self.late.append((now, partition, slot, packet))
            self.released.append((now, partition, slot))
        else:
            target = None
            for index, group in enumerate(self.table):
                if (group and group["open"] and group["aa"] == packet.aa_index
                        and group["channel"] == packet.channel and partition not in group["copies"]
                        and within_window(packet.timestamp, group["timestamp"])):
                    target = index
                    break
            if target is None:
                free = [index for index, group in enumerate(self.table) if group is None]
                if not free or self.owed not in (None, partition):
                    if self.owed is None:
                        self.owed = partition
                    return False
                target = free[0]
                self.table[target] = {"aa": packet.aa_index, "channel": packet.channel,
                                      "timestamp": packet.timestamp, "first": now, "copies": {}, "open": True,
                                      "changed": now}
            queue.pop(0)
            self.store.pop((partition, slot), None)
            group = self.table[target]
            group["copies"][partition] = (slot, packet)
            group["changed"] = now
        if self.owed == partition:
            self.owed = None
        return True

    def step_internal(self, now, limit):
        """The earliest close, combine or stream step at or before limit; returns its time or None."""
        candidates = []
        for index, group in enumerate(self.table):
            if group and group["open"]:
                candidates.append((self.close_time(group), 0, index))
        if self.combining is None and self.order and len(self.stored) + (self.streaming is not None) < OUTPUT_RECORDS:
            candidates.append((now, 1, None))
        if self.combining is not None:
            candidates.append((self.combining[0], 2, None))
        if self.streaming is None and self.stored:
            candidates.append((self.stream_start(max(now, self.stored[0][0])), 3, None))
        if self.streaming is not None:
            candidates.append((self.streaming[0], 4, None))
        waiting = [queue[0][0] for queue in self.queues if queue and queue[0][0] > now]
        if waiting:
            candidates.append((min(waiting), 5, None))
        if not candidates:
            return None
        when, kind, index = min(candidates, key=lambda c: (c[0], c[1]))
        when = max(when, now)
        if when > limit:
            return None

        if kind == 0:
            group = self.table[index]
            for key in self.awaited(group):
                self.store[key]["late"] = True
            group["open"] = False
            group["closed"] = when
            hold_at = group["first"] + self.hold_cycles + self.scan_delay
            group["hold_bound"] = self.hold_cycles > 0 and when <= hold_at + 1
            self.order.append(index)
        elif kind == 1:
            index = self.order.pop(0)
            group = self.table[index]
            longest = min(MAX_BITS, max(packet.length for _, packet in group["copies"].values()))
            self.combining = (when + record_read_cycles(longest), index)
        elif kind == 2:
            done, index = self.combining
            group = self.table[index]
            self.table[index] = None
            self.combining = None
            for partition, (slot, _) in group["copies"].items():
                self.released.append((done, partition, slot))
            self.stored.append((done, group))
        elif kind == 3:
            done, group = self.stored.pop(0)
            words = 3 + (self.record_length(group) + 31) // 32
            self.streaming = (self.stream_finish(when, words), group)
        elif kind == 4:
            finish, group = self.streaming
            group["streamed"] = finish
            self.records.append(group)
            self.streaming = None
        self.take(when)
        return when

    def record_length(self, group):
        return group.get("length", min(MAX_BITS, max(packet.length for _, packet in group["copies"].values())))

    def stalled(self, cycle):
        for start, end in self.stalls:
            if start <= cycle < end:
                return end
        return None

    def stream_start(self, cycle):
        end = self.stalled(cycle)
        return cycle if end is None else end

    def stream_finish(self, start, words):
        # two words in three cycles; a stall that begins inside the record holds it
        finish = start + 3 + (3 * words + 1) // 2
        for stall_start, stall_end in self.stalls:
            if start < stall_start < finish:
                finish += stall_end - stall_start
        return finish

    def run(self):
        """All inputs in time order; returns the groups with their close and stream times."""
        self.records = []
        events = sorted(self.events, key=lambda e: (e[0], e[1]))
        now = 0
        for cycle, kind, partition, value, data in events:
            while True:
                when = self.step_internal(now, cycle)
                if when is None:
                    break
                now = when
            now = max(now, cycle)
            if kind == 0:
                self.store[(partition, value)] = {"pending": True, "late": False, "key": data}
            elif kind == 1:
                for slot in value:
                    self.store.pop((partition, slot), None)
                for group in self.table:
                    if group and group["open"]:
                        group["changed"] = cycle
            elif kind == 2:
                self.queues[partition].append((cycle + self.take_delay, value, data))
            else:
                self.reset_state()
                self.records = [group for group in self.records if group["streamed"] <= cycle]
            self.take(now)
        while True:
            when = self.step_internal(now, float("inf"))
            if when is None:
                break
            now = when
        return self.records
