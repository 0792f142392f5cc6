// the dewhitening unit with and without the mutant, both fed a start that never comes with a byte
module dewhiten_gold (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [5:0]  channel_index,
    input  wire [23:0] crc_init,
    input  wire        byte_valid,
    input  wire [7:0]  byte_in,
    output wire        byte_out_valid,
    output wire [7:0]  byte_out,
    output wire        crc_zero
);
    drx_dewhiten_crc u_unit (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start & `START_GUARD),
        .channel_index  (channel_index),
        .crc_init       (crc_init),
        .byte_valid     (byte_valid),
        .byte_in        (byte_in),
        .byte_out_valid (byte_out_valid),
        .byte_out       (byte_out),
        .crc_zero       (crc_zero)
    );
endmodule

module dewhiten_gate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [5:0]  channel_index,
    input  wire [23:0] crc_init,
    input  wire        byte_valid,
    input  wire [7:0]  byte_in,
    output wire        byte_out_valid,
    output wire [7:0]  byte_out,
    output wire        crc_zero
);
    drx_dewhiten_crc_mutant u_unit (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start & `START_GUARD),
        .channel_index  (channel_index),
        .crc_init       (crc_init),
        .byte_valid     (byte_valid),
        .byte_in        (byte_in),
        .byte_out_valid (byte_out_valid),
        .byte_out       (byte_out),
        .crc_zero       (crc_zero)
    );
endmodule
