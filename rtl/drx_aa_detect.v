module drx_aa_detect #(
    parameter CHANNELS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_clear,
    input  wire         scan_en,
    input  wire         sym_valid,
    input  wire [2:0]   sym_channel,
    input  wire [1:0]   sym_phase,
    input  wire         sym_hard,
    input  wire [7:0]   sym_metric,
    input  wire         rx_enable,
    input  wire [7:0]   channel_mask,
    input  wire [3:0]   aa_enable,
    input  wire [127:0] aa_table,
    input  wire [1:0]   threshold,
    input  wire [7:0]   open_mask,
    input  wire [19:0]  time_count,
    output wire [7:0]   freeze_mask,
    output reg          match_valid,
    output reg  [2:0]   match_channel,
    output reg  [1:0]   match_phase,
    output reg  [1:0]   match_aa_index,
    output reg  [19:0]  match_timestamp
);

    localparam LAST_CHANNEL = CHANNELS - 1;
    localparam STATE_BITS = 36;
    localparam [8:0] CHANNEL_BITS = (9'd1 << CHANNELS) - 9'd1;

    // time_count at a match less this gives the first access-address sample at the ADC pins
    localparam AIR_CYCLES = 3760;
    localparam SAMPLE_CYCLES = 29;
    localparam FRONT_CYCLES = 271;
    localparam UNIT_CYCLES = 16;
    localparam [19:0] TIMESTAMP_OFFSET = AIR_CYCLES - SAMPLE_CYCLES + FRONT_CYCLES + UNIT_CYCLES;

    // frame count; the history rings hold stale entries for the first four frames
    reg [1:0] frame_count;
    reg       filled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 2'd0;
            filled <= 1'b0;
        end else if (rx_clear) begin
            frame_count <= 2'd0;
            filled <= 1'b0;
        end else if (sym_valid & (sym_channel == LAST_CHANNEL)) begin
            frame_count <= frame_count + 2'd1;
            filled <= filled | (frame_count == 2'd3);
        end
    end

    // histories, one ring per phase with one entry per channel
    wire [127:0] ring_tails;

    wire [31:0] history_tail = ring_tails[32*sym_phase +: 32];
    wire [31:0] history_old = filled ? history_tail : 32'd0;
    wire [31:0] history = {sym_hard, history_old[31:1]};

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : phase_ring
            wire ring_clk;

            drx_clock_gate u_gate (
                .clk         (clk),
                .enable      (sym_valid & (sym_phase == p)),
                .test_enable (scan_en),
                .gclk        (ring_clk)
            );

            reg [32*CHANNELS-1:0] ring;

            always @(posedge ring_clk or negedge rst_n) begin
                if (!rst_n)
                    ring <= {32*CHANNELS{1'b0}};
                else
                    ring <= {ring[32*CHANNELS-33:0], history};
            end

            assign ring_tails[32*p +: 32] = ring[32*CHANNELS-1 -: 32];
        end
    endgenerate

    // The threshold is taken with each frame's channel 0 symbol, as the open mask is below, so that a
    // write applies from a frame edge and every symbol of one frame is compared under one value.
    reg  [1:0] threshold_held;
    wire       take_threshold = sym_valid & (sym_channel == 3'd0);
    wire [1:0] threshold_now = take_threshold ? threshold : threshold_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            threshold_held <= 2'd0;
        else if (take_threshold)
            threshold_held <= threshold;
    end

    // one comparator per address
    wire [3:0] hits;
    wire [7:0] hit_errors;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : address
            wire equal;

            drx_aa_compare u_compare (
                .history   (history),
                .address   (aa_table[32*k +: 32]),
                .threshold (threshold_now),
                .match     (equal),
                .errors    (hit_errors[2*k +: 2])
            );

            assign hits[k] = equal & aa_enable[k];
        end
    endgenerate

    reg       cand_valid;
    reg [2:0] cand_channel;
    reg [1:0] cand_phase;
    reg [7:0] cand_metric;
    reg [3:0] cand_hits;
    reg [7:0] cand_errors;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_channel <= 3'd0;
            cand_phase <= 2'd0;
            cand_metric <= 8'd0;
            cand_hits <= 4'd0;
            cand_errors <= 8'd0;
        end else begin
            cand_valid <= sym_valid & ~rx_clear;
            cand_channel <= sym_channel;
            cand_phase <= sym_phase;
            cand_metric <= sym_metric;
            cand_hits <= hits;
            cand_errors <= hit_errors;
        end
    end

    // fewest errors, then lowest index, within one symbol
    reg       pick_any;
    reg [1:0] pick_index;
    reg [1:0] pick_errors;
    integer   index;

    always @(*) begin
        pick_any = 1'b0;
        pick_index = 2'd0;
        pick_errors = 2'd3;
        for (index = 0; index < 4; index = index + 1) begin
            if (cand_hits[index] & (~pick_any | (cand_errors[2*index +: 2] < pick_errors))) begin
                pick_any = 1'b1;
                pick_index = index[1:0];
                pick_errors = cand_errors[2*index +: 2];
            end
        end
    end

    // window state, one entry per channel, turning with the symbols
    wire state_clk;

    drx_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (cand_valid),
        .test_enable (scan_en),
        .gclk        (state_clk)
    );

    reg [STATE_BITS*CHANNELS-1:0] state_ring;

    wire [STATE_BITS-1:0] state = state_ring[STATE_BITS*CHANNELS-1 -: STATE_BITS];
    wire [1:0]  age = state[35:34];
    wire [1:0]  best_errors = state[33:32];
    wire [7:0]  best_metric = state[31:24];
    wire [1:0]  best_phase = state[23:22];
    wire [1:0]  best_index = state[21:20];
    wire [19:0] best_time = state[19:0];

    // arming takes open_mask with channel 0 of each frame
    reg [7:0] pending;
    reg [7:0] open_held;

    wire       take_mask = cand_valid & (cand_channel == 3'd0);
    wire [7:0] open_now = take_mask ? open_mask : open_held;
    wire       is_pending = pending[cand_channel];
    wire       armed = rx_enable & channel_mask[cand_channel] & ~open_now[cand_channel];

    // phases differ across the window, so the address index only breaks ties within one symbol
    wire fewer = pick_errors < best_errors;
    wire same_errors = pick_errors == best_errors;
    wire larger = cand_metric > best_metric;
    wire same_metric = cand_metric == best_metric;
    wire lower = cand_phase < best_phase;
    wire better = pick_any & (fewer | (same_errors & (larger | (same_metric & lower))));

    wire [19:0] stamp = time_count - TIMESTAMP_OFFSET;
    wire        start = ~is_pending & armed & pick_any;
    wire        replace = start | (is_pending & better);
    wire        decide = is_pending & (age == 2'd2);

    wire [1:0]  next_age = start ? 2'd0 : age + 2'd1;
    wire [1:0]  next_errors = replace ? pick_errors : best_errors;
    wire [7:0]  next_metric = replace ? cand_metric : best_metric;
    wire [1:0]  next_phase = replace ? cand_phase : best_phase;
    wire [1:0]  next_index = replace ? pick_index : best_index;
    wire [19:0] next_time = replace ? stamp : best_time;
    wire [STATE_BITS-1:0] next_state = {next_age, next_errors, next_metric, next_phase, next_index, next_time};

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n)
            state_ring <= {STATE_BITS*CHANNELS{1'b0}};
        else
            state_ring <= {state_ring[STATE_BITS*CHANNELS-STATE_BITS-1:0], next_state};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 8'd0;
            open_held <= 8'd0;
        end else if (rx_clear) begin
            pending <= 8'd0;
            open_held <= 8'd0;
        end else if (cand_valid) begin
            if (take_mask)
                open_held <= open_mask;
            if (start)
                pending[cand_channel] <= 1'b1;
            if (decide)
                pending[cand_channel] <= 1'b0;
        end
    end

    // decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
            match_channel <= 3'd0;
            match_phase <= 2'd0;
            match_aa_index <= 2'd0;
            match_timestamp <= 20'd0;
        end else begin
            match_valid <= cand_valid & decide & ~rx_clear;
            if (cand_valid & decide) begin
                match_channel <= cand_channel;
                match_phase <= next_phase;
                match_aa_index <= next_index;
                match_timestamp <= next_time;
            end
        end
    end

    assign freeze_mask = (pending | open_mask) & CHANNEL_BITS[7:0];

endmodule
