"""BLE link-layer bit functions: whitening and CRC-24 (Core Specification, Vol 6, Part B, 3.1 and 3.2)."""

CRC_POLY = 0x00065B
ADVERTISING_AA = 0x8E89BED6
ADVERTISING_CRC_INIT = 0x555555


def whitening_sequence(channel_index, count):
    # position 0 is bit 6, position 6 is bit 0; output is taken from position 6
    state = 0x40 | (channel_index & 0x3F)
    sequence = []
    for _ in range(count):
        out = state & 1
        sequence.append(out)
        state >>= 1
        if out:
            state ^= 0x44
    return sequence


def whiten(bits, channel_index):
    sequence = whitening_sequence(channel_index, len(bits))
    return [b ^ w for b, w in zip(bits, sequence)]


def crc24(bits, init):
    state = init & 0xFFFFFF
    for bit in bits:
        feedback = ((state >> 23) & 1) ^ bit
        state = (state << 1) & 0xFFFFFF
        if feedback:
            state ^= CRC_POLY
    return state


def crc_bits(value):
    # sent most significant bit first
    return [(value >> (23 - k)) & 1 for k in range(24)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend((byte >> k) & 1 for k in range(8))
    return bits


def bits_to_int(bits):
    value = 0
    for k, bit in enumerate(bits):
        value |= bit << k
    return value


def pdu_bits(header, payload, crc_init):
    # header is the 16-bit PDU header; its bits 15:8 must equal len(payload)
    pdu = bytes_to_bits([header & 0xFF, (header >> 8) & 0xFF] + list(payload))
    return pdu + crc_bits(crc24(pdu, crc_init))


def air_bits(access_address, header, payload, crc_init, channel_index):
    # preamble, access address and the whitened PDU with its CRC, in the order sent
    aa_bits = [(access_address >> k) & 1 for k in range(32)]
    preamble = [aa_bits[0] ^ 1 ^ ((7 - k) & 1) for k in range(8)]
    return preamble + aa_bits + whiten(pdu_bits(header, payload, crc_init), channel_index)
