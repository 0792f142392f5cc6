module drx_pfb #(
    parameter CHANNELS = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               rx_clear,
    input  wire               scan_en,
    input  wire               take,
    input  wire               fill_step,
    input  wire signed [9:0]  sample_i,
    input  wire signed [9:0]  sample_q,
    input  wire [3:0]         phase,
    input  wire [9:1]         step,
    output wire signed [15:0] first_i,
    output wire signed [15:0] first_q,
    output wire signed [15:0] second_i,
    output wire signed [15:0] second_q
);

    localparam DECIMATION = CHANNELS / 2;
    localparam TAPS       = 8 * CHANNELS;
    localparam LINE_BITS  = 22 * (TAPS - 1);

    localparam signed [22:0] BRANCH_ROUND   = 23'sd64;
    localparam signed [22:0] OUTPUT_ROUND   = (CHANNELS == 8) ? 23'sd256 : 23'sd128;
    localparam signed [22:0] ROTATION_ROUND = 23'sd1024;

    wire [1:0] slot      = (CHANNELS == 8) ? phase[1:0] : {1'b0, phase[0]};
    wire       odd_frame = (CHANNELS == 8) ? phase[2] : phase[1];
    wire       last_slot = (slot == DECIMATION - 1);
    wire [2:0] read      = {step[4] | step[5] | step[6] | step[7],
                            step[2] | step[3] | step[6] | step[7],
                            step[1] | step[3] | step[5] | step[7]};

    // delay line: raw head sample, then the rotated history from position 1
    wire line_clk;
    reg signed [9:0]         raw_i;
    reg signed [9:0]         raw_q;
    reg [LINE_BITS-1:0]      line;
    reg [21:0]               held;
    reg [15:0]               fill;

    drx_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (line_clk)
    );

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_i <= 10'sd0;
            raw_q <= 10'sd0;
            line  <= {LINE_BITS{1'b0}};
        end else begin
            raw_i <= sample_i;
            raw_q <= sample_q;
            line  <= {line[LINE_BITS-23:0], held};
        end
    end

    // the line is not cleared; fill marks the read positions written since rx_clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill <= 16'd0;
        else if (rx_clear)
            fill <= 16'd0;
        else if (fill_step)
            fill <= {fill[14:0], 1'b1};
    end

    // read positions, the same in every slot
    wire [21:0] tap [0:15];

    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_tap
            assign tap[q] = fill[q] ? line[22 * (DECIMATION * q + DECIMATION - 2) +: 22] : 22'd0;
        end
    endgenerate

    // operand selection
    wire signed [10:0] raw_i_wide    = {raw_i[9], raw_i};
    wire signed [10:0] raw_q_wide    = {raw_q[9], raw_q};
    wire signed [10:0] raw_i_negated = -raw_i_wide;

    wire [21:0] pick_first = ({22{step[1]}} & tap[0])
                           | ({22{step[2]}} & tap[2])
                           | ({22{step[3]}} & tap[4])
                           | ({22{step[4]}} & tap[6])
                           | ({22{step[6]}} & tap[8])
                           | ({22{step[7]}} & tap[10]);

    wire [21:0] pick_second = ({22{step[1]}} & tap[1])
                            | ({22{step[2]}} & tap[3])
                            | ({22{step[3]}} & tap[5])
                            | ({22{step[4]}} & tap[7])
                            | ({22{step[5]}} & tap[9])
                            | ({22{step[6]}} & tap[11]);

    wire [21:0] pick_shared = ({22{step[1]}} & {raw_i_wide, raw_q_wide})
                            | ({22{step[2]}} & {raw_q_wide, raw_i_negated})
                            | ({22{step[3]}} & tap[12])
                            | ({22{step[4]}} & tap[14])
                            | ({22{step[5]}} & tap[13])
                            | ({22{step[6]}} & tap[15]);

    // coefficients
    wire signed [11:0] coefficient_first;
    wire signed [11:0] coefficient_second;
    wire signed [11:0] coefficient_tail;
    wire signed [11:0] coefficient_rotation;
    wire signed [11:0] coefficient_shared = (step[1] | step[2]) ? coefficient_rotation : coefficient_tail;

    drx_pfb_coeff #(.CHANNELS(CHANNELS), .UNIT(0)) u_coeff_first (
        .slot        (slot),
        .read        (read),
        .coefficient (coefficient_first)
    );

    drx_pfb_coeff #(.CHANNELS(CHANNELS), .UNIT(1)) u_coeff_second (
        .slot        (slot),
        .read        (read),
        .coefficient (coefficient_second)
    );

    drx_pfb_coeff #(.CHANNELS(CHANNELS), .UNIT(2)) u_coeff_shared (
        .slot        (slot),
        .read        (read),
        .coefficient (coefficient_tail)
    );

    drx_pfb_rotation #(.CHANNELS(CHANNELS)) u_rotation (
        .phase       (phase),
        .sine        (step[2]),
        .coefficient (coefficient_rotation)
    );

    // the rounding of the last FFT stage rides on the branch that keeps its sign
    wire signed [22:0] seed_first  = (last_slot & ~odd_frame) ? BRANCH_ROUND + OUTPUT_ROUND : BRANCH_ROUND;
    wire signed [22:0] seed_second = (last_slot & odd_frame) ? BRANCH_ROUND + OUTPUT_ROUND : BRANCH_ROUND;
    wire signed [22:0] seed_shared = step[3] ? ROTATION_ROUND : 23'sd0;

    // accumulate controls, registered a cycle ahead because each drives 46 flops
    reg accumulate_pair;
    reg start_shared;
    reg accumulate_shared;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_pair   <= 1'b0;
            start_shared      <= 1'b0;
            accumulate_shared <= 1'b0;
        end else if (rx_clear) begin
            accumulate_pair   <= 1'b0;
            start_shared      <= 1'b0;
            accumulate_shared <= 1'b0;
        end else begin
            accumulate_pair   <= |step[8:3];
            start_shared      <= step[2] | step[4] | step[6];
            accumulate_shared <= step[3] | step[5] | step[7];
        end
    end

    // multiply-accumulate units
    wire signed [22:0] sum_first_i;
    wire signed [22:0] sum_first_q;
    wire signed [22:0] sum_second_i;
    wire signed [22:0] sum_second_q;
    wire signed [22:0] sum_shared_i;
    wire signed [22:0] sum_shared_q;

    drx_pfb_mac u_mac_first (
        .clk         (clk),
        .rst_n       (rst_n),
        .operand_i   (pick_first[21:11]),
        .operand_q   (pick_first[10:0]),
        .coefficient (coefficient_first),
        .start       (step[3]),
        .accumulate  (accumulate_pair),
        .take_other  (step[7]),
        .seed        (seed_first),
        .other_i     (sum_shared_i),
        .other_q     (sum_shared_q),
        .sum_i       (sum_first_i),
        .sum_q       (sum_first_q)
    );

    drx_pfb_mac u_mac_second (
        .clk         (clk),
        .rst_n       (rst_n),
        .operand_i   (pick_second[21:11]),
        .operand_q   (pick_second[10:0]),
        .coefficient (coefficient_second),
        .start       (step[3]),
        .accumulate  (accumulate_pair),
        .take_other  (step[9]),
        .seed        (seed_second),
        .other_i     (sum_shared_i),
        .other_q     (sum_shared_q),
        .sum_i       (sum_second_i),
        .sum_q       (sum_second_q)
    );

    // shared unit: input rotation, then the last two products of each branch
    drx_pfb_mac u_mac_shared (
        .clk         (clk),
        .rst_n       (rst_n),
        .operand_i   (pick_shared[21:11]),
        .operand_q   (pick_shared[10:0]),
        .coefficient (coefficient_shared),
        .start       (start_shared),
        .accumulate  (accumulate_shared),
        .take_other  (1'b0),
        .seed        (seed_shared),
        .other_i     (23'sd0),
        .other_q     (23'sd0),
        .sum_i       (sum_shared_i),
        .sum_q       (sum_shared_q)
    );

    // rotated sample waits here for the next take
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= 22'd0;
        else if (step[5])
            held <= {sum_shared_i[21:11], sum_shared_q[21:11]};
    end

    assign first_i  = sum_first_i[22:7];
    assign first_q  = sum_first_q[22:7];
    assign second_i = sum_second_i[22:7];
    assign second_q = sum_second_q[22:7];

endmodule
