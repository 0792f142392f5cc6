module drx_aa_compare_spec (
    input  wire [31:0] history,
    input  wire [31:0] address,
    input  wire [1:0]  threshold,
    output wire        match,
    output wire [1:0]  errors
);

    wire [31:0] differ = history ^ address;
    reg  [5:0]  count;
    integer     k;

    always @(*) begin
        count = 6'd0;
        for (k = 0; k < 32; k = k + 1)
            count = count + differ[k];
    end

    assign match = count <= threshold;
    assign errors = (count > 6'd3) ? 2'd3 : count[1:0];

endmodule

module drx_aa_compare_miter (
    input  wire [31:0] history,
    input  wire [31:0] address,
    input  wire [1:0]  threshold,
    output wire        same
);

    wire       match;
    wire       spec_match;
    wire [1:0] errors;
    wire [1:0] spec_errors;

    drx_aa_compare u_design (
        .history   (history),
        .address   (address),
        .threshold (threshold),
        .match     (match),
        .errors    (errors)
    );

    drx_aa_compare_spec u_spec (
        .history   (history),
        .address   (address),
        .threshold (threshold),
        .match     (spec_match),
        .errors    (spec_errors)
    );

    assign same = (match == spec_match) & (errors == spec_errors);

endmodule
