"""Capture of the receive partition, bit for bit equal to rtl/drx_capture.v at frame level."""

from collections import namedtuple

from model import ble

Packet = namedtuple("Packet", "slot aa_index channel phase decision_frame soft length snr truncated overflow")

SLOTS = 8
SLOT_BITS = 2048
HEADER_BITS = 16
CRC_BITS = 24
LONGEST_PAYLOAD = 251


def capture_length(payload_length):
    """Soft bits kept for a header length field, and whether that cuts the packet."""
    full = HEADER_BITS + 8 * payload_length + CRC_BITS
    return min(full, SLOT_BITS), payload_length > LONGEST_PAYLOAD


def snr_estimate(soft):
    count = len(soft)
    magnitude = sum(abs(s) for s in soft)
    square = sum(s * s for s in soft)
    return min(255, (4 * magnitude * magnitude) // max(1, count * square - magnitude * magnitude))


def pack_words(soft):
    """Buffer words of a slot: soft bit i in nibble i mod 8 of word i / 8, zero nibbles past the end."""
    words = [0] * ((len(soft) + 7) // 8)
    for i, value in enumerate(soft):
        words[i // 8] |= (value & 0xF) << (4 * (i % 8))
    return words


class _Open:
    def __init__(self, slot, match, seed):
        self.slot = slot
        self.aa_index = match.aa_index
        self.channel = match.channel
        self.phase = match.phase
        self.decision_frame = match.decision_frame
        self.whitening = ble.whitening_sequence(seed, HEADER_BITS)
        self.soft = []
        self.header = 0
        self.limit = None
        self.truncated = False
        self.overflow = False


Notice = namedtuple("Notice", "slot aa_index channel decision_frame")
Cancel = namedtuple("Cancel", "mask")


class Capture:
    def __init__(self, channels=8, notices=False):
        self.channels = channels
        self.busy = [False] * SLOTS
        self.held = [False] * SLOTS
        self.open = {}
        self.drop_count = 0
        self.packet_count = 0
        # release 1.1: a notice for each open and a cancel mask for each clear that aborts a capture
        self.notices = [] if notices else None

    def clear(self):
        """Receive clear: open packets are aborted and their slots freed; counters and posted slots stay."""
        aborted = 0
        for packet in self.open.values():
            self.busy[packet.slot] = False
            self.held[packet.slot] = False
            aborted |= 1 << packet.slot
        self.open = {}
        if self.notices is not None and aborted:
            self.notices.append(Cancel(aborted))
        return aborted

    @property
    def open_mask(self):
        return sum(1 << channel for channel in self.open)

    @property
    def slots_in_use(self):
        return sum(1 << slot for slot in range(SLOTS) if self.busy[slot])

    def release(self, slot):
        # a slot still capturing keeps its packet
        if not self.held[slot]:
            self.busy[slot] = False

    def frame(self, symbols, matches, config, frame_number, overflow=False):
        """One frame: soft bits of open packets, an overflow, then the matches; returns the packets completed."""
        completed = []
        for symbol in symbols:
            packet = self.open.get(symbol.channel)
            if packet is None or symbol.phase != packet.phase:
                continue
            index = len(packet.soft)
            packet.soft.append(symbol.soft)
            if index < HEADER_BITS:
                packet.header |= (symbol.hard ^ packet.whitening[index]) << index
                if index == HEADER_BITS - 1:
                    packet.limit, packet.truncated = capture_length(packet.header >> 8)
            if packet.limit is not None and len(packet.soft) == packet.limit:
                completed.append(Packet(packet.slot, packet.aa_index, packet.channel, packet.phase,
                                        packet.decision_frame, packet.soft, len(packet.soft),
                                        snr_estimate(packet.soft), packet.truncated, packet.overflow))
                self.held[packet.slot] = False
                del self.open[symbol.channel]
                self.packet_count += 1

        # an overflow marks the packets still open after this frame's soft bits
        if overflow:
            for packet in self.open.values():
                packet.overflow = True

        for match in matches:
            free = [slot for slot in range(SLOTS) if not self.busy[slot]]
            if not free:
                self.drop_count += 1
                continue
            slot = free[0]
            self.busy[slot] = True
            self.held[slot] = True
            self.open[match.channel] = _Open(slot, match, config["chan_index"][match.channel])
            if self.notices is not None:
                self.notices.append(Notice(slot, match.aa_index, match.channel, match.decision_frame))
        return completed
