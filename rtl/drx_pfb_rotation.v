module drx_pfb_rotation #(
    parameter CHANNELS = 8
) (
    input  wire [3:0]         phase,
    input  wire               sine,
    output reg  signed [11:0] coefficient
);

    localparam WIDE = (CHANNELS == 8) ? 1'b1 : 1'b0;

    // cos and sin of pi * phase / CHANNELS at scale 2048; the value 2048 is clipped to 2047
    always @(*) begin
        case ({WIDE, phase, sine})
            6'b1_0000_0: coefficient = 12'sd2047;
            6'b1_0000_1: coefficient = 12'sd0;
            6'b1_0001_0: coefficient = 12'sd1892;
            6'b1_0001_1: coefficient = 12'sd784;
            6'b1_0010_0: coefficient = 12'sd1448;
            6'b1_0010_1: coefficient = 12'sd1448;
            6'b1_0011_0: coefficient = 12'sd784;
            6'b1_0011_1: coefficient = 12'sd1892;
            6'b1_0100_0: coefficient = 12'sd0;
            6'b1_0100_1: coefficient = 12'sd2047;
            6'b1_0101_0: coefficient = -12'sd784;
            6'b1_0101_1: coefficient = 12'sd1892;
            6'b1_0110_0: coefficient = -12'sd1448;
            6'b1_0110_1: coefficient = 12'sd1448;
            6'b1_0111_0: coefficient = -12'sd1892;
            6'b1_0111_1: coefficient = 12'sd784;
            6'b1_1000_0: coefficient = -12'sd2048;
            6'b1_1000_1: coefficient = 12'sd0;
            6'b1_1001_0: coefficient = -12'sd1892;
            6'b1_1001_1: coefficient = -12'sd784;
            6'b1_1010_0: coefficient = -12'sd1448;
            6'b1_1010_1: coefficient = -12'sd1448;
            6'b1_1011_0: coefficient = -12'sd784;
            6'b1_1011_1: coefficient = -12'sd1892;
            6'b1_1100_0: coefficient = 12'sd0;
            6'b1_1100_1: coefficient = -12'sd2048;
            6'b1_1101_0: coefficient = 12'sd784;
            6'b1_1101_1: coefficient = -12'sd1892;
            6'b1_1110_0: coefficient = 12'sd1448;
            6'b1_1110_1: coefficient = -12'sd1448;
            6'b1_1111_0: coefficient = 12'sd1892;
            6'b1_1111_1: coefficient = -12'sd784;
            6'b0_0000_0: coefficient = 12'sd2047;
            6'b0_0000_1: coefficient = 12'sd0;
            6'b0_0001_0: coefficient = 12'sd1448;
            6'b0_0001_1: coefficient = 12'sd1448;
            6'b0_0010_0: coefficient = 12'sd0;
            6'b0_0010_1: coefficient = 12'sd2047;
            6'b0_0011_0: coefficient = -12'sd1448;
            6'b0_0011_1: coefficient = 12'sd1448;
            6'b0_0100_0: coefficient = -12'sd2048;
            6'b0_0100_1: coefficient = 12'sd0;
            6'b0_0101_0: coefficient = -12'sd1448;
            6'b0_0101_1: coefficient = -12'sd1448;
            6'b0_0110_0: coefficient = 12'sd0;
            6'b0_0110_1: coefficient = -12'sd2048;
            6'b0_0111_0: coefficient = 12'sd1448;
            6'b0_0111_1: coefficient = -12'sd1448;
            default: coefficient = 12'sd0;
        endcase
    end

endmodule
