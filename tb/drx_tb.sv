`timescale 1ns/1ps

module drx_tb;

    localparam int SAMPLES_MAX = 65536;
    localparam int EXPECT_MAX = 8192;
    localparam int CONTROL_MAX = 64;
    localparam real PLAY_START_NS = 3000.0;

    // register map
    localparam logic [11:0] TOP_ID = 12'h000;
    localparam logic [11:0] TOP_CTRL = 12'h004;
    localparam logic [11:0] HOLD_TIME = 12'h008;
    localparam logic [11:0] CRC_INIT = 12'h010;
    localparam logic [11:0] TOP_CHAN_INDEX = 12'h020;
    localparam logic [11:0] RECORD_COUNT = 12'h040;
    localparam logic [11:0] CRC_FAIL_COUNT = 12'h044;
    localparam logic [11:0] COMBINE_CYCLES = 12'h048;
    localparam logic [11:0] TOP_STATUS = 12'h04C;
    localparam logic [7:0] RX_ID = 8'h00;
    localparam logic [7:0] RX_CTRL = 8'h04;
    localparam logic [7:0] AA_ENABLE = 8'h08;
    localparam logic [7:0] AA_BASE = 8'h10;
    localparam logic [7:0] CHAN_INDEX = 8'h20;
    localparam logic [7:0] AA_THRESHOLD = 8'h40;
    localparam logic [7:0] RX_STATUS = 8'h44;
    localparam logic [7:0] FIFO_OVERFLOW_COUNT = 8'h48;
    localparam logic [7:0] DROP_COUNT = 8'h4C;
    localparam logic [7:0] PACKET_COUNT = 8'h50;
    localparam logic [7:0] SAMPLE_COUNT = 8'h54;
    localparam logic [7:0] COUNT_CLEAR = 8'h58;
    localparam logic [31:0] TOP_ID_VALUE = 32'h4452_5854;
    localparam logic [31:0] RX_ID_VALUE = 32'h4452_5801;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // configuration the host writes; the stimulus generator uses the same tables
    localparam logic [31:0] ACCESS_ADDRESS [4] = '{32'h8E89_BED6, 32'hEF6B_2D35, 32'h10B4_C6A9, 32'h7176_4129};
    localparam logic [23:0] CRC_INIT_VALUE [4] = '{24'h55_5555, 24'h3A_61C5, 24'h9D_2E07, 24'h1F_4B86};
    localparam logic [5:0] CHANNEL_INDEX [8] = '{6'd37, 6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6};

    real core_period;
    string test;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    wire axil_clk;
    logic s_axil_aresetn = 1'b1;

    logic [11:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 1'b0;
    wire s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 1'b0;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    logic s_axil_bready = 1'b1;
    logic [11:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    logic s_axil_rready = 1'b1;

    wire [31:0] m_axis_tdata;
    wire m_axis_tvalid;
    logic m_axis_tready = 1'b0;
    wire m_axis_tlast;

    logic [3:0] adc_clk = '0;
    logic [3:0] adc_rst_n = '1;
    logic [9:0] adc_i [4];
    logic [9:0] adc_q [4];

    logic test_mode = 1'b1;
    logic scan_en = 1'b0;
    wire [19:0] scan_out;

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
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .rx0_adc_clk    (adc_clk[0]),
        .rx0_adc_rst_n  (adc_rst_n[0]),
        .rx0_adc_i      (adc_i[0]),
        .rx0_adc_q      (adc_q[0]),
        .rx1_adc_clk    (adc_clk[1]),
        .rx1_adc_rst_n  (adc_rst_n[1]),
        .rx1_adc_i      (adc_i[1]),
        .rx1_adc_q      (adc_q[1]),
        .rx2_adc_clk    (adc_clk[2]),
        .rx2_adc_rst_n  (adc_rst_n[2]),
        .rx2_adc_i      (adc_i[2]),
        .rx2_adc_q      (adc_q[2]),
        .rx3_adc_clk    (adc_clk[3]),
        .rx3_adc_rst_n  (adc_rst_n[3]),
        .rx3_adc_i      (adc_i[3]),
        .rx3_adc_q      (adc_q[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // results
    int errors = 0;
    string first_error = "";

    function automatic void fail(string reason);
        errors++;
        if (errors == 1)
            first_error = reason;
        if (errors <= 40)
            $display("[%0t] error: %s", $time, reason);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        $finish;
    endtask

    // core clock and time base
    longint core_edges = 0;
    real core_zero_ns = 0.0;
    int zero_countdown = -1;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.51;
        forever begin
            #(core_period / 2.0) clk = 1'b1;
            #(core_period / 2.0) clk = 1'b0;
        end
    end

    // time_count is 0 in the cycle after the second synchronizer edge that follows the release
    always @(posedge clk) begin
        core_edges <= core_edges + 1;
        if (!rst_n)
            zero_countdown <= 2;
        else if (zero_countdown > 0) begin
            if (zero_countdown == 1)
                core_zero_ns = $realtime;
            zero_countdown <= zero_countdown - 1;
        end
    end

    function automatic int time_count_at(real t_ns);
        real cycles;
        cycles = (t_ns - core_zero_ns) / core_period;
        return int'($floor(cycles + 1e-6)) & 20'hF_FFFF;
    endfunction

    `include "drx_tb_adc.svh"
    `include "drx_tb_axil.svh"
    `include "drx_tb_stream.svh"
    `include "drx_tb_runs.svh"
    `include "drx_tb_threshold.svh"
    `include "drx_tb_header.svh"
    `include "drx_tb_faults.svh"

    // watchdog on simulated time, set from the stimulus length
    real watchdog_ns = 1.0e6;

    initial begin
        #1;
        while ($realtime < watchdog_ns)
            #(1000.0);
        fail($sformatf("watchdog: run %s still busy at %0.0f ns", test, $realtime));
        finish_run();
    end

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        load_case(test);
        watchdog_ns = PLAY_START_NS + play_length_ns() + 400000.0;
        case (test)
            "workload": run_workload();
            "saturation": run_saturation();
            "single": run_single();
            "back_to_back": run_back_to_back();
            "outer_channels": run_plain();
            "offsets": run_plain();
            "resets": run_resets();
            "stall": run_stall();
            "diversity": run_diversity();
            "axil": run_axil();
            "phase_channels": run_plain();
            "addresses": run_plain();
            "threshold": run_threshold();
            "threshold_resets": run_threshold_resets();
            "threshold_table": run_threshold();
            "threshold_split": run_threshold();
            "noise": run_threshold();
            "split_length": run_faults();
            "offset_recovery": run_faults();
            "table_full": run_faults();
            default:
                if (test.substr(0, 6) == "header_")
                    run_header();
                else
                    fail({"unknown test ", test});
        endcase
        finish_run();
    end

endmodule
