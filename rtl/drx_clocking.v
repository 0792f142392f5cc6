module drx_clocking (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axil_aresetn,
    input  wire test_mode,
    output wire axil_clk,
    output wire core_rst_n,
    output wire axil_rst_n,
    output wire axil_core_rst_n,
    output wire axil_core_up
);

    // the divider has no reset, so rst_n never stops or shortens the AXI4-Lite clock
    reg divide;

    always @(posedge clk) begin
        divide <= ~divide;
    end

    drx_clock_mux u_axil_clock_mux (
        .clk0    (divide),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (axil_clk)
    );

    // core reset
    drx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // AXI4-Lite reset
    drx_reset_sync u_axil_reset (
        .clk       (axil_clk),
        .rst_n_in  (s_axil_aresetn),
        .test_mode (test_mode),
        .rst_n_out (axil_rst_n)
    );

    // core reset as seen by the slave: asserted at once for the readies,
    // and a synchronized level that reports a cut-off
    drx_reset_sync u_axil_core_reset (
        .clk       (axil_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (axil_core_rst_n)
    );

    drx_sync2 u_axil_core_up (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .d     (rst_n),
        .q     (axil_core_up)
    );

endmodule
