"""Symbol and match stimulus for capture_tb.v, with the descriptors, buffer words and counters that model/capture.py expects."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import ble  # noqa: E402
from model.capture import Capture, SLOTS, pack_words  # noqa: E402
from model.demod import Symbol  # noqa: E402
from model.detector import Match  # noqa: E402

FRAME_CYCLES = 28
SYMBOL_CYCLE = 0
OVERFLOW_CYCLE = 12
MATCH_CYCLE = 14
RELEASE_CYCLE = 22
CLEAR_CYCLES = 6
RELEASE_FRAMES = 150
RELEASES_PER_FRAME = 6
DRAIN_CYCLES = 4000

# clears stay clear of the long packets, which take 8,192 frames
CLEAR_FIRST = 300
CLEAR_LAST = 1500

# payload lengths: mostly short, with the longest whole packet and two cut ones
LONG_LENGTHS = [251, 252, 255]


def stimulus_word(symbol=None, match=None, timestamp=0, release=None, clear=False, overflow=False, take=False,
                  aborted=None, opens=False):
    word = 0
    if symbol is not None:
        word |= 1 | (symbol.channel << 1) | (symbol.phase << 4) | ((symbol.soft & 0xF) << 6) | (symbol.hard << 10)
    if match is not None:
        word |= (1 << 11) | (match.channel << 12) | (match.phase << 15) | (match.aa_index << 17)
        word |= timestamp << 26
    if release is not None:
        word |= (1 << 19) | (release << 20)
    word |= (clear << 23) | (overflow << 24) | (take << 25) | (opens << 55)
    # first cycle of a clear: the slots that the model aborts
    if aborted is not None:
        word |= (aborted << 46) | (1 << 54)
    return word


# soft-bit quality of a packet: noisy, strong, or every magnitude 7 (zero variance)
MODES = ["noisy", "noisy", "strong", "constant"]


def soft_for(bit, mode, rng):
    if mode == "constant":
        magnitude = 7
    elif mode == "strong":
        magnitude = rng.randint(5, 7)
    elif bit is None:
        return rng.randint(-7, 7)
    else:
        magnitude = rng.randint(bit, 7)
    if bit is None:
        bit = rng.randrange(2)
    return magnitude if bit else -magnitude


def main():
    output = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    frames = int(sys.argv[3]) if len(sys.argv) > 3 else 10000
    rng = random.Random(seed)

    config = {"chan_index": [rng.randrange(40) for _ in range(8)]}
    capture = Capture(8, notices=True)
    notices = []
    cancels = 0
    last_clear = False
    cycles = []
    expected = []
    releases = {}
    forced = {}
    long_lengths = list(LONG_LENGTHS)
    timestamp_of = [0] * SLOTS
    frame_number = 0
    overflow_total = 0
    take_total = 0
    clears = 0
    stray_total = 0

    for frame in range(frames):
        slots = [stimulus_word() for _ in range(FRAME_CYCLES)]
        due = releases.pop(frame, [])
        if len(due) > RELEASES_PER_FRAME:
            releases.setdefault(frame + 1, []).extend(due[RELEASES_PER_FRAME:])
            due = due[:RELEASES_PER_FRAME]

        # receive clear in a quiet frame, now and then, never in two frames running
        clear = CLEAR_FIRST <= frame < CLEAR_LAST and rng.random() < 0.004 and not last_clear
        last_clear = clear
        if clear:
            aborted = capture.clear()
            for cycle in range(CLEAR_CYCLES):
                slots[cycle] = stimulus_word(clear=True)
            slots[0] = stimulus_word(clear=True, aborted=aborted)
            cancels += aborted != 0
            forced = {}
            frame_number = 0
            clears += 1
        else:
            phase = frame_number % 4
            symbols = []
            for channel in range(8):
                plan = forced.get(channel)
                if plan is not None and plan["phase"] == phase:
                    bit = plan["bits"].pop(0) if plan["bits"] else None
                    soft = soft_for(bit, plan["mode"], rng)
                else:
                    soft = rng.randint(-7, 7)
                symbols.append(Symbol(channel, phase, soft, 1 if soft > 0 else 0, 0))

            overflow = rng.random() < 0.002
            open_before = capture.open_mask
            requests = []
            for channel in range(8):
                if open_before >> channel & 1 or rng.random() > 0.012:
                    continue
                match = Match(channel, rng.randrange(4), rng.randrange(4), 0, frame_number - 3, frame_number)
                requests.append((match, rng.randrange(1 << 20)))
            rng.shuffle(requests)
            matches = [match for match, _ in requests]

            # a release in the cycle of the first match, whose slot that match may take
            if due and requests and rng.random() < 0.8:
                slot = due.pop(0)
                slots[MATCH_CYCLE] |= stimulus_word(release=slot)
                capture.release(slot)

            posted = len(capture.notices)
            completed = capture.frame(symbols, matches, config, frame_number, overflow)
            stamps = {match.channel: timestamp for match, timestamp in requests}
            for notice in capture.notices[posted:]:
                notices.append(notice.slot | (notice.aa_index << 3) | (notice.channel << 5)
                               | (stamps[notice.channel] << 8))
            for packet in completed:
                expected.append((packet, timestamp_of[packet.slot]))
                releases.setdefault(frame + RELEASE_FRAMES, []).append(packet.slot)
                forced.pop(packet.channel, None)

            # headers of the packets that opened, with their length fields
            for match, timestamp in requests:
                if not capture.open_mask >> match.channel & 1:
                    continue
                slot = capture.open[match.channel].slot
                if long_lengths and frame > CLEAR_LAST and rng.random() < 0.3:
                    length = long_lengths.pop(0)
                else:
                    length = rng.choice([0, 0, 1, 2, 3, 5, 8, 13, 20])
                header = rng.randrange(256) | (length << 8)
                bits = [(header >> k) & 1 for k in range(16)]
                forced[match.channel] = {"phase": match.phase, "mode": rng.choice(MODES),
                                         "bits": ble.whiten(bits, config["chan_index"][match.channel])}
                timestamp_of[slot] = timestamp

            for k, symbol in enumerate(symbols):
                slots[SYMBOL_CYCLE + k] |= stimulus_word(symbol=symbol)
            # a match that the model opens is marked, for the notice's latency
            for k, (match, timestamp) in enumerate(requests):
                opens = bool(capture.open_mask >> match.channel & 1)
                slots[MATCH_CYCLE + k] |= stimulus_word(match=match, timestamp=timestamp, opens=opens)
            if overflow:
                slots[OVERFLOW_CYCLE] |= stimulus_word(overflow=True)
                overflow_total += 1
            frame_number += 1

        # now and then a release of a free or still capturing slot, which must have no effect
        if len(due) < RELEASES_PER_FRAME and rng.random() < 0.02:
            stray = [slot for slot in range(SLOTS) if capture.held[slot] or not capture.busy[slot]]
            if stray:
                due.append(rng.choice(stray))
                stray_total += 1
        for k, slot in enumerate(due):
            slots[RELEASE_CYCLE + k] |= stimulus_word(release=slot)
            capture.release(slot)

        # filter-bank pops, counted by SAMPLE_COUNT
        for cycle in (3, 10, 17, 24):
            if rng.random() < 0.5:
                slots[cycle] |= stimulus_word(take=True)
                take_total += 1
        cycles += slots

    cycles += [stimulus_word()] * DRAIN_CYCLES

    with open(os.path.join(output, "capture_stimulus.hex"), "w") as out:
        out.write("\n".join("%016x" % word for word in [len(cycles)] + cycles) + "\n")

    words = [len(expected)]
    for packet, timestamp in expected:
        descriptor = (packet.slot | (packet.aa_index << 3) | (packet.channel << 5) | (timestamp << 8)
                      | (packet.snr << 28) | (packet.length << 36) | (int(packet.truncated) << 48)
                      | (int(packet.overflow) << 49))
        buffer_words = pack_words(packet.soft)
        words += [descriptor, len(buffer_words)] + buffer_words
    status = capture.slots_in_use | (capture.open_mask << 8)
    words += [capture.drop_count, capture.packet_count, overflow_total, take_total, status]
    still_open = sum(1 << packet.slot for packet in capture.open.values())
    words += [len(notices)] + notices + [cancels, still_open]
    with open(os.path.join(output, "capture_expect.hex"), "w") as out:
        out.write("\n".join("%016x" % word for word in words) + "\n")

    with open(os.path.join(output, "capture_config.hex"), "w") as out:
        out.write("\n".join("%02x" % index for index in config["chan_index"]) + "\n")

    lengths = sorted(set(packet.length for packet, _ in expected))
    print("capture case: %d cycles, %d packets, %d notices, %d dropped, %d clears, %d cancels, %d overflows, "
          "%d stray releases, lengths %d to %d, %d truncated"
          % (len(cycles), len(expected), len(notices), capture.drop_count, clears, cancels, overflow_total,
             stray_total, lengths[0], lengths[-1], sum(1 for packet, _ in expected if packet.truncated)))


if __name__ == "__main__":
    main()
