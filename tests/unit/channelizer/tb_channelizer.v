`timescale 1ns/1ps

module tb_channelizer;

    parameter CHANNELS = 8;
    parameter STIMULUS = "stimulus.hex";
    parameter EXPECTED = "expected.hex";
    parameter SEGMENTS = "segments.hex";
    parameter STIMULUS_WORDS = 1;
    parameter EXPECTED_WORDS = 1;
    parameter SEGMENT_WORDS  = 1;

    localparam DECIMATION = CHANNELS / 2;

    reg               clk = 1'b0;
    reg               rst_n = 1'b0;
    reg               rx_clear = 1'b0;
    reg               scan_en = 1'b0;
    reg               sample_valid = 1'b0;
    reg signed [9:0]  sample_i = 10'sd0;
    reg signed [9:0]  sample_q = 10'sd0;
    wire              sample_take;
    wire              chan_valid;
    wire [2:0]        chan_index;
    wire signed [15:0] chan_i;
    wire signed [15:0] chan_q;

    drx_channelizer #(.CHANNELS(CHANNELS)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .rx_clear     (rx_clear),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_take  (sample_take),
        .chan_valid   (chan_valid),
        .chan_index   (chan_index),
        .chan_i       (chan_i),
        .chan_q       (chan_q)
    );

    always #4.255 clk = ~clk;

    reg [31:0] stimulus [0:65535];
    reg [31:0] expected [0:262143];
    reg [31:0] segments [0:255];

    integer cycle = 0;
    integer errors = 0;
    integer received = 0;
    integer pointer = 0;
    integer limit = 0;
    integer segment = 0;
    integer channel = 0;
    integer entry = 0;
    integer taken = 0;
    integer last_take = -100;
    integer frame_take = 0;
    integer latency = -1;
    integer shortest_gap = 1000;
    integer done = 0;
    integer k;

    always @(posedge clk)
        cycle <= cycle + 1;

    // take spacing and frame latency
    always @(posedge clk) begin
        if (rst_n && sample_take) begin
            if (cycle - last_take < shortest_gap)
                shortest_gap = cycle - last_take;
            if (cycle - last_take < 7) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: take %0d cycles after the previous one", cycle, cycle - last_take);
            end
            last_take = cycle;
            if (taken % DECIMATION == DECIMATION - 1)
                frame_take = cycle;
            taken = taken + 1;
        end
        if (rst_n && rx_clear)
            taken = 0;
    end

    // output check against the model
    always @(posedge clk) begin
        if (rst_n && (chan_valid !== 1'b0)) begin
            if (chan_valid !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: chan_valid is %b", cycle, chan_valid);
            end else begin
                if (channel == 0 && latency < 0)
                    latency = cycle - frame_take;
                if (pointer >= limit) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: output beyond the expected frames of segment %0d", cycle, segment);
                end else if (chan_index !== channel[2:0] || {chan_i, chan_q} !== expected[pointer]) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR cycle %0d: frame %0d channel %0d got %0d %0d %0d, expected channel %0d %0d %0d",
                                 cycle, pointer / CHANNELS, channel, chan_index, chan_i, chan_q, channel,
                                 $signed(expected[pointer][31:16]), $signed(expected[pointer][15:0]));
                end
                pointer = pointer + 1;
                received = received + 1;
                channel = (channel + 1) % CHANNELS;
            end
        end
        if (rst_n && rx_clear) begin
            pointer = segments[segment];
            limit = segments[segment + 1];
            channel = 0;
        end
    end

    // driver: every stimulus word is a sample after a gap, or a clear
    initial begin
        $readmemh(STIMULUS, stimulus, 0, STIMULUS_WORDS - 1);
        $readmemh(EXPECTED, expected, 0, EXPECTED_WORDS - 1);
        $readmemh(SEGMENTS, segments, 0, SEGMENT_WORDS - 1);
        limit = segments[1];
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        while (stimulus[entry][31:30] != 2'd3) begin
            if (stimulus[entry][31:30] == 2'd1) begin
                segment = segment + 1;
                rx_clear = 1'b1;
                sample_valid = stimulus[entry][10];
                repeat (stimulus[entry][29:20]) @(negedge clk);
                rx_clear = 1'b0;
                sample_valid = 1'b0;
            end else begin
                sample_valid = 1'b0;
                repeat (stimulus[entry][29:20]) @(negedge clk);
                sample_valid = 1'b1;
                sample_i = stimulus[entry][19:10];
                sample_q = stimulus[entry][9:0];
                #1;
                while (sample_take !== 1'b1) begin
                    @(negedge clk);
                    #1;
                end
                @(negedge clk);
                sample_valid = 1'b0;
            end
            entry = entry + 1;
        end
        sample_valid = 1'b0;
        repeat (200) @(negedge clk);
        if (pointer != limit) begin
            errors = errors + 1;
            $display("ERROR: %0d outputs expected in the last segment, %0d checked", limit - segments[segment], pointer - segments[segment]);
        end
        $display("outputs %0d, segments %0d, shortest take interval %0d, latency %0d cycles", received, segment + 1, shortest_gap, latency);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        for (k = 0; k < 2000000; k = k + 1)
            @(posedge clk);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
