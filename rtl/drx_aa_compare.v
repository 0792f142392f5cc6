module drx_aa_compare (
    input  wire [31:0] history,
    input  wire [31:0] address,
    input  wire [1:0]  threshold,
    output wire        match,
    output wire [1:0]  errors
);

    // Differing bits are counted as thermometer codes that saturate at 4 (bit k set for a count above k),
    // so each level of the tree is one AND-OR and the threshold only selects a bit.
    function [3:0] merge;
        input [3:0] a;
        input [3:0] b;
        begin
            merge[0] = a[0] | b[0];
            merge[1] = a[1] | b[1] | (a[0] & b[0]);
            merge[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
            merge[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        end
    endfunction

    wire [31:0] differ = history ^ address;

    // pairs, fours, eights, sixteens
    wire [63:0] pairs;
    wire [31:0] fours;
    wire [15:0] eights;
    wire [7:0]  sixteens;
    wire [3:0]  count;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : pair
            assign pairs[4*i +: 4] = merge({3'd0, differ[2*i]}, {3'd0, differ[2*i+1]});
        end
        for (i = 0; i < 8; i = i + 1) begin : four
            assign fours[4*i +: 4] = merge(pairs[8*i +: 4], pairs[8*i+4 +: 4]);
        end
        for (i = 0; i < 4; i = i + 1) begin : eight
            assign eights[4*i +: 4] = merge(fours[8*i +: 4], fours[8*i+4 +: 4]);
        end
        for (i = 0; i < 2; i = i + 1) begin : sixteen
            assign sixteens[4*i +: 4] = merge(eights[8*i +: 4], eights[8*i+4 +: 4]);
        end
    endgenerate

    assign count = merge(sixteens[3:0], sixteens[7:4]);

    // errors saturate at 3; a count of 4 or more never matches
    assign match = ~count[threshold];
    assign errors = {count[1], (count[0] & ~count[1]) | count[2]};

endmodule
