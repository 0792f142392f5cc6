module drx_sram_1p (
    input  wire        clk,
    input  wire        write,
    input  wire        read,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write | read),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
