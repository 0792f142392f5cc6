module drx_clocking (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axil_aresetn,
    input  wire test_mode,
    output wire axil_clk,
    output wire core_rst_n,
    output wire axil_rst_n,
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

    // AXI4-Lite reset, a synchronous input, registered for the readies and the forwarding unit
    reg axil_reset_sampled;

    always @(posedge axil_clk) begin
        axil_reset_sampled <= s_axil_aresetn;
    end

    assign axil_rst_n = test_mode ? s_axil_aresetn : axil_reset_sampled;

    // core reset as seen by the slave, with no reset of its own, so that neither reset changes it between
    // axil_clk edges
    drx_sync2 u_axil_core_up (
        .clk   (axil_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (axil_core_up)
    );

endmodule
