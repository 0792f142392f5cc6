"""Access-address detector of the receive partition, bit for bit equal to rtl/drx_aa_detect.v at frame level."""

from collections import namedtuple

Match = namedtuple("Match", "channel phase aa_index errors first_frame decision_frame")

WINDOW_FRAMES = 3
FILL_FRAMES = 4


def compare(history, address, threshold):
    """drx_aa_compare: (match, errors), with errors saturated at 3. Threshold 0, as in the base design, needs all 32 bits equal."""
    count = bin((history ^ address) & 0xFFFFFFFF).count("1")
    return count <= threshold, min(count, 3)


class Detector:
    def __init__(self, channels=8):
        self.channels = channels
        self.clear()

    def clear(self):
        self.frame_count = 0
        self.history = [[0] * 4 for _ in range(self.channels)]
        self.pending = [False] * self.channels
        self.age = [0] * self.channels
        self.first_frame = [0] * self.channels
        self.best = [None] * self.channels
        self.open_mask = 0

    @property
    def pending_mask(self):
        return sum(1 << c for c in range(self.channels) if self.pending[c])

    @property
    def freeze_mask(self):
        """Pending or open after the last frame, with that frame's open mask.

        The demodulator takes pending_mask | open_mask of its own frame, since the
        capture answers a decision before the next frame starts.
        """
        return self.pending_mask | (self.open_mask & ((1 << self.channels) - 1))

    def frame(self, symbols, open_mask, config):
        self.open_mask = open_mask
        matches = []
        for symbol in symbols:
            channel = symbol.channel
            phase = symbol.phase
            old = self.history[channel][phase] if self.frame_count >= FILL_FRAMES else 0
            history = (old >> 1) | (symbol.hard << 31)
            self.history[channel][phase] = history

            # fewest errors, then lowest address index, among this symbol's matches
            candidate = None
            for index in range(4):
                if not (config["aa_enable"] >> index) & 1:
                    continue
                hit, errors = compare(history, config["aa"][index], config["threshold"])
                if hit and (candidate is None or errors < candidate[0]):
                    candidate = (errors, -symbol.metric, phase, index)

            if self.pending[channel]:
                if candidate is not None and candidate < self.best[channel]:
                    self.best[channel] = candidate
                if self.age[channel] == WINDOW_FRAMES - 1:
                    errors, _, best_phase, index = self.best[channel]
                    matches.append(Match(channel, best_phase, index, errors,
                                         self.first_frame[channel], self.frame_count))
                    self.pending[channel] = False
                else:
                    self.age[channel] += 1
            else:
                armed = (config["enable"]
                         and (config["channel_mask"] >> channel) & 1
                         and not (open_mask >> channel) & 1)
                if armed and candidate is not None:
                    self.pending[channel] = True
                    self.age[channel] = 0
                    self.first_frame[channel] = self.frame_count
                    self.best[channel] = candidate
        self.frame_count += 1
        return matches
