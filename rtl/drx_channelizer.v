module drx_channelizer #(
    parameter CHANNELS = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               rx_clear,
    input  wire               scan_en,
    input  wire               sample_valid,
    input  wire signed [9:0]  sample_i,
    input  wire signed [9:0]  sample_q,
    output wire               sample_take,
    output wire               chan_valid,
    output wire [2:0]         chan_index,
    output wire signed [15:0] chan_i,
    output wire signed [15:0] chan_q
);

    localparam DECIMATION = CHANNELS / 2;
    localparam PHASE_BITS = (CHANNELS == 8) ? 4 : 3;
    localparam SLOT_BITS  = PHASE_BITS - 2;

    // slot schedule: step[k] is the take delayed by k cycles
    reg [13:1] step;
    reg [2:0]  guard;

    assign sample_take = sample_valid & (guard == 3'd0) & ~rx_clear;

    // guard runs through rx_clear, so that takes stay 7 cycles apart across a clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            guard <= 3'd0;
        else if (sample_take)
            guard <= 3'd6;
        else if (guard != 3'd0)
            guard <= guard - 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 13'd0;
        else if (rx_clear)
            step <= 13'd0;
        else
            step <= {step[12:1], sample_take};
    end

    // sample index modulo 2 x CHANNELS: rotation phase, slot and frame parity
    reg [PHASE_BITS-1:0] taken;
    reg [PHASE_BITS-1:0] phase;
    reg [PHASE_BITS-1:0] late_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= {PHASE_BITS{1'b0}};
            phase <= {PHASE_BITS{1'b0}};
        end else if (rx_clear) begin
            taken <= {PHASE_BITS{1'b0}};
            phase <= {PHASE_BITS{1'b0}};
        end else if (sample_take) begin
            taken <= taken + 1'b1;
            phase <= taken;
        end
    end

    // the FFT steps run after the next take may have moved phase on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            late_phase <= {PHASE_BITS{1'b0}};
        else if (step[7])
            late_phase <= phase;
    end

    wire fill_step = sample_take & (taken[SLOT_BITS-1:0] == DECIMATION - 1);

    wire signed [15:0] first_i;
    wire signed [15:0] first_q;
    wire signed [15:0] second_i;
    wire signed [15:0] second_q;

    drx_pfb #(.CHANNELS(CHANNELS)) u_pfb (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clear  (rx_clear),
        .scan_en   (scan_en),
        .take      (sample_take),
        .fill_step (fill_step),
        .sample_i  (sample_i),
        .sample_q  (sample_q),
        .phase     ({{(4 - PHASE_BITS){1'b0}}, phase}),
        .step      (step[9:1]),
        .first_i   (first_i),
        .first_q   (first_q),
        .second_i  (second_i),
        .second_q  (second_q)
    );

    drx_fft #(.CHANNELS(CHANNELS)) u_fft (
        .clk        (clk),
        .rst_n      (rst_n),
        .rx_clear   (rx_clear),
        .first_i    (first_i),
        .first_q    (first_q),
        .second_i   (second_i),
        .second_q   (second_q),
        .step       (step[13:9]),
        .slot       ({{(2 - SLOT_BITS){1'b0}}, late_phase[SLOT_BITS-1:0]}),
        .odd_frame  (late_phase[SLOT_BITS]),
        .chan_valid (chan_valid),
        .chan_index (chan_index),
        .chan_i     (chan_i),
        .chan_q     (chan_q)
    );

endmodule
