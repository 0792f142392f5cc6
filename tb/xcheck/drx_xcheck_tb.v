`timescale 1ns/1ps

module drx_xcheck_tb;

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

    wire [11:0] controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                            s_axil_rvalid, s_axil_rresp, m_axis_tvalid, m_axis_tlast, axil_clk};

    reg checking = 1'b0;
    integer unknown = 0;
    integer samples = 0;

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^controls === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("XCHECK unknown at %0.1f ns: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b tvalid %b tlast %b axil_clk %b",
                             $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                             s_axil_rvalid, s_axil_rresp, m_axis_tvalid, m_axis_tlast, axil_clk);
            end
        end
    end

    // resets held past every minimum, then released; a read of TOP_ID after that
    initial begin
        #600;
        checking = 1'b1;
        adc_rst_n = 4'hF;
        #100.3;
        rst_n = 1'b1;
        @(posedge axil_clk);
        @(posedge axil_clk);
        #1 s_axil_aresetn = 1'b1;
        repeat (8) @(posedge axil_clk);
        #1 s_axil_arvalid = 1'b1;
        @(posedge axil_clk);
        while (s_axil_arready !== 1'b1)
            @(posedge axil_clk);
        #1 s_axil_arvalid = 1'b0;

        // AA_THRESHOLD of partition 0 reads 0, with no unknown bit, right after reset
        @(posedge axil_clk);
        #1 s_axil_araddr = 12'h140;
        s_axil_arvalid = 1'b1;
        @(posedge axil_clk);
        while (s_axil_arready !== 1'b1)
            @(posedge axil_clk);
        #1 s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1)
            @(posedge axil_clk);
        if (s_axil_rdata !== 32'd0 || s_axil_rresp !== 2'b00) begin
            $display("XCHECK unknown AA_THRESHOLD %h resp %b after reset", s_axil_rdata, s_axil_rresp);
            unknown = unknown + 1;
        end
        #4000;
        if (unknown == 0 && samples > 0)
            $display("XCHECK PASS %0d samples", samples);
        else
            $display("XCHECK FAIL %0d of %0d samples with an unknown control output", unknown, samples);
        $finish;
    end

    initial begin
        #20000;
        $display("XCHECK FAIL time-out");
        $finish;
    end

endmodule
