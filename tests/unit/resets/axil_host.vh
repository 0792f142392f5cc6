    localparam real PERIOD = 8.51;
    localparam real AXIL_PERIOD = 17.02;

    // the host drives 1 ns after an axil_clk edge, and its flops take their inputs 0.5 ns before one
    localparam real HOST_HOLD = 1.0;
    localparam real HOST_SETUP = 0.5;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg s_axil_aresetn = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    reg  [11:0] s_axil_awaddr = 12'h000;
    reg         s_axil_awvalid = 1'b0;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg  [3:0]  s_axil_wstrb = 4'h0;
    reg         s_axil_wvalid = 1'b0;
    reg         s_axil_bready = 1'b1;
    reg  [11:0] s_axil_araddr = 12'h000;
    reg         s_axil_arvalid = 1'b0;
    reg         s_axil_rready = 1'b1;
    wire        axil_clk;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [19:0] scan_out;

    // receivers idle: ADC clocks stopped and ADC resets held
    drx_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .m_axis_tlast   (m_axis_tlast),
        .rx0_adc_clk    (1'b0),
        .rx0_adc_rst_n  (1'b0),
        .rx0_adc_i      (10'd0),
        .rx0_adc_q      (10'd0),
        .rx1_adc_clk    (1'b0),
        .rx1_adc_rst_n  (1'b0),
        .rx1_adc_i      (10'd0),
        .rx1_adc_q      (10'd0),
        .rx2_adc_clk    (1'b0),
        .rx2_adc_rst_n  (1'b0),
        .rx2_adc_i      (10'd0),
        .rx2_adc_q      (10'd0),
        .rx3_adc_clk    (1'b0),
        .rx3_adc_rst_n  (1'b0),
        .rx3_adc_i      (10'd0),
        .rx3_adc_q      (10'd0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // the axil_clk divider has no reset, so a four-state simulation gives it a start value
    initial dut.u_clocking.divide = 1'b0;

    // slave outputs as the host's flops take them
    reg        seen_awready = 1'b0;
    reg        seen_wready = 1'b0;
    reg        seen_bvalid = 1'b0;
    reg [1:0]  seen_bresp = 2'b00;
    reg        seen_arready = 1'b0;
    reg        seen_rvalid = 1'b0;
    reg [1:0]  seen_rresp = 2'b00;
    reg [31:0] seen_rdata = 32'd0;

    always @(posedge axil_clk) begin
        #(AXIL_PERIOD - HOST_SETUP);
        seen_awready = s_axil_awready;
        seen_wready  = s_axil_wready;
        seen_bvalid  = s_axil_bvalid;
        seen_bresp   = s_axil_bresp;
        seen_arready = s_axil_arready;
        seen_rvalid  = s_axil_rvalid;
        seen_rresp   = s_axil_rresp;
        seen_rdata   = s_axil_rdata;
    end

    integer errors = 0;

    task fail(input [8*160-1:0] text);
        begin
            errors = errors + 1;
            $display("RESETS FAIL %0s at %0.3f ns", text, $realtime);
        end
    endtask

    // transfers as the host counts them
    integer ar_count = 0;
    integer r_count = 0;
    integer aw_count = 0;
    integer w_count = 0;
    integer b_count = 0;

    always @(posedge axil_clk) begin
        if (s_axil_aresetn) begin
            if (s_axil_rready && seen_rvalid) begin
                if (r_count >= ar_count)
                    fail("R with no read outstanding");
                r_count = r_count + 1;
            end
            if (s_axil_bready && seen_bvalid) begin
                if (b_count >= aw_count || b_count >= w_count)
                    fail("B with no write outstanding");
                b_count = b_count + 1;
            end
            if (s_axil_arvalid && seen_arready)
                ar_count = ar_count + 1;
            if (s_axil_awvalid && seen_awready)
                aw_count = aw_count + 1;
            if (s_axil_wvalid && seen_wready)
                w_count = w_count + 1;
        end else begin
            ar_count = 0;
            r_count = 0;
            aw_count = 0;
            w_count = 0;
            b_count = 0;
        end
    end

    // one read, started at an axil_clk edge; ends with its R, or unanswered after limit edges
    // or when the host resets its port
    reg        answered;
    reg [31:0] read_data;
    reg [1:0]  response;

    task host_read(input [11:0] address, input integer limit);
        integer edges;
        begin
            answered = 1'b0;
            #(HOST_HOLD);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            edges = 0;
            @(posedge axil_clk);
            while (!seen_arready && s_axil_aresetn && edges < limit) begin
                @(posedge axil_clk);
                edges = edges + 1;
            end
            #(HOST_HOLD);
            s_axil_arvalid = 1'b0;
            if (seen_arready) begin
                while (!seen_rvalid && s_axil_aresetn && edges < limit) begin
                    @(posedge axil_clk);
                    edges = edges + 1;
                end
                answered = seen_rvalid;
                read_data = seen_rdata;
                response = seen_rresp;
            end
        end
    endtask

    task host_write(input [11:0] address, input [31:0] data, input integer limit);
        integer edges;
        reg     address_taken;
        reg     data_taken;
        begin
            answered = 1'b0;
            #(HOST_HOLD);
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
            address_taken = 1'b0;
            data_taken = 1'b0;
            edges = 0;
            while (!(address_taken && data_taken) && s_axil_aresetn && edges < limit) begin
                @(posedge axil_clk);
                edges = edges + 1;
                address_taken = address_taken | seen_awready;
                data_taken = data_taken | seen_wready;
                #(HOST_HOLD);
                s_axil_awvalid = s_axil_awvalid & ~address_taken;
                s_axil_wvalid = s_axil_wvalid & ~data_taken;
            end
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            if (address_taken && data_taken) begin
                @(posedge axil_clk);
                while (!seen_bvalid && s_axil_aresetn && edges < limit) begin
                    @(posedge axil_clk);
                    edges = edges + 1;
                end
                answered = seen_bvalid;
                response = seen_bresp;
            end
        end
    endtask
