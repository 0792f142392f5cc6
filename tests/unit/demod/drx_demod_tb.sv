`timescale 1ns/1ps

module drx_demod_tb #(
    parameter CHANNELS = 8
);

    localparam STIMULUS_WORDS = 65536;
    localparam SYMBOL_WORDS = 65536;
    localparam MATCH_WORDS = 256;
    localparam MAX_FRAMES = 8192;
    localparam NO_START = 24'hFFFFFF;

    // the channelizer and sample FIFO share of the timestamp constant in drx_aa_detect
    localparam FRONT_CYCLES = 271;
    localparam TIMESTAMP_LIMIT = 118;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         rx_clear = 1'b0;
    reg         chan_valid = 1'b0;
    reg  [2:0]  chan_index = 3'd0;
    reg  [15:0] chan_i = 16'd0;
    reg  [15:0] chan_q = 16'd0;
    reg  [7:0]  open_mask = 8'd0;
    reg  [19:0] time_count = 20'd0;

    reg         rx_enable;
    reg  [7:0]  channel_mask;
    reg  [3:0]  aa_enable;
    reg  [1:0]  threshold;
    reg  [127:0] aa_table;

    wire        sym_valid;
    wire [2:0]  sym_channel;
    wire [1:0]  sym_phase;
    wire [3:0]  sym_soft;
    wire        sym_hard;
    wire [7:0]  sym_metric;
    wire [7:0]  freeze_mask;
    wire        match_valid;
    wire [2:0]  match_channel;
    wire [1:0]  match_phase;
    wire [1:0]  match_aa_index;
    wire [19:0] match_timestamp;

    drx_demod #(
        .CHANNELS (CHANNELS)
    ) u_demod (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_clear    (rx_clear),
        .scan_en     (1'b0),
        .chan_valid  (chan_valid),
        .chan_index  (chan_index),
        .chan_i      (chan_i),
        .chan_q      (chan_q),
        .freeze_mask (freeze_mask),
        .sym_valid   (sym_valid),
        .sym_channel (sym_channel),
        .sym_phase   (sym_phase),
        .sym_soft    (sym_soft),
        .sym_hard    (sym_hard),
        .sym_metric  (sym_metric)
    );

    drx_aa_detect #(
        .CHANNELS (CHANNELS)
    ) u_detect (
        .clk             (clk),
        .rst_n           (rst_n),
        .rx_clear        (rx_clear),
        .scan_en         (1'b0),
        .sym_valid       (sym_valid),
        .sym_channel     (sym_channel),
        .sym_phase       (sym_phase),
        .sym_hard        (sym_hard),
        .sym_metric      (sym_metric),
        .rx_enable       (rx_enable),
        .channel_mask    (channel_mask),
        .aa_enable       (aa_enable),
        .aa_table        (aa_table),
        .threshold       (threshold),
        .open_mask       (open_mask),
        .time_count      (time_count),
        .freeze_mask     (freeze_mask),
        .match_valid     (match_valid),
        .match_channel   (match_channel),
        .match_phase     (match_phase),
        .match_aa_index  (match_aa_index),
        .match_timestamp (match_timestamp)
    );

    reg [63:0] stimulus [0:STIMULUS_WORDS-1];
    reg [39:0] symbols [0:SYMBOL_WORDS-1];
    reg [1:0]  frame_threshold [0:MAX_FRAMES-1];
    reg [63:0] match_table [0:MATCH_WORDS-1];
    reg [31:0] config_words [0:7];

    integer cycle = 0;
    integer errors = 0;
    integer symbol_count = 0;
    integer match_count = 0;
    integer last_frame [0:CHANNELS-1];
    integer drive_cycle [0:MAX_FRAMES*CHANNELS-1];
    integer first_drive = -1;
    integer first_symbol = -1;
    integer last_match_cycle = -1;
    integer margin_min = 1000000;
    integer stamp_error_max = 0;
    integer stamp_checks = 0;
    integer frame_number = 0;
    integer cut_symbols = -1;
    integer latency_match = -1;
    integer symbol_cycle [0:CHANNELS-1];
    string  folder;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        time_count <= time_count + 20'd1;
    end

    // symbols
    reg [39:0] expected_symbol;
    reg [7:0]  expected_freeze;
    reg        candidate_due = 1'b0;
    reg [11:0] expected_candidate;
    integer    candidate_checks = 0;

    always @(posedge clk) begin
        // the candidate register holds the comparators' results for the symbol of the cycle before
        if (candidate_due && u_detect.cand_valid) begin
            candidate_checks = candidate_checks + 1;
            if ({u_detect.cand_errors, u_detect.cand_hits} != expected_candidate) begin
                if (errors < 20)
                    $display("mismatch candidate of symbol %0d: hits %b errors %b, expected hits %b errors %b", symbol_count - 1,
                             u_detect.cand_hits, u_detect.cand_errors, expected_candidate[3:0], expected_candidate[11:4]);
                errors = errors + 1;
            end
        end
        candidate_due = sym_valid && symbol_count < symbols[0];
        if (sym_valid) begin
            expected_candidate = symbols[symbol_count + 1][37:26];
            // the next frame's threshold, changed in the middle of this frame's symbols
            if (sym_channel == CHANNELS / 2 && symbol_count / CHANNELS + 1 < MAX_FRAMES)
                threshold <= frame_threshold[symbol_count / CHANNELS + 1];
            if (first_symbol < 0)
                first_symbol = cycle;
            symbol_cycle[sym_channel] = cycle;
            expected_symbol = symbols[symbol_count + 1];
            if (symbol_count >= symbols[0]) begin
                $display("BENCH FAIL: symbol %0d beyond the %0d expected", symbol_count, symbols[0]);
                errors = errors + 1;
            end else if ({sym_metric, sym_hard, sym_soft, sym_phase, sym_channel} != expected_symbol[17:0]) begin
                if (errors < 20)
                    $display("mismatch symbol %0d frame %0d: channel %0d phase %0d soft %0d hard %0d metric %0d, expected channel %0d phase %0d soft %0d hard %0d metric %0d",
                             symbol_count, symbol_count / CHANNELS, sym_channel, sym_phase, $signed(sym_soft), sym_hard, sym_metric,
                             expected_symbol[2:0], expected_symbol[4:3], $signed(expected_symbol[8:5]), expected_symbol[9], expected_symbol[17:10]);
                errors = errors + 1;
            end
            expected_freeze = expected_symbol[25:18];
            if (sym_channel == 3'd0 && freeze_mask != expected_freeze) begin
                if (errors < 20)
                    $display("mismatch freeze_mask frame %0d: %02x, expected %02x", symbol_count / CHANNELS, freeze_mask, expected_freeze);
                errors = errors + 1;
            end
            if (sym_channel == 3'd0 && last_match_cycle >= 0) begin
                if (cycle - last_match_cycle < margin_min)
                    margin_min = cycle - last_match_cycle;
                last_match_cycle = -1;
            end
            last_frame[sym_channel] = symbol_count / CHANNELS;
            symbol_count = symbol_count + 1;
        end
    end

    // errors of each decision, taken where the window state is written
    reg [1:0] decision_errors [0:CHANNELS-1];

    always @(posedge clk) begin
        if (u_detect.cand_valid && u_detect.decide)
            decision_errors[u_detect.cand_channel] <= u_detect.next_errors;
    end

    // match_table
    reg [63:0] expected_match;
    integer    stamp_expected;
    integer    stamp_error;
    reg [19:0] held_channel_phase;

    always @(posedge clk) begin
        if (match_valid) begin
            last_match_cycle = cycle;
            if (latency_match < 0)
                latency_match = cycle - symbol_cycle[match_channel];
            expected_match = match_table[match_count + 1];
            if (match_count >= match_table[0]) begin
                $display("BENCH FAIL: match %0d beyond the %0d expected (channel %0d phase %0d aa %0d frame %0d)",
                         match_count, match_table[0], match_channel, match_phase, match_aa_index, last_frame[match_channel]);
                errors = errors + 1;
            end else if (match_channel != expected_match[2:0] || match_phase != expected_match[4:3]
                         || match_aa_index != expected_match[6:5] || last_frame[match_channel] != expected_match[31:8]
                         || decision_errors[match_channel] != expected_match[57:56]) begin
                $display("mismatch match %0d: channel %0d phase %0d aa %0d errors %0d frame %0d, expected channel %0d phase %0d aa %0d errors %0d frame %0d",
                         match_count, match_channel, match_phase, match_aa_index, decision_errors[match_channel],
                         last_frame[match_channel], expected_match[2:0], expected_match[4:3], expected_match[6:5],
                         expected_match[57:56], expected_match[31:8]);
                errors = errors + 1;
            end else if (expected_match[55:32] != NO_START) begin
                stamp_expected = drive_cycle[expected_match[55:32] * CHANNELS + expected_match[2:0]] - FRONT_CYCLES;
                stamp_error = $signed(match_timestamp - stamp_expected[19:0]);
                stamp_error = (stamp_error << 12) >>> 12;
                $display("match %0d channel %0d: timestamp %0d cycles from the first address sample", match_count, match_channel, stamp_error);
                if (stamp_error < 0)
                    stamp_error = -stamp_error;
                stamp_checks = stamp_checks + 1;
                if (stamp_error > stamp_error_max)
                    stamp_error_max = stamp_error;
                if (stamp_error > TIMESTAMP_LIMIT) begin
                    $display("mismatch match %0d: timestamp %0d is %0d cycles from %0d", match_count, match_timestamp, stamp_error, stamp_expected);
                    errors = errors + 1;
                end
            end
            match_count = match_count + 1;
        end
    end

    // stimulus
    integer     index;
    integer     wait_cycles;
    reg  [63:0] word;
    reg         running;
    reg  [7:0]  next_open_mask = 8'd0;

    task drive_sample(input [63:0] sample);
        begin
            repeat (sample[55:48]) @(negedge clk);
            // the detector takes open_mask with channel 0, so the frame's mask goes out with it
            if (sample[34:32] == 3'd0)
                open_mask = next_open_mask;
            chan_valid = 1'b1;
            chan_index = sample[34:32];
            chan_i = sample[31:16];
            chan_q = sample[15:0];
            drive_cycle[frame_number * CHANNELS + sample[34:32]] = cycle;
            if (first_drive < 0)
                first_drive = cycle;
            @(negedge clk);
            chan_valid = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/unit_demod/vectors";
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/symbols.hex"}, symbols);
        $readmemh({folder, "/matches.hex"}, match_table);
        $readmemh({folder, "/config.hex"}, config_words);
        rx_enable = config_words[0][0];
        channel_mask = config_words[1][7:0];
        aa_enable = config_words[2][3:0];
        threshold = config_words[3][1:0];
        for (index = 0; index < STIMULUS_WORDS && stimulus[index][63:60] != 4'd15; index = index + 1)
            if (stimulus[index][63:60] == 4'd2)
                frame_threshold[stimulus[index][31:8]] = stimulus[index][33:32];
        aa_table = {config_words[7], config_words[6], config_words[5], config_words[4]};
        for (index = 0; index < CHANNELS; index = index + 1)
            last_frame[index] = -1;

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        running = 1'b1;
        index = 0;
        while (running) begin
            word = stimulus[index];
            index = index + 1;
            case (word[63:60])
                4'd1: drive_sample(word);
                4'd2: begin
                    frame_number = word[31:8];
                    next_open_mask = word[7:0];
                end
                4'd3: begin
                    // bit 24: clear with the frame's symbols in flight, after the cycles in bits 23:16
                    if (word[24])
                        repeat (word[23:16]) @(negedge clk);
                    else
                        repeat (40) @(negedge clk);
                    rx_clear = 1'b1;
                    repeat (word[7:0]) @(negedge clk);
                    rx_clear = 1'b0;
                    repeat (2) @(negedge clk);
                    if (word[24]) begin
                        if (symbol_count >= (frame_number + 1) * CHANNELS) begin
                            $display("mismatch: %0d symbols of cut frame %0d left before the clear", symbol_count - frame_number * CHANNELS, frame_number);
                            errors = errors + 1;
                        end
                        cut_symbols = symbol_count - frame_number * CHANNELS;
                        symbol_count = (frame_number + 1) * CHANNELS;
                    end
                end
                default: running = 1'b0;
            endcase
        end
        repeat (60) @(negedge clk);

        if (symbol_count != symbols[0]) begin
            $display("mismatch: %0d symbols, expected %0d", symbol_count, symbols[0]);
            errors = errors + 1;
        end
        if (match_count != match_table[0]) begin
            $display("mismatch: %0d match_table, expected %0d", match_count, match_table[0]);
            errors = errors + 1;
        end
        $display("symbols %0d, matches %0d, candidates checked %0d, timestamps checked %0d, largest timestamp error %0d cycles",
                 symbol_count, match_count, candidate_checks, stamp_checks, stamp_error_max);
        if (cut_symbols >= 0)
            $display("symbols of the cut frame compared before its clear %0d", cut_symbols);
        $display("latency chan_valid to sym_valid %0d cycles, sym_valid to match_valid %0d cycles, smallest match to next frame margin %0d cycles",
                 first_symbol - first_drive, latency_match, margin_min);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("UNIT FAIL: watchdog");
        $finish;
    end

endmodule
