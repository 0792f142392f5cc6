module drx_pfb_mac (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [10:0] operand_i,
    input  wire signed [10:0] operand_q,
    input  wire signed [11:0] coefficient,
    input  wire               start,
    input  wire               accumulate,
    input  wire               take_other,
    input  wire signed [22:0] seed,
    input  wire signed [22:0] other_i,
    input  wire signed [22:0] other_q,
    output reg  signed [22:0] sum_i,
    output reg  signed [22:0] sum_q
);

    reg signed [10:0] data_i;
    reg signed [10:0] data_q;
    reg signed [11:0] weight;
    reg signed [22:0] product_i;
    reg signed [22:0] product_q;

    wire signed [22:0] base_i   = start ? seed : sum_i;
    wire signed [22:0] base_q   = start ? seed : sum_q;
    wire signed [22:0] addend_i = take_other ? other_i : product_i;
    wire signed [22:0] addend_q = take_other ? other_q : product_q;

    // operands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_i <= 11'sd0;
            data_q <= 11'sd0;
            weight <= 12'sd0;
        end else begin
            data_i <= operand_i;
            data_q <= operand_q;
            weight <= coefficient;
        end
    end

    // products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= 23'sd0;
            product_q <= 23'sd0;
        end else begin
            product_i <= data_i * weight;
            product_q <= data_q * weight;
        end
    end

    // accumulator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 23'sd0;
            sum_q <= 23'sd0;
        end else if (start | accumulate) begin
            sum_i <= base_i + addend_i;
            sum_q <= base_q + addend_q;
        end
    end

endmodule
