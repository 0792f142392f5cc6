`timescale 1ns/1ps

module release_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg s_axil_aresetn = 1'b0;
    reg [3:0] adc_clk = 4'b0;
    reg [3:0] adc_rst_n = 4'b0;
    reg s_axil_arvalid = 1'b0;
    reg [11:0] s_axil_araddr = 12'h000;
    reg m_axis_tready = 1'b1;

    wire axil_clk;
    wire s_axil_awready;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    wire [31:0] m_axis_tdata;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire [19:0] scan_out;

    drx_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (12'h000),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .rx0_adc_clk    (adc_clk[0]),
        .rx0_adc_rst_n  (adc_rst_n[0]),
        .rx0_adc_i      (10'd3),
        .rx0_adc_q      (10'd1),
        .rx1_adc_clk    (adc_clk[1]),
        .rx1_adc_rst_n  (adc_rst_n[1]),
        .rx1_adc_i      (10'd3),
        .rx1_adc_q      (10'd1),
        .rx2_adc_clk    (adc_clk[2]),
        .rx2_adc_rst_n  (adc_rst_n[2]),
        .rx2_adc_i      (10'd3),
        .rx2_adc_q      (10'd1),
        .rx3_adc_clk    (adc_clk[3]),
        .rx3_adc_rst_n  (adc_rst_n[3]),
        .rx3_adc_i      (10'd3),
        .rx3_adc_q      (10'd1),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // The axil_clk divider flop has no reset by design, so it starts at x in a
    // four-state simulation and would hold every AXI4-Lite flop at x. Only this
    // check gives it a start value.
    initial dut.u_clocking.divide = 1'b0;

    always #4.255 clk = ~clk;
    always #31.25 adc_clk[0] = ~adc_clk[0];
    always #31.26 adc_clk[1] = ~adc_clk[1];
    always #31.24 adc_clk[2] = ~adc_clk[2];
    always #31.27 adc_clk[3] = ~adc_clk[3];

    integer errors = 0;
    reg [3:0]  seen_valid [0:7];
    reg [11:0] seen_slot [0:7];
    integer k;

    integer count;

    task check;
        input        condition;
        input [8*80-1:0] what;
        begin
            if (!condition) begin
                $display("FAIL %0s", what);
                errors = errors + 1;
            end else begin
                $display("ok   %0s", what);
            end
        end
    endtask

    // the partitions' release inputs over eight cycles, from a late-copy request onwards
    task record;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                #0.1;
                seen_valid[k] = dut.release_valid;
                seen_slot[k] = dut.release_slot;
                @(negedge clk);
            end
        end
    endtask

    initial begin
        #100;
        adc_rst_n = 4'hF;
        s_axil_aresetn = 1'b1;
        #300;
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // a late copy of partition 2 slot 5 in a cycle of its own: registered in the combiner's release flops
        force dut.late_release = 1'b1;
        force dut.late_partition = 2'd2;
        force dut.late_slot = 3'd5;
        @(negedge clk);
        force dut.late_release = 1'b0;
        record();
        check(seen_valid[0] == 4'b0000 && seen_valid[1] == 4'b0100 && seen_slot[1][8:6] == 3'd5,
              "late copy released from the release flops two cycles after the request");
        check(seen_valid[2] == 4'b0000 && seen_valid[3] == 4'b0000, "released once");

        // the combiner releases a group in the cycle in which the late copy would go
        @(negedge clk);
        force dut.u_combiner.state = 3'd5;
        force dut.late_release = 1'b1;
        force dut.late_partition = 2'd0;
        force dut.late_slot = 3'd6;
        @(negedge clk);
        force dut.late_release = 1'b0;
        #0.1;
        check(dut.late_waiting == 1'b1 && dut.late_taken == 1'b0, "late copy waits while the combiner releases a group");
        @(negedge clk);
        #0.1;
        check(dut.late_waiting == 1'b1, "still waiting in the release cycle");
        release dut.u_combiner.state;
        @(negedge clk);
        record();
        count = 0;
        for (k = 0; k < 8; k = k + 1) begin
            if (seen_valid[k][0] && seen_slot[k][2:0] == 3'd6)
                count = count + 1;
        end
        check(count == 1 && dut.late_waiting == 1'b0, "late copy released in a later cycle, once");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
