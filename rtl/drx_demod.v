module drx_demod #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx_clear,
    input  wire        scan_en,
    input  wire        chan_valid,
    input  wire [2:0]  chan_index,
    input  wire [15:0] chan_i,
    input  wire [15:0] chan_q,
    input  wire [7:0]  freeze_mask,
    output reg         sym_valid,
    output reg  [2:0]  sym_channel,
    output reg  [1:0]  sym_phase,
    output reg  [3:0]  sym_soft,
    output reg         sym_hard,
    output reg  [7:0]  sym_metric
);

    localparam DEPTH = 4 * CHANNELS;
    localparam LAST_CHANNEL = CHANNELS - 1;

    // phase
    wire       phase_valid;
    wire [2:0] phase_channel;
    wire [9:0] phase;

    drx_cordic #(
        .TAG_BITS (3)
    ) u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clear  (rx_clear),
        .in_valid  (chan_valid),
        .in_tag    (chan_index),
        .in_i      (chan_i),
        .in_q      (chan_q),
        .out_valid (phase_valid),
        .out_tag   (phase_channel),
        .out_phase (phase)
    );

    // frame count; the delay line and metric ring hold stale entries for the first four frames
    reg [1:0] frame_phase;
    reg       filled;

    wire frame_end = phase_valid & (phase_channel == LAST_CHANNEL);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_phase <= 2'd0;
            filled <= 1'b0;
        end else if (rx_clear) begin
            frame_phase <= 2'd0;
            filled <= 1'b0;
        end else if (frame_end) begin
            frame_phase <= frame_phase + 2'd1;
            filled <= filled | (frame_phase == 2'd3);
        end
    end

    // phase four frames back, one entry per channel and frame
    wire line_clk;

    drx_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (phase_valid),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    reg [10*DEPTH-1:0] phase_line;

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n)
            phase_line <= {10*DEPTH{1'b0}};
        else
            phase_line <= {phase_line[10*DEPTH-11:0], phase};
    end

    wire [9:0] phase_old = phase_line[10*DEPTH-1 -: 10];
    wire [9:0] step = filled ? phase - phase_old : 10'd0;

    // class means, 3 fraction bits, one pair per channel
    wire [13*CHANNELS-1:0] mean_one_bank;
    wire [13*CHANNELS-1:0] mean_zero_bank;

    wire [12:0] mean_one_read = mean_one_bank[13*phase_channel +: 13];
    wire [12:0] mean_zero_read = mean_zero_bank[13*phase_channel +: 13];
    wire [13:0] mean_sum = {mean_one_read[12], mean_one_read} + {mean_zero_read[12], mean_zero_read};

    reg        step_valid;
    reg [2:0]  step_channel;
    reg [1:0]  step_phase;
    reg        step_filled;
    reg [9:0]  step_value;
    reg [9:0]  step_offset;
    reg [12:0] step_mean_one;
    reg [12:0] step_mean_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_channel <= 3'd0;
            step_phase <= 2'd0;
            step_filled <= 1'b0;
            step_value <= 10'd0;
            step_offset <= 10'd0;
            step_mean_one <= 13'd0;
            step_mean_zero <= 13'd0;
        end else begin
            step_valid <= phase_valid & ~rx_clear;
            step_channel <= phase_channel;
            step_phase <= frame_phase;
            step_filled <= filled;
            step_value <= step;
            step_offset <= mean_sum[13:4];
            step_mean_one <= mean_one_read;
            step_mean_zero <= mean_zero_read;
        end
    end

    // offset correction
    wire [10:0] corrected = {step_value[9], step_value} - {step_offset[9], step_offset};
    wire [10:0] corrected_negated = {step_offset[9], step_offset} - {step_value[9], step_value};

    // clear-symbol bounds from half the distance between the means
    wire [13:0] mean_gap = {step_mean_one[12], step_mean_one} - {step_mean_zero[12], step_mean_zero};
    wire [9:0]  half = mean_gap[13:4];
    wire        half_positive = ~half[9] & (|half[8:0]);
    wire [8:0]  recent_bound = half_positive ? {1'b0, half[8:1]} + {3'd0, half[8:3]} : 9'd0;
    wire [7:0]  stale_bound = half_positive ? half[8:1] : 8'd0;
    wire        wide = ~half[9] & (half[8:0] >= 9'd160);

    // class tracking state of the channel; its last write, for the previous sample, is at least 27 cycles old
    wire [6*CHANNELS-1:0] track_bank;
    wire [5:0]            track_read = track_bank[6*step_channel +: 6];

    reg        corr_valid;
    reg [2:0]  corr_channel;
    reg [1:0]  corr_phase;
    reg        corr_filled;
    reg [10:0] corr_value;
    reg [9:0]  corr_step;
    reg [12:0] corr_mean_one;
    reg [12:0] corr_mean_zero;
    reg [10:0] corr_magnitude;
    reg [8:0]  corr_recent_bound;
    reg [7:0]  corr_stale_bound;
    reg        corr_wide;
    reg [5:0]  corr_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_channel <= 3'd0;
            corr_phase <= 2'd0;
            corr_filled <= 1'b0;
            corr_value <= 11'd0;
            corr_step <= 10'd0;
            corr_mean_one <= 13'd0;
            corr_mean_zero <= 13'd0;
            corr_magnitude <= 11'd0;
            corr_recent_bound <= 9'd0;
            corr_stale_bound <= 8'd0;
            corr_wide <= 1'b0;
            corr_track <= 6'd0;
        end else begin
            corr_valid <= step_valid & ~rx_clear;
            corr_channel <= step_channel;
            corr_phase <= step_phase;
            corr_filled <= step_filled;
            corr_value <= corrected;
            corr_step <= step_value;
            corr_mean_one <= step_mean_one;
            corr_mean_zero <= step_mean_zero;
            corr_magnitude <= corrected[10] ? corrected_negated : corrected;
            corr_recent_bound <= recent_bound;
            corr_stale_bound <= stale_bound;
            corr_wide <= wide;
            corr_track <= track_read;
        end
    end

    // soft bit, ceiling above zero and floor below
    wire       negative = corr_value[10];
    wire       hard = ~negative & (|corr_value[9:0]);
    wire       round_up = ~negative & (|corr_value[4:0]);
    wire [5:0] level_up = {1'b0, corr_value[9:5]} + {5'd0, round_up};
    wire [5:0] level_down = corr_value[10:5];
    wire [3:0] soft_up = (level_up > 6'd7) ? 4'd7 : level_up[3:0];
    wire [3:0] soft_down = (level_down < 6'd57) ? 4'd9 : level_down[3:0];
    wire [3:0] soft_level = negative ? soft_down : soft_up;

    // freeze mask taken with channel 0 of each frame
    reg [7:0] freeze_held;

    wire       take_mask = corr_valid & (corr_channel == 3'd0);
    wire [7:0] freeze_now = take_mask ? freeze_mask : freeze_held;
    wire       frozen = freeze_now[corr_channel];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            freeze_held <= 8'd0;
        else if (take_mask)
            freeze_held <= freeze_mask;
    end

    // clear and unclear symbols, seen from the class of the last clear symbol
    wire       dead_zone = corr_magnitude < 11'd96;
    wire       beyond = corr_magnitude > 11'd384;
    wire       recent = corr_track[5];
    wire [1:0] recent_count = corr_track[4:3];
    wire [2:0] stale_count = corr_track[2:0];
    wire       stale_side = hard ^ recent;
    wire       within_bound = stale_side ? (corr_magnitude < {3'd0, corr_stale_bound}) : (corr_magnitude < {2'd0, corr_recent_bound});
    wire       unclear = dead_zone | within_bound;
    wire       stale_ready = stale_side ? (stale_count == 3'd6) : (corr_wide & (recent_count == 2'd3));
    wire       stale_update = unclear & stale_ready;

    // unclear symbols are counted on each side until a clear symbol of the stale class arrives
    wire       track = corr_valid & corr_filled & ~frozen;
    wire [1:0] recent_next = (recent_count == 2'd3) ? recent_count : recent_count + 2'd1;
    wire [2:0] stale_next = (stale_count == 3'd6) ? stale_count : stale_count + 3'd1;
    reg  [5:0] track_write;

    always @(*) begin
        if (rx_clear | beyond | (~unclear & stale_side))
            track_write = {~rx_clear & (beyond ? recent : hard), 5'd0};
        else if (unclear & stale_side)
            track_write = {recent, recent_count, stale_next};
        else if (unclear & corr_wide)
            track_write = {recent, recent_next, stale_count};
        else
            track_write = corr_track;
    end

    // running mean of the decided class, outside a dead zone around the estimate, or of the stale class;
    // both sums are formed before the class is known, so that the class choice only selects one
    wire [12:0] step_wide = {{3{corr_step[9]}}, corr_step};
    wire [12:0] one_new = corr_mean_one + step_wide - {{3{corr_mean_one[12]}}, corr_mean_one[12:3]};
    wire [12:0] zero_new = corr_mean_zero + step_wide - {{3{corr_mean_zero[12]}}, corr_mean_zero[12:3]};
    wire        target = stale_update ? ~recent : hard;
    wire [12:0] mean_new = target ? one_new : zero_new;

    // a step that no packet produces clears both means, so that means left by noise cannot hold off a new packet
    wire        mean_update = track & (beyond | ~dead_zone | stale_update);
    wire [12:0] mean_write = (rx_clear | beyond) ? 13'd0 : mean_new;

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            wire one_clk;
            wire zero_clk;
            wire hit = mean_update & (corr_channel == c);

            drx_clock_gate u_one_gate (
                .clk         (clk),
                .enable      (rx_clear | (hit & (target | beyond))),
                .test_enable (scan_en),
                .gclk        (one_clk)
            );

            drx_clock_gate u_zero_gate (
                .clk         (clk),
                .enable      (rx_clear | (hit & (~target | beyond))),
                .test_enable (scan_en),
                .gclk        (zero_clk)
            );

            reg [12:0] mean_one;
            reg [12:0] mean_zero;

            always @(posedge one_clk or negedge rst_n) begin
                if (!rst_n)
                    mean_one <= 13'd0;
                else
                    mean_one <= mean_write;
            end

            always @(posedge zero_clk or negedge rst_n) begin
                if (!rst_n)
                    mean_zero <= 13'd0;
                else
                    mean_zero <= mean_write;
            end

            assign mean_one_bank[13*c +: 13] = mean_one;
            assign mean_zero_bank[13*c +: 13] = mean_zero;

            wire track_clk;

            drx_clock_gate u_track_gate (
                .clk         (clk),
                .enable      (rx_clear | (track & (corr_channel == c))),
                .test_enable (scan_en),
                .gclk        (track_clk)
            );

            reg [5:0] track_state;

            always @(posedge track_clk or negedge rst_n) begin
                if (!rst_n)
                    track_state <= 6'd0;
                else
                    track_state <= track_write;
            end

            assign track_bank[6*c +: 6] = track_state;
        end
    endgenerate

    reg       soft_valid;
    reg [2:0] soft_channel;
    reg [1:0] soft_phase;
    reg       soft_filled;
    reg [3:0] soft_value;
    reg       soft_hard;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_channel <= 3'd0;
            soft_phase <= 2'd0;
            soft_filled <= 1'b0;
            soft_value <= 4'd0;
            soft_hard <= 1'b0;
        end else begin
            soft_valid <= corr_valid & ~rx_clear;
            soft_channel <= corr_channel;
            soft_phase <= corr_phase;
            soft_filled <= corr_filled;
            soft_value <= soft_level;
            soft_hard <= hard;
        end
    end

    // eye metric, mean of |soft| with 5 fraction bits, one entry per channel and phase
    wire metric_clk;

    drx_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (soft_valid),
        .test_enable (scan_en),
        .gclk        (metric_clk)
    );

    reg [8*DEPTH-1:0] metric_ring;

    wire [7:0] metric_tail = metric_ring[8*DEPTH-1 -: 8];
    wire [7:0] metric_old = soft_filled ? metric_tail : 8'd0;
    wire [3:0] soft_magnitude = soft_value[3] ? 4'd0 - soft_value : soft_value;
    wire [7:0] metric_new = metric_old - {3'd0, metric_old[7:3]} + {2'd0, soft_magnitude, 2'd0};

    always @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n)
            metric_ring <= {8*DEPTH{1'b0}};
        else
            metric_ring <= {metric_ring[8*DEPTH-9:0], metric_new};
    end

    // symbol out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_channel <= 3'd0;
            sym_phase <= 2'd0;
            sym_soft <= 4'd0;
            sym_hard <= 1'b0;
            sym_metric <= 8'd0;
        end else begin
            sym_valid <= soft_valid & ~rx_clear;
            sym_channel <= soft_channel;
            sym_phase <= soft_phase;
            sym_soft <= soft_value;
            sym_hard <= soft_hard;
            sym_metric <= metric_new;
        end
    end

endmodule
