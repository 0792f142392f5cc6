module drx_cordic #(
    parameter TAG_BITS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                rx_clear,
    input  wire                in_valid,
    input  wire [TAG_BITS-1:0] in_tag,
    input  wire [15:0]         in_i,
    input  wire [15:0]         in_q,
    output wire                out_valid,
    output wire [TAG_BITS-1:0] out_tag,
    output wire [9:0]          out_phase
);

    localparam ITERATIONS = 9;
    localparam X_FROZEN = 4;

    // width of y entering each step; y shrinks as the vector converges
    function integer y_bits;
        input integer step;
        begin
            case (step)
                0, 1, 2: y_bits = 11;
                3:       y_bits = 10;
                4:       y_bits = 9;
                5:       y_bits = 8;
                6:       y_bits = 7;
                7:       y_bits = 6;
                default: y_bits = 5;
            endcase
        end
    endfunction

    // atan(2^-step) in units of 2^-12 turn
    function [11:0] atan_step;
        input integer step;
        begin
            case (step)
                0:       atan_step = 12'd512;
                1:       atan_step = 12'd302;
                2:       atan_step = 12'd160;
                3:       atan_step = 12'd81;
                4:       atan_step = 12'd41;
                5:       atan_step = 12'd20;
                6:       atan_step = 12'd10;
                7:       atan_step = 12'd5;
                default: atan_step = 12'd3;
            endcase
        end
    endfunction

    function [3:0] lead_shift;
        input [15:1] change;
        integer bit_index;
        begin
            lead_shift = 4'd15;
            for (bit_index = 1; bit_index <= 15; bit_index = bit_index + 1)
                if (change[bit_index])
                    lead_shift = 4'd15 - bit_index[3:0];
        end
    endfunction

    // common shift that keeps the signs of i and q
    wire [15:0] change_i = in_i ^ {in_i[14:0], 1'b0};
    wire [15:0] change_q = in_q ^ {in_q[14:0], 1'b0};
    wire [15:0] change = change_i | change_q;
    wire [3:0]  lead = lead_shift(change[15:1]);

    reg                norm_valid;
    reg [TAG_BITS-1:0] norm_tag;
    reg [15:0]         norm_i;
    reg [15:0]         norm_q;
    reg [3:0]          norm_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_valid <= 1'b0;
            norm_tag <= {TAG_BITS{1'b0}};
            norm_i <= 16'd0;
            norm_q <= 16'd0;
            norm_shift <= 4'd0;
        end else begin
            norm_valid <= in_valid & ~rx_clear;
            norm_tag <= in_tag;
            norm_i <= in_i;
            norm_q <= in_q;
            norm_shift <= lead;
        end
    end

    // normalize, then rotate by a quarter turn into the right half plane
    wire [15:0] shifted_i = norm_i << norm_shift;
    wire [15:0] shifted_q = norm_q << norm_shift;
    wire [8:0]  x_norm = shifted_i[15:7];
    wire [8:0]  y_norm = shifted_q[15:7];

    // bit inversion stands in for negation, one unit low, to save the adders
    reg  [8:0] x_rotated;
    reg  [8:0] y_rotated;
    reg  [1:0] quadrant;

    always @(*) begin
        if (!x_norm[8]) begin
            x_rotated = x_norm;
            y_rotated = y_norm;
            quadrant = 2'b00;
        end else if (!y_norm[8]) begin
            x_rotated = y_norm;
            y_rotated = ~x_norm;
            quadrant = 2'b01;
        end else begin
            x_rotated = ~y_norm;
            y_rotated = x_norm;
            quadrant = 2'b11;
        end
    end

    reg                rot_valid;
    reg [TAG_BITS-1:0] rot_tag;
    reg [8:0]          rot_x;
    reg [8:0]          rot_y;
    reg [1:0]          rot_quadrant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            rot_tag <= {TAG_BITS{1'b0}};
            rot_x <= 9'd0;
            rot_y <= 9'd0;
            rot_quadrant <= 2'b00;
        end else begin
            rot_valid <= norm_valid & ~rx_clear;
            rot_tag <= norm_tag;
            rot_x <= x_rotated;
            rot_y <= y_rotated;
            rot_quadrant <= quadrant;
        end
    end

    // vectoring steps
    wire [ITERATIONS:0]              valid_chain;
    wire [(ITERATIONS+1)*TAG_BITS-1:0] tag_chain;
    wire [ITERATIONS*11-1:0]         x_chain;
    wire [ITERATIONS*11-1:0]         y_chain;
    wire [(ITERATIONS+1)*12-1:0]     z_chain;

    assign valid_chain[0] = rot_valid;
    assign tag_chain[TAG_BITS-1:0] = rot_tag;
    assign x_chain[10:0] = {1'b0, rot_x, 1'b0};
    assign y_chain[10:0] = {rot_y[8], rot_y, 1'b0};
    assign z_chain[11:0] = {rot_quadrant, 10'd0};

    genvar k;
    generate
        for (k = 0; k < ITERATIONS; k = k + 1) begin : step
            localparam WIDTH_IN = y_bits(k);
            localparam WIDTH_OUT = y_bits(k + 1);

            wire [WIDTH_IN-1:0]        y_in = y_chain[11*k +: WIDTH_IN];
            wire signed [WIDTH_IN-1:0] y_signed = y_in;
            wire signed [10:0]         y_wide = y_signed;
            wire [10:0]                x_in = x_chain[11*k +: 11];
            wire [11:0]                z_in = z_chain[12*k +: 12];
            wire                       positive = ~y_in[WIDTH_IN-1];
            wire [10:0]                x_shifted = x_in >> k;
            wire [11:0]                angle = atan_step(k);

            reg                valid;
            reg [TAG_BITS-1:0] tag;
            reg [11:0]         z;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    tag <= {TAG_BITS{1'b0}};
                    z <= 12'd0;
                end else begin
                    valid <= valid_chain[k] & ~rx_clear;
                    tag <= tag_chain[TAG_BITS*k +: TAG_BITS];
                    z <= positive ? z_in + angle : z_in - angle;
                end
            end

            assign valid_chain[k+1] = valid;
            assign tag_chain[TAG_BITS*(k+1) +: TAG_BITS] = tag;
            assign z_chain[12*(k+1) +: 12] = z;

            if (k < ITERATIONS - 1) begin : rotate
                reg [10:0]          x;
                reg [WIDTH_OUT-1:0] y;

                wire [10:0] x_next;
                wire signed [WIDTH_OUT-1:0] y_out = y;
                wire signed [10:0]          y_out_wide = y_out;

                if (k < X_FROZEN) begin : grow
                    wire [10:0] y_shifted = y_wide >>> k;

                    assign x_next = positive ? x_in + y_shifted : x_in - y_shifted;
                end else begin : hold
                    assign x_next = x_in;
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x <= 11'd0;
                        y <= {WIDTH_OUT{1'b0}};
                    end else begin
                        x <= x_next;
                        y <= positive ? y_in[WIDTH_OUT-1:0] - x_shifted[WIDTH_OUT-1:0] : y_in[WIDTH_OUT-1:0] + x_shifted[WIDTH_OUT-1:0];
                    end
                end

                assign x_chain[11*(k+1) +: 11] = x;
                assign y_chain[11*(k+1) +: 11] = y_out_wide;
            end
        end
    endgenerate

    assign out_valid = valid_chain[ITERATIONS];
    assign out_tag = tag_chain[TAG_BITS*ITERATIONS +: TAG_BITS];
    assign out_phase = z_chain[12*ITERATIONS+2 +: 10];

endmodule
