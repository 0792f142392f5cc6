"""Receive partition chain: channelizer, demodulator, detector and capture, frame by frame as in rtl/drx_rx.v."""

from model.capture import Capture
from model.channelizer import Channelizer
from model.demod import Demodulator
from model.detector import Detector


class Partition:
    def __init__(self, config, channels=8, notices=False):
        self.config = config
        self.channels = channels
        self.channelizer = Channelizer(channels)
        self.demod = Demodulator(channels)
        self.detector = Detector(channels)
        self.capture = Capture(channels, notices)
        self.frame_number = 0

    def push(self, i, q):
        """One ADC sample; returns the packets whose last soft bit came with it."""
        samples = self.channelizer.push(i, q)
        if samples is None:
            return []

        # both masks are the state left by the previous frame
        open_mask = self.capture.open_mask
        freeze_mask = self.detector.pending_mask | open_mask

        symbols = self.demod.frame(samples, freeze_mask)
        matches = self.detector.frame(symbols, open_mask, self.config)
        packets = self.capture.frame(symbols, matches, self.config, self.frame_number)
        self.frame_number += 1
        return packets

    def release(self, slot):
        self.capture.release(slot)

    def clear(self):
        """ADC reset: every unit of the chain restarts, open packets are aborted, counters stay."""
        self.channelizer.clear()
        self.demod.clear()
        self.detector.clear()
        aborted = self.capture.clear()
        self.frame_number = 0
        return aborted
