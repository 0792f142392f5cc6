module drx_fft_butterfly #(
    parameter WIDTH = 17
) (
    input  wire signed [WIDTH-1:0] p_i,
    input  wire signed [WIDTH-1:0] p_q,
    input  wire signed [WIDTH-1:0] q_i,
    input  wire signed [WIDTH-1:0] q_q,
    input  wire                    swap,
    input  wire                    times_j,
    output wire signed [WIDTH-1:0] sum_i,
    output wire signed [WIDTH-1:0] sum_q,
    output wire signed [WIDTH-1:0] difference_i,
    output wire signed [WIDTH-1:0] difference_q
);

    // swap turns p - q into q - p
    wire signed [WIDTH-1:0] x_i = swap ? q_i : p_i;
    wire signed [WIDTH-1:0] x_q = swap ? q_q : p_q;
    wire signed [WIDTH-1:0] y_i = swap ? p_i : q_i;
    wire signed [WIDTH-1:0] y_q = swap ? p_q : q_q;

    // (x - y) * j = (y_q - x_q) + j (x_i - y_i)
    wire signed [WIDTH-1:0] minuend_i    = times_j ? y_q : x_i;
    wire signed [WIDTH-1:0] subtrahend_i = times_j ? x_q : y_i;
    wire signed [WIDTH-1:0] minuend_q    = times_j ? x_i : x_q;
    wire signed [WIDTH-1:0] subtrahend_q = times_j ? y_i : y_q;

    assign sum_i        = p_i + q_i;
    assign sum_q        = p_q + q_q;
    assign difference_i = minuend_i - subtrahend_i;
    assign difference_q = minuend_q - subtrahend_q;

endmodule
