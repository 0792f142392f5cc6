--- a/tests/unit/demod/drx_demod_tb.sv
+++ b/tests/unit/demod/drx_demod_tb.sv
@@ -93,7 +93,8 @@
     );
 
     reg [63:0] stimulus [0:STIMULUS_WORDS-1];
-    reg [31:0] symbols [0:SYMBOL_WORDS-1];
+    reg [39:0] symbols [0:SYMBOL_WORDS-1];
+    reg [1:0]  frame_threshold [0:MAX_FRAMES-1];
     reg [63:0] match_table [0:MATCH_WORDS-1];
     reg [31:0] config_words [0:7];
 
@@ -121,11 +122,29 @@
     end
 
     // symbols
-    reg [31:0] expected_symbol;
+    reg [39:0] expected_symbol;
     reg [7:0]  expected_freeze;
+    reg        candidate_due = 1'b0;
+    reg [11:0] expected_candidate;
+    integer    candidate_checks = 0;
 
     always @(posedge clk) begin
+        // the candidate register holds the comparators' results for the symbol of the cycle before
+        if (candidate_due && u_detect.cand_valid) begin
+            candidate_checks = candidate_checks + 1;
+            if ({u_detect.cand_errors, u_detect.cand_hits} != expected_candidate) begin
+                if (errors < 20)
+                    $display("mismatch candidate of symbol %0d: hits %b errors %b, expected hits %b errors %b", symbol_count - 1,
+                             u_detect.cand_hits, u_detect.cand_errors, expected_candidate[3:0], expected_candidate[11:4]);
+                errors = errors + 1;
+            end
+        end
+        candidate_due = sym_valid && symbol_count < symbols[0];
         if (sym_valid) begin
+            expected_candidate = symbols[symbol_count + 1][37:26];
+            // the next frame's threshold, changed in the middle of this frame's symbols
+            if (sym_channel == CHANNELS / 2 && symbol_count / CHANNELS + 1 < MAX_FRAMES)
+                threshold <= frame_threshold[symbol_count / CHANNELS + 1];
             if (first_symbol < 0)
                 first_symbol = cycle;
             symbol_cycle[sym_channel] = cycle;
@@ -156,6 +175,14 @@
         end
     end
 
+    // errors of each decision, taken where the window state is written
+    reg [1:0] decision_errors [0:CHANNELS-1];
+
+    always @(posedge clk) begin
+        if (u_detect.cand_valid && u_detect.decide)
+            decision_errors[u_detect.cand_channel] <= u_detect.next_errors;
+    end
+
     // match_table
     reg [63:0] expected_match;
     integer    stamp_expected;
@@ -173,10 +200,12 @@
                          match_count, match_table[0], match_channel, match_phase, match_aa_index, last_frame[match_channel]);
                 errors = errors + 1;
             end else if (match_channel != expected_match[2:0] || match_phase != expected_match[4:3]
-                         || match_aa_index != expected_match[6:5] || last_frame[match_channel] != expected_match[31:8]) begin
-                $display("mismatch match %0d: channel %0d phase %0d aa %0d frame %0d, expected channel %0d phase %0d aa %0d frame %0d",
-                         match_count, match_channel, match_phase, match_aa_index, last_frame[match_channel],
-                         expected_match[2:0], expected_match[4:3], expected_match[6:5], expected_match[31:8]);
+                         || match_aa_index != expected_match[6:5] || last_frame[match_channel] != expected_match[31:8]
+                         || decision_errors[match_channel] != expected_match[57:56]) begin
+                $display("mismatch match %0d: channel %0d phase %0d aa %0d errors %0d frame %0d, expected channel %0d phase %0d aa %0d errors %0d frame %0d",
+                         match_count, match_channel, match_phase, match_aa_index, decision_errors[match_channel],
+                         last_frame[match_channel], expected_match[2:0], expected_match[4:3], expected_match[6:5],
+                         expected_match[57:56], expected_match[31:8]);
                 errors = errors + 1;
             end else if (expected_match[55:32] != NO_START) begin
                 stamp_expected = drive_cycle[expected_match[55:32] * CHANNELS + expected_match[2:0]] - FRONT_CYCLES;
@@ -233,6 +262,9 @@
         channel_mask = config_words[1][7:0];
         aa_enable = config_words[2][3:0];
         threshold = config_words[3][1:0];
+        for (index = 0; index < STIMULUS_WORDS && stimulus[index][63:60] != 4'd15; index = index + 1)
+            if (stimulus[index][63:60] == 4'd2)
+                frame_threshold[stimulus[index][31:8]] = stimulus[index][33:32];
         aa_table = {config_words[7], config_words[6], config_words[5], config_words[4]};
         for (index = 0; index < CHANNELS; index = index + 1)
             last_frame[index] = -1;
@@ -284,8 +316,8 @@
             $display("mismatch: %0d match_table, expected %0d", match_count, match_table[0]);
             errors = errors + 1;
         end
-        $display("symbols %0d, matches %0d, timestamps checked %0d, largest timestamp error %0d cycles",
-                 symbol_count, match_count, stamp_checks, stamp_error_max);
+        $display("symbols %0d, matches %0d, candidates checked %0d, timestamps checked %0d, largest timestamp error %0d cycles",
+                 symbol_count, match_count, candidate_checks, stamp_checks, stamp_error_max);
         if (cut_symbols >= 0)
             $display("symbols of the cut frame compared before its clear %0d", cut_symbols);
         $display("latency chan_valid to sym_valid %0d cycles, sym_valid to match_valid %0d cycles, smallest match to next frame margin %0d cycles",
--- a/tests/unit/demod/make_vectors.py
+++ b/tests/unit/demod/make_vectors.py
@@ -1,7 +1,8 @@
 #!/usr/bin/env python3
-"""Stimulus and expected results for the demodulator and detector testbench.
+"""Stimulus and expected results for the demodulator and detector testbench of the ECO design.
 
-Writes stimulus.hex, symbols.hex, matches.hex and config.hex into the output folder.
+Writes stimulus.hex, symbols.hex, matches.hex and config.hex into the output folder. The bit-error
+threshold changes from frame to frame, and some packets are sent with bits of their address inverted.
 """
 
 import argparse
@@ -11,12 +12,12 @@
 import numpy as np
 
 HERE = os.path.dirname(os.path.abspath(__file__))
-sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))
+sys.path.insert(0, os.getcwd())
 sys.path.insert(0, HERE)
 
 from model import ble
 from model.demod import Demodulator
-from model.detector import Detector
+from model.detector import Detector, compare
 from modulator import modulate
 
 KIND_SAMPLE = 1
@@ -30,8 +31,11 @@
 CHANNEL_MASK = 0b11011111
 
 
-def packet_wave(rng, address, index, offset_hz, amplitude, payload_bytes):
+def packet_wave(rng, address, index, offset_hz, amplitude, payload_bytes, errors=0):
     payload = list(rng.integers(0, 256, payload_bytes))
+    # bit 0 is kept, so that the preamble stays that of the configured address
+    for bit in rng.choice(np.arange(1, 32), errors, replace=False):
+        address ^= 1 << int(bit)
     header = (len(payload) << 8) | 0x02
     bits = ble.air_bits(address, header, payload, ble.ADVERTISING_CRC_INIT, int(rng.integers(0, 40)))
     lead = 6
@@ -45,6 +49,14 @@
     return wave, first, len(bits)
 
 
+# AA_THRESHOLD by frame, from the first frame of each span
+THRESHOLDS = [(0, 0), (600, 3), (1100, 1), (1700, 2), (2350, 3), (3000, 0)]
+
+# (channel, start frame): the threshold falls to 0 in the frame after this packet's window opens, for the
+# rest of the window, so that the window keeps the candidate found under the old value
+LOWERED = {(7, 1800)}
+
+
 def build_schedule(rng, frames, channels):
     """Per channel a list of (start frame, samples, first AA sample frame, packet bits)."""
     schedule = [[] for _ in range(channels)]
@@ -64,14 +76,39 @@
         (6, 2700, 1, 0.45, 150e3, 8000.0, 6),
         (2, 3100, 0, 0.50, -150e3, 11000.0, 6),
     ]
+    # bit errors: channel, start, address index, modulation index, offset, amplitude, payload bytes, errors
+    errored = [
+        (4, 200, 0, 0.50, 0.0, 10000.0, 4, 1),      # threshold 0
+        (7, 640, 1, 0.50, 50e3, 10000.0, 4, 3),     # threshold 3
+        (4, 700, 0, 0.50, 0.0, 3000.0, 4, 4),       # never
+        (1, 1150, 0, 0.50, 0.0, 9000.0, 4, 1),      # threshold 1
+        (6, 1250, 1, 0.50, 0.0, 9000.0, 4, 2),      # not at threshold 1
+        (1, 2150, 0, 0.50, -80e3, 9000.0, 4, 2),    # threshold 2
+        (7, 1800, 1, 0.50, 0.0, 9000.0, 4, 2),      # threshold 2, then 0 inside its window
+        (4, 2400, 0, 0.50, 0.0, 9000.0, 4, 3),      # threshold 3 after the clear
+    ]
     for channel, start, aa, index, offset, amplitude, length in plans:
         if channel >= channels:
             continue
         wave, first, bits = packet_wave(rng, ADDRESSES[aa], index, offset, amplitude, length)
         schedule[channel].append((start, wave, start + first, bits))
+    for channel, start, aa, index, offset, amplitude, length, errors in errored:
+        if channel >= channels:
+            continue
+        wave, first, bits = packet_wave(rng, ADDRESSES[aa], index, offset, amplitude, length, errors)
+        schedule[channel].append((start, wave, start + first, bits))
+    for packets in schedule:
+        packets.sort(key=lambda packet: packet[0])
+        for (start, wave, _, _), (later, _, _, _) in zip(packets, packets[1:]):
+            if start + len(wave) > later:
+                raise SystemExit("packets at frames %d and %d overlap on one channel" % (start, later))
     return schedule
 
 
+def scheduled_threshold(frame):
+    return [value for first, value in THRESHOLDS if first <= frame][-1]
+
+
 def sample_at(rng, schedule, channel, frame):
     for start, wave, _, _ in schedule[channel]:
         if start <= frame < start + len(wave):
@@ -113,7 +150,9 @@
     channels = args.channels
     schedule = build_schedule(rng, args.frames, channels)
     config = {"enable": 1, "channel_mask": CHANNEL_MASK, "aa_enable": AA_ENABLE,
-              "aa": list(ADDRESSES), "threshold": 0}
+              "aa": list(ADDRESSES), "threshold": scheduled_threshold(0)}
+    lowered_until = {}
+    lowered_frames = []
     # a clear between frames, and one that cuts a frame after 5 samples while 4 symbols are in flight
     clears = {2350}
     cuts = {3000: 5}
@@ -138,7 +177,11 @@
         for channel in range(channels):
             if local_frame < open_until[channel]:
                 open_mask |= 1 << channel
-        stimulus.append(KIND_FRAME << 60 | (frame & 0xFFFFFF) << 8 | open_mask)
+        config["threshold"] = scheduled_threshold(frame)
+        for channel, until in lowered_until.items():
+            if frame <= until:
+                config["threshold"] = 0
+        stimulus.append(KIND_FRAME << 60 | config["threshold"] << 32 | (frame & 0xFFFFFF) << 8 | open_mask)
 
         gaps, idle = spacing_pattern(frame)
         idle += 8 - channels
@@ -155,12 +198,31 @@
 
         freeze = detector.pending_mask | open_mask
         symbols = demod.frame(samples, freeze)
+        pending_before = detector.pending_mask
+        matches = detector.frame(symbols, open_mask, config)
+
+        # each symbol's comparator results as the candidate register holds them, for every address
         for symbol in symbols:
+            history = detector.history[symbol.channel][symbol.phase]
+            hits = 0
+            errors = 0
+            for k in range(4):
+                hit, count = compare(history, config["aa"][k], config["threshold"])
+                hits |= (hit & (config["aa_enable"] >> k) & 1) << k
+                errors |= count << (2 * k)
             word = (symbol.channel | symbol.phase << 3 | (symbol.soft & 0xF) << 5 | symbol.hard << 9
-                    | symbol.metric << 10 | freeze << 18)
+                    | symbol.metric << 10 | freeze << 18 | hits << 26 | errors << 30)
             symbols_out.append(word)
 
-        for match in detector.frame(symbols, open_mask, config):
+        # a window that opens on a listed packet runs on under threshold 0 from the next frame
+        for channel in range(channels):
+            if detector.pending[channel] and not (pending_before >> channel) & 1:
+                for start, _, aa_first, bits in schedule[channel]:
+                    if (channel, start) in LOWERED and aa_first <= frame - 4 * 31 <= aa_first + 40:
+                        lowered_until[channel] = frame + 3
+                        lowered_frames.append(frame)
+
+        for match in matches:
             # timestamps are checked where the address came at the 16 MS/s frame rate
             first = NO_START
             for start, _, aa_first, bits in schedule[match.channel]:
@@ -168,7 +230,7 @@
                     first = aa_first
             decision = frame
             matches_out.append(match.channel | match.phase << 3 | match.aa_index << 5
-                               | (decision & 0xFFFFFF) << 8 | first << 32)
+                               | (decision & 0xFFFFFF) << 8 | first << 32 | match.errors << 56)
             # capture stand-in: opens from the next frame for 200 bits, except on the last channel (no free slot)
             if match.channel != channels - 1:
                 open_until[match.channel] = local_frame + 1 + 4 * 200
@@ -192,17 +254,20 @@
             for word in words:
                 handle.write("%0*x\n" % (digits, word))
 
+    if LOWERED and not lowered_frames:
+        raise SystemExit("no window opened on a packet whose threshold falls inside it")
     write("stimulus.hex", stimulus, 16)
-    write("symbols.hex", [len(symbols_out)] + symbols_out, 8)
+    write("symbols.hex", [len(symbols_out)] + symbols_out, 10)
     write("matches.hex", [len(matches_out)] + matches_out, 16)
     config_words = [config["enable"], config["channel_mask"], config["aa_enable"], config["threshold"]]
     config_words += config["aa"]
     write("config.hex", config_words, 8)
-    print("%d frames, %d symbols, %d matches" % (args.frames, len(symbols_out), len(matches_out)))
+    print("%d frames, %d symbols, %d matches, threshold lowered inside a window from frame %s"
+          % (args.frames, len(symbols_out), len(matches_out), lowered_frames))
     for word in matches_out:
-        print("  match channel %d phase %d aa %d decision frame %d aa start frame %s"
-              % (word & 7, (word >> 3) & 3, (word >> 5) & 3, (word >> 8) & 0xFFFFFF,
-                 "-" if (word >> 32) == NO_START else str(word >> 32)))
+        print("  match channel %d phase %d aa %d errors %d decision frame %d aa start frame %s"
+              % (word & 7, (word >> 3) & 3, (word >> 5) & 3, (word >> 56) & 3, (word >> 8) & 0xFFFFFF,
+                 "-" if (word >> 32) & 0xFFFFFF == NO_START else str((word >> 32) & 0xFFFFFF)))
 
 
 if __name__ == "__main__":
--- a/tests/unit/demod/run.sh
+++ b/tests/unit/demod/run.sh
@@ -1,20 +1,21 @@
 #!/bin/sh
-# demodulator and detector against the model
+# demodulator and detector of the ECO design against the model, from the project root after make eco-rtl
 #   run.sh [--channels 4] [--seed N] [--corrupt]   --corrupt changes one sample that only the RTL sees
 #   SIMULATOR=icarus run.sh ...                   Icarus in place of Verilator
 set -e
-cd "$(dirname "$0")/../../.."
+here=$(dirname "$0")
 channels=8
 for argument in "$@"; do
     case "$previous" in --channels) channels=$argument ;; esac
     previous=$argument
 done
-build=build/unit_demod/channels$channels
+build=build/eco/unit_demod/channels$channels
+rtl=${UNIT_RTL:-build/eco/rtl}
 mkdir -p $build
-python3 tests/unit/demod/make_vectors.py --out $build/vectors "$@"
+python3 $here/make_vectors.py --out $build/vectors "$@"
 
-sources="tb/cells/sg13g2_cells.v rtl/drx_clock_gate.v rtl/drx_cordic.v rtl/drx_demod.v
-    rtl/drx_aa_compare.v rtl/drx_aa_detect.v tests/unit/demod/drx_demod_tb.sv"
+sources="tb/cells/sg13g2_cells.v $rtl/drx_clock_gate.v $rtl/drx_cordic.v $rtl/drx_demod.v
+    $rtl/drx_aa_compare.v $rtl/drx_aa_detect.v $here/drx_demod_tb.sv"
 if [ "$SIMULATOR" = icarus ]; then
     iverilog -g2012 -P drx_demod_tb.CHANNELS=$channels -s drx_demod_tb -o $build/tb.vvp $sources
     vvp -n $build/tb.vvp +vectors=$build/vectors | tee $build/run.log
