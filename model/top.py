"""Top of Latten-DRX: SNR weights, combining, the record format and the matcher, as in rtl/drx_combiner.v and rtl/drx_matcher.v."""

from collections import namedtuple

from model import ble

Packet = namedtuple("Packet", "aa_index channel soft length snr truncated overflow timestamp")
TopConfig = namedtuple("TopConfig", "crc_init chan_index")

MAX_BITS = 2048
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


def combine(copies, top_config):
    """copies: (partition, Packet) in arrival order; returns the record as 32-bit words."""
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
