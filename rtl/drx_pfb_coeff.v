module drx_pfb_coeff #(
    parameter CHANNELS = 8,
    parameter UNIT     = 0
) (
    input  wire [1:0]         slot,
    input  wire [2:0]         read,
    output reg  signed [11:0] coefficient
);

    localparam       WIDE      = (CHANNELS == 8) ? 1'b1 : 1'b0;
    localparam [1:0] UNIT_CODE = UNIT;

    // prototype taps in the order the unit reads them, from the model's least-squares design
    always @(*) begin
        case ({WIDE, UNIT_CODE, slot, read})
            8'b1_00_00_001: coefficient = -12'sd16;
            8'b1_00_00_010: coefficient = 12'sd79;
            8'b1_00_00_011: coefficient = -12'sd263;
            8'b1_00_00_100: coefficient = 12'sd1038;
            8'b1_00_00_110: coefficient = 12'sd1392;
            8'b1_00_00_111: coefficient = -12'sd324;
            8'b1_00_01_001: coefficient = -12'sd10;
            8'b1_00_01_010: coefficient = 12'sd51;
            8'b1_00_01_011: coefficient = -12'sd176;
            8'b1_00_01_100: coefficient = 12'sd674;
            8'b1_00_01_110: coefficient = 12'sd1700;
            8'b1_00_01_111: coefficient = -12'sd337;
            8'b1_00_10_001: coefficient = -12'sd5;
            8'b1_00_10_010: coefficient = 12'sd23;
            8'b1_00_10_011: coefficient = -12'sd83;
            8'b1_00_10_100: coefficient = 12'sd336;
            8'b1_00_10_110: coefficient = 12'sd1927;
            8'b1_00_10_111: coefficient = -12'sd286;
            8'b1_00_11_001: coefficient = -12'sd2;
            8'b1_00_11_010: coefficient = 12'sd0;
            8'b1_00_11_011: coefficient = 12'sd0;
            8'b1_00_11_100: coefficient = 12'sd53;
            8'b1_00_11_110: coefficient = 12'sd2047;
            8'b1_00_11_111: coefficient = -12'sd157;
            8'b1_01_00_001: coefficient = -12'sd15;
            8'b1_01_00_010: coefficient = 12'sd62;
            8'b1_01_00_011: coefficient = -12'sd157;
            8'b1_01_00_100: coefficient = 12'sd2047;
            8'b1_01_00_101: coefficient = 12'sd53;
            8'b1_01_00_110: coefficient = 12'sd0;
            8'b1_01_01_001: coefficient = -12'sd23;
            8'b1_01_01_010: coefficient = 12'sd99;
            8'b1_01_01_011: coefficient = -12'sd286;
            8'b1_01_01_100: coefficient = 12'sd1927;
            8'b1_01_01_101: coefficient = 12'sd336;
            8'b1_01_01_110: coefficient = -12'sd83;
            8'b1_01_10_001: coefficient = -12'sd25;
            8'b1_01_10_010: coefficient = 12'sd110;
            8'b1_01_10_011: coefficient = -12'sd337;
            8'b1_01_10_100: coefficient = 12'sd1700;
            8'b1_01_10_101: coefficient = 12'sd674;
            8'b1_01_10_110: coefficient = -12'sd176;
            8'b1_01_11_001: coefficient = -12'sd21;
            8'b1_01_11_010: coefficient = 12'sd101;
            8'b1_01_11_011: coefficient = -12'sd324;
            8'b1_01_11_100: coefficient = 12'sd1392;
            8'b1_01_11_101: coefficient = 12'sd1038;
            8'b1_01_11_110: coefficient = -12'sd263;
            8'b1_10_00_011: coefficient = 12'sd101;
            8'b1_10_00_100: coefficient = -12'sd21;
            8'b1_10_00_101: coefficient = 12'sd0;
            8'b1_10_00_110: coefficient = -12'sd2;
            8'b1_10_01_011: coefficient = 12'sd110;
            8'b1_10_01_100: coefficient = -12'sd25;
            8'b1_10_01_101: coefficient = 12'sd23;
            8'b1_10_01_110: coefficient = -12'sd5;
            8'b1_10_10_011: coefficient = 12'sd99;
            8'b1_10_10_100: coefficient = -12'sd23;
            8'b1_10_10_101: coefficient = 12'sd51;
            8'b1_10_10_110: coefficient = -12'sd10;
            8'b1_10_11_011: coefficient = 12'sd62;
            8'b1_10_11_100: coefficient = -12'sd15;
            8'b1_10_11_101: coefficient = 12'sd79;
            8'b1_10_11_110: coefficient = -12'sd16;
            8'b0_00_00_001: coefficient = -12'sd15;
            8'b0_00_00_010: coefficient = 12'sd68;
            8'b0_00_00_011: coefficient = -12'sd225;
            8'b0_00_00_100: coefficient = 12'sd859;
            8'b0_00_00_110: coefficient = 12'sd1558;
            8'b0_00_00_111: coefficient = -12'sd340;
            8'b0_00_01_001: coefficient = -12'sd5;
            8'b0_00_01_010: coefficient = 12'sd11;
            8'b0_00_01_011: coefficient = -12'sd41;
            8'b0_00_01_100: coefficient = 12'sd189;
            8'b0_00_01_110: coefficient = 12'sd2005;
            8'b0_00_01_111: coefficient = -12'sd232;
            8'b0_01_00_001: coefficient = -12'sd21;
            8'b0_01_00_010: coefficient = 12'sd84;
            8'b0_01_00_011: coefficient = -12'sd232;
            8'b0_01_00_100: coefficient = 12'sd2005;
            8'b0_01_00_101: coefficient = 12'sd189;
            8'b0_01_00_110: coefficient = -12'sd41;
            8'b0_01_01_001: coefficient = -12'sd25;
            8'b0_01_01_010: coefficient = 12'sd111;
            8'b0_01_01_011: coefficient = -12'sd340;
            8'b0_01_01_100: coefficient = 12'sd1558;
            8'b0_01_01_101: coefficient = 12'sd859;
            8'b0_01_01_110: coefficient = -12'sd225;
            8'b0_10_00_011: coefficient = 12'sd111;
            8'b0_10_00_100: coefficient = -12'sd25;
            8'b0_10_00_101: coefficient = 12'sd11;
            8'b0_10_00_110: coefficient = -12'sd5;
            8'b0_10_01_011: coefficient = 12'sd84;
            8'b0_10_01_100: coefficient = -12'sd21;
            8'b0_10_01_101: coefficient = 12'sd68;
            8'b0_10_01_110: coefficient = -12'sd15;
            default: coefficient = 12'sd0;
        endcase
    end

endmodule
