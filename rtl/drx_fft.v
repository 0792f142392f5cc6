module drx_fft #(
    parameter CHANNELS = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               rx_clear,
    input  wire signed [15:0] first_i,
    input  wire signed [15:0] first_q,
    input  wire signed [15:0] second_i,
    input  wire signed [15:0] second_q,
    input  wire [13:9]        step,
    input  wire [1:0]         slot,
    input  wire               odd_frame,
    output reg                chan_valid,
    output reg  [2:0]         chan_index,
    output reg  signed [15:0] chan_i,
    output reg  signed [15:0] chan_q
);

    localparam WIDTH        = (CHANNELS == 8) ? 17 : 16;
    localparam OUTPUT_SHIFT = (CHANNELS == 8) ? 2 : 1;

    wire stage_one = step[10];

    // butterfly operands
    wire signed [WIDTH-1:0] p_i;
    wire signed [WIDTH-1:0] p_q;
    wire signed [WIDTH-1:0] q_i;
    wire signed [WIDTH-1:0] q_q;
    wire                    swap;
    wire                    times_j;
    wire signed [WIDTH-1:0] sum_i;
    wire signed [WIDTH-1:0] sum_q;
    wire signed [WIDTH-1:0] difference_i;
    wire signed [WIDTH-1:0] difference_q;

    drx_fft_butterfly #(.WIDTH(WIDTH)) u_butterfly (
        .p_i          (p_i),
        .p_q          (p_q),
        .q_i          (q_i),
        .q_q          (q_q),
        .swap         (swap),
        .times_j      (times_j),
        .sum_i        (sum_i),
        .sum_q        (sum_q),
        .difference_i (difference_i),
        .difference_q (difference_q)
    );

    // output selection
    reg                     out_active;
    reg  [2:0]              out_index;
    wire                    out_start;
    wire signed [WIDTH-1:0] out_p_i;
    wire signed [WIDTH-1:0] out_p_q;
    wire signed [WIDTH-1:0] out_q_i;
    wire signed [WIDTH-1:0] out_q_q;
    wire                    out_subtract;

    generate
        if (CHANNELS == 8) begin : g_eight

            // s and d hold the sum and difference of the second butterfly, 0 and 1 its pair, a and c the half
            reg signed [WIDTH-1:0] s0a_i, s0a_q, d0a_i, d0a_q, s1a_i, s1a_q, d1a_i, d1a_q;
            reg signed [WIDTH-1:0] s0c_i, s0c_q, d0c_i, d0c_q, s1c_i, s1c_q, d1c_i, d1c_q;
            reg signed [WIDTH-1:0] pre_add;

            // operations decoded a cycle ahead, to keep the decode off the butterfly path
            reg [3:0] pass_one;
            reg       merge_even_high;
            reg       merge_even_low;
            reg       merge_odd_low;
            reg       merge_odd_high;
            reg       rotate_high;
            reg       pre_subtract;
            reg       twiddle_real;
            reg       twiddle_imaginary;
            reg       negate;
            reg       turn;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pass_one          <= 4'd0;
                    merge_even_high   <= 1'b0;
                    merge_even_low    <= 1'b0;
                    merge_odd_low     <= 1'b0;
                    merge_odd_high    <= 1'b0;
                    pre_subtract      <= 1'b0;
                    twiddle_real      <= 1'b0;
                    twiddle_imaginary <= 1'b0;
                end else if (rx_clear) begin
                    pass_one          <= 4'd0;
                    merge_even_high   <= 1'b0;
                    merge_even_low    <= 1'b0;
                    merge_odd_low     <= 1'b0;
                    merge_odd_high    <= 1'b0;
                    pre_subtract      <= 1'b0;
                    twiddle_real      <= 1'b0;
                    twiddle_imaginary <= 1'b0;
                end else begin
                    pass_one          <= {4{step[9]}} & (4'd1 << slot);
                    merge_even_high   <= step[10] & (slot == 2'd2);
                    merge_even_low    <= step[10] & (slot == 2'd3);
                    merge_odd_low     <= step[11] & (slot == 2'd3);
                    merge_odd_high    <= step[13] & (slot == 2'd2);
                    pre_subtract      <= step[10] & ~slot[0];
                    twiddle_real      <= step[11] & ~slot[0];
                    twiddle_imaginary <= step[12] & ~slot[0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rotate_high <= 1'b0;
                    negate      <= 1'b0;
                    turn        <= 1'b0;
                end else begin
                    rotate_high <= slot[1];
                    negate      <= step[9] & odd_frame;
                    turn        <= step[9] ? ~slot[1] : (step[10] & (slot == 2'd2)) | step[13];
                end
            end

            wire signed [WIDTH-1:0] first_wide_i  = first_i;
            wire signed [WIDTH-1:0] first_wide_q  = first_q;
            wire signed [WIDTH-1:0] second_wide_i = second_i;
            wire signed [WIDTH-1:0] second_wide_q = second_q;

            assign swap    = negate;
            assign times_j = turn;
            assign p_i = ({WIDTH{stage_one}} & first_wide_i)
                       | ({WIDTH{merge_even_high}} & d1a_i)
                       | ({WIDTH{merge_even_low}} & d0a_i)
                       | ({WIDTH{merge_odd_low}} & d0c_i)
                       | ({WIDTH{merge_odd_high}} & d1c_i);
            assign p_q = ({WIDTH{stage_one}} & first_wide_q)
                       | ({WIDTH{merge_even_high}} & d1a_q)
                       | ({WIDTH{merge_even_low}} & d0a_q)
                       | ({WIDTH{merge_odd_low}} & d0c_q)
                       | ({WIDTH{merge_odd_high}} & d1c_q);
            assign q_i = ({WIDTH{stage_one}} & second_wide_i)
                       | ({WIDTH{merge_even_high}} & s1a_i)
                       | ({WIDTH{merge_even_low}} & s0a_i)
                       | ({WIDTH{merge_odd_low}} & s0c_i)
                       | ({WIDTH{merge_odd_high}} & s1c_i);
            assign q_q = ({WIDTH{stage_one}} & second_wide_q)
                       | ({WIDTH{merge_even_high}} & s1a_q)
                       | ({WIDTH{merge_even_low}} & s0a_q)
                       | ({WIDTH{merge_odd_low}} & s0c_q)
                       | ({WIDTH{merge_odd_high}} & s1c_q);

            // w * e^(j pi/4), one component a cycle, on s1c (slot 0) or d1c (slot 2)
            wire signed [WIDTH-1:0] w_i = rotate_high ? d1c_i : s1c_i;
            wire signed [WIDTH-1:0] w_q = rotate_high ? d1c_q : s1c_q;
            wire signed [24:0]      scaled = pre_add * 25'sd181 + 25'sd128;
            wire signed [WIDTH-1:0] twiddled = scaled[24:8];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pre_add <= {WIDTH{1'b0}};
                else if (pre_subtract)
                    pre_add <= w_i - w_q;
                else if (twiddle_real)
                    pre_add <= w_i + w_q;
            end

            // even half
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s1a_i <= {WIDTH{1'b0}};
                    s1a_q <= {WIDTH{1'b0}};
                end else if (pass_one[0] | merge_even_high) begin
                    s1a_i <= sum_i;
                    s1a_q <= sum_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    d1a_i <= {WIDTH{1'b0}};
                    d1a_q <= {WIDTH{1'b0}};
                end else if (pass_one[2]) begin
                    d1a_i <= sum_i;
                    d1a_q <= sum_q;
                end else if (merge_even_high) begin
                    d1a_i <= difference_i;
                    d1a_q <= difference_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s0a_i <= {WIDTH{1'b0}};
                    s0a_q <= {WIDTH{1'b0}};
                end else if (pass_one[1] | merge_even_low) begin
                    s0a_i <= sum_i;
                    s0a_q <= sum_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    d0a_i <= {WIDTH{1'b0}};
                    d0a_q <= {WIDTH{1'b0}};
                end else if (pass_one[3]) begin
                    d0a_i <= sum_i;
                    d0a_q <= sum_q;
                end else if (merge_even_low) begin
                    d0a_i <= difference_i;
                    d0a_q <= difference_q;
                end
            end

            // odd half
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s1c_i <= {WIDTH{1'b0}};
                    s1c_q <= {WIDTH{1'b0}};
                end else if (pass_one[0]) begin
                    s1c_i <= difference_i;
                    s1c_q <= difference_q;
                end else if (merge_odd_high) begin
                    s1c_i <= sum_i;
                    s1c_q <= sum_q;
                end else if (twiddle_real & ~rotate_high) begin
                    s1c_i <= twiddled;
                end else if (twiddle_imaginary & ~rotate_high) begin
                    s1c_q <= twiddled;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    d1c_i <= {WIDTH{1'b0}};
                    d1c_q <= {WIDTH{1'b0}};
                end else if (pass_one[2] | merge_odd_high) begin
                    d1c_i <= difference_i;
                    d1c_q <= difference_q;
                end else if (twiddle_real & rotate_high) begin
                    d1c_i <= twiddled;
                end else if (twiddle_imaginary & rotate_high) begin
                    d1c_q <= twiddled;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s0c_i <= {WIDTH{1'b0}};
                    s0c_q <= {WIDTH{1'b0}};
                end else if (pass_one[1]) begin
                    s0c_i <= difference_i;
                    s0c_q <= difference_q;
                end else if (merge_odd_low) begin
                    s0c_i <= sum_i;
                    s0c_q <= sum_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    d0c_i <= {WIDTH{1'b0}};
                    d0c_q <= {WIDTH{1'b0}};
                end else if (pass_one[3] | merge_odd_low) begin
                    d0c_i <= difference_i;
                    d0c_q <= difference_q;
                end
            end

            // channel m is bin m + 4: index bit 0 picks the half, bit 1 the pair kind, bit 2 the sign
            assign out_p_i = out_index[1] ? (out_index[0] ? d0c_i : d0a_i) : (out_index[0] ? s0c_i : s0a_i);
            assign out_p_q = out_index[1] ? (out_index[0] ? d0c_q : d0a_q) : (out_index[0] ? s0c_q : s0a_q);
            assign out_q_i = out_index[1] ? (out_index[0] ? d1c_i : d1a_i) : (out_index[0] ? s1c_i : s1a_i);
            assign out_q_q = out_index[1] ? (out_index[0] ? d1c_q : d1a_q) : (out_index[0] ? s1c_q : s1a_q);
            assign out_subtract = ~out_index[2];
            assign out_start = merge_even_low;

        end else begin : g_four

            reg signed [WIDTH-1:0] s0a_i, s0a_q, s1a_i, s1a_q, s0c_i, s0c_q, s1c_i, s1c_q;

            assign swap = stage_one & odd_frame;
            assign p_i = first_i;
            assign p_q = first_q;
            assign q_i = second_i;
            assign q_q = second_q;
            assign times_j = ~slot[0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s1a_i <= {WIDTH{1'b0}};
                    s1a_q <= {WIDTH{1'b0}};
                    s1c_i <= {WIDTH{1'b0}};
                    s1c_q <= {WIDTH{1'b0}};
                end else if (stage_one & ~slot[0]) begin
                    s1a_i <= sum_i;
                    s1a_q <= sum_q;
                    s1c_i <= difference_i;
                    s1c_q <= difference_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s0a_i <= {WIDTH{1'b0}};
                    s0a_q <= {WIDTH{1'b0}};
                    s0c_i <= {WIDTH{1'b0}};
                    s0c_q <= {WIDTH{1'b0}};
                end else if (stage_one & slot[0]) begin
                    s0a_i <= sum_i;
                    s0a_q <= sum_q;
                    s0c_i <= difference_i;
                    s0c_q <= difference_q;
                end
            end

            // channel m is bin m + 2: index bit 0 picks the half, bit 1 the sign
            assign out_p_i = out_index[0] ? s0c_i : s0a_i;
            assign out_p_q = out_index[0] ? s0c_q : s0a_q;
            assign out_q_i = out_index[0] ? s1c_i : s1a_i;
            assign out_q_q = out_index[0] ? s1c_q : s1a_q;
            assign out_subtract = ~out_index[1];
            assign out_start = stage_one & slot[0];

        end
    endgenerate

    // output sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_active <= 1'b0;
        else if (rx_clear)
            out_active <= 1'b0;
        else if (out_start)
            out_active <= 1'b1;
        else if (out_index == CHANNELS - 1)
            out_active <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_index <= 3'd0;
        else if (rx_clear | out_start)
            out_index <= 3'd0;
        else if (out_active)
            out_index <= out_index + 3'd1;
    end

    // operands of the last stage are registered first, to keep the wide selection off the adder
    reg                     pick_valid;
    reg  [2:0]              pick_index;
    reg                     pick_subtract;
    reg  signed [WIDTH-1:0] pick_p_i;
    reg  signed [WIDTH-1:0] pick_p_q;
    reg  signed [WIDTH-1:0] pick_q_i;
    reg  signed [WIDTH-1:0] pick_q_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pick_valid <= 1'b0;
        else
            pick_valid <= out_active & ~rx_clear;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_index    <= 3'd0;
            pick_subtract <= 1'b0;
            pick_p_i      <= {WIDTH{1'b0}};
            pick_p_q      <= {WIDTH{1'b0}};
            pick_q_i      <= {WIDTH{1'b0}};
            pick_q_q      <= {WIDTH{1'b0}};
        end else if (out_active) begin
            pick_index    <= out_index;
            pick_subtract <= out_subtract;
            pick_p_i      <= out_p_i;
            pick_p_q      <= out_p_q;
            pick_q_i      <= out_q_i;
            pick_q_q      <= out_q_q;
        end
    end

    // last stage
    wire signed [WIDTH:0] last_i = pick_subtract ? pick_p_i - pick_q_i : pick_p_i + pick_q_i;
    wire signed [WIDTH:0] last_q = pick_subtract ? pick_p_q - pick_q_q : pick_p_q + pick_q_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chan_valid <= 1'b0;
        else
            chan_valid <= pick_valid & ~rx_clear;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_index <= 3'd0;
            chan_i     <= 16'sd0;
            chan_q     <= 16'sd0;
        end else if (pick_valid) begin
            chan_index <= pick_index;
            chan_i     <= last_i[OUTPUT_SHIFT +: 16];
            chan_q     <= last_q[OUTPUT_SHIFT +: 16];
        end
    end

endmodule
