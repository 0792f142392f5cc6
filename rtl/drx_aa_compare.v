module drx_aa_compare (
    input  wire [31:0] history,
    input  wire [31:0] address,
    input  wire [1:0]  threshold,
    output wire        match,
    output wire [1:0]  errors
);

    // exact match; threshold is reserved for the bit-error option
    assign match = (history == address);
    assign errors = 2'd0;

endmodule
