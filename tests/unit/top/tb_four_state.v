`timescale 1ns/1ps

module tb_four_state;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg rst_n = 1'b0;
    reg aresetn = 1'b0;

    wire        axil_clk;
    wire        awready, wready, bvalid, arready, rvalid, tvalid, tlast;
    wire [1:0]  bresp, rresp;
    wire [31:0] rdata, tdata;
    wire [19:0] scan_out;

    drx_top dut (
        .clk (clk), .rst_n (rst_n), .axil_clk (axil_clk), .s_axil_aresetn (aresetn),
        .s_axil_awaddr (12'd0), .s_axil_awvalid (1'b0), .s_axil_awready (awready),
        .s_axil_wdata (32'd0), .s_axil_wstrb (4'd0), .s_axil_wvalid (1'b0), .s_axil_wready (wready),
        .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (1'b0),
        .s_axil_araddr (12'd0), .s_axil_arvalid (1'b0), .s_axil_arready (arready),
        .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (1'b0),
        .m_axis_tdata (tdata), .m_axis_tvalid (tvalid), .m_axis_tready (1'b1), .m_axis_tlast (tlast),
        .rx0_adc_clk (1'b0), .rx0_adc_rst_n (1'b0), .rx0_adc_i (10'd0), .rx0_adc_q (10'd0),
        .rx1_adc_clk (1'b0), .rx1_adc_rst_n (1'b0), .rx1_adc_i (10'd0), .rx1_adc_q (10'd0),
        .rx2_adc_clk (1'b0), .rx2_adc_rst_n (1'b0), .rx2_adc_i (10'd0), .rx2_adc_q (10'd0),
        .rx3_adc_clk (1'b0), .rx3_adc_rst_n (1'b0), .rx3_adc_i (10'd0), .rx3_adc_q (10'd0),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out)
    );

    wire [12:0] control = {axil_clk, awready, wready, bvalid, bresp, arready, rvalid, rresp, tvalid, tlast, scan_out[19:18]};
    integer errors = 0;
    integer cycle;

    initial begin
        // the divider has no reset, so the check sets it
        dut.u_clocking.divide = 1'b0;
        repeat (40) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #1;
        aresetn = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                $display("BENCH FAIL control output unknown at %0t: %b", $time, control);
                errors = errors + 1;
            end
        end
        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

endmodule
