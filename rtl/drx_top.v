module drx_top (
    input  wire        clk,
    input  wire        rst_n,
    output wire        axil_clk,

    input  wire        s_axil_aresetn,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    input  wire        rx0_adc_clk,
    input  wire        rx0_adc_rst_n,
    input  wire [9:0]  rx0_adc_i,
    input  wire [9:0]  rx0_adc_q,
    input  wire        rx1_adc_clk,
    input  wire        rx1_adc_rst_n,
    input  wire [9:0]  rx1_adc_i,
    input  wire [9:0]  rx1_adc_q,
    input  wire        rx2_adc_clk,
    input  wire        rx2_adc_rst_n,
    input  wire [9:0]  rx2_adc_i,
    input  wire [9:0]  rx2_adc_q,
    input  wire        rx3_adc_clk,
    input  wire        rx3_adc_rst_n,
    input  wire [9:0]  rx3_adc_i,
    input  wire [9:0]  rx3_adc_q,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // clocks and resets
    wire core_rst_n;
    wire axil_rst_n;
    wire axil_core_up;

    drx_clocking u_clocking (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axil_aresetn  (s_axil_aresetn),
        .test_mode       (test_mode),
        .axil_clk        (axil_clk),
        .core_rst_n      (core_rst_n),
        .axil_rst_n      (axil_rst_n),
        .axil_core_up    (axil_core_up)
    );

    // time base
    wire [19:0] time_count;
    wire [79:0] partition_time;

    drx_time_base u_time_base (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .count           (time_count),
        .partition_count (partition_time)
    );

    // AXI4-Lite slave and configuration forwarding
    wire [11:0]  write_addr;
    wire [31:0]  write_data;
    wire [3:0]   write_strb;
    wire         reg_write;
    wire [11:0]  read_addr;
    wire [31:0]  reg_read_data;
    wire         write_request;
    wire [1:0]   write_partition;
    wire         read_request;
    wire [1:0]   read_partition;
    wire         write_done;
    wire         read_done;
    wire [31:0]  read_done_data;

    drx_axil_slave u_axil_slave (
        .clk             (axil_clk),
        .rst_n           (s_axil_aresetn),
        .axil_up         (axil_rst_n),
        .core_up         (axil_core_up),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .write_strb      (write_strb),
        .reg_write       (reg_write),
        .read_addr       (read_addr),
        .reg_read_data   (reg_read_data),
        .write_request   (write_request),
        .write_partition (write_partition),
        .read_request    (read_request),
        .read_partition  (read_partition),
        .write_done      (write_done),
        .read_done       (read_done),
        .read_done_data  (read_done_data)
    );

    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_write;
    wire [31:0]  cfg_addr;
    wire [127:0] cfg_wdata;
    wire [3:0]   cfg_ready;
    wire [3:0]   cfg_rvalid;
    wire [127:0] cfg_rdata;

    drx_cfg_forward u_cfg_forward (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .axil_up         (axil_rst_n),
        .write_request   (write_request),
        .write_partition (write_partition),
        .write_addr      (write_addr[7:0]),
        .write_data      (write_data),
        .read_request    (read_request),
        .read_partition  (read_partition),
        .read_addr       (read_addr[7:0]),
        .write_done      (write_done),
        .read_done       (read_done),
        .read_done_data  (read_done_data),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rdata       (cfg_rdata)
    );

    // top registers
    wire        enable;
    wire        no_wait;
    wire [11:0] hold_time;
    wire [95:0] crc_init_table;
    wire [47:0] chan_index_table;
    wire        record_done;
    wire        crc_fail;
    wire [8:0]  combine_cycles;
    wire [3:0]  groups_open;
    wire [3:0]  groups_waiting;
    wire        buffer_full;
    wire        late_release;

    drx_top_regs u_top_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .reg_write        (reg_write),
        .write_addr       (write_addr[7:0]),
        .write_data       (write_data),
        .write_strb       (write_strb),
        .read_addr        (read_addr[7:0]),
        .read_data        (reg_read_data),
        .enable           (enable),
        .no_wait          (no_wait),
        .hold_time        (hold_time),
        .crc_init_table   (crc_init_table),
        .chan_index_table (chan_index_table),
        .record_event     (record_done),
        .crc_fail_event   (crc_fail),
        .late_copy_event  (late_release),
        .combine_cycles   (combine_cycles),
        .groups_open      (groups_open),
        .groups_waiting   (groups_waiting),
        .buffer_full      (buffer_full)
    );

    // matcher
    wire [3:0]   desc_valid;
    wire [199:0] desc_data;
    wire         group_ready;
    wire [3:0]   head_copies;
    wire [11:0]  head_slots;
    wire [1:0]   head_aa_index;
    wire [2:0]   head_channel;
    wire [19:0]  head_timestamp;
    wire [31:0]  head_snr;
    wire [47:0]  head_length;
    wire [3:0]   head_overflow;
    wire         group_done;
    wire         combiner_busy;
    wire [1:0]   late_partition;
    wire [2:0]   late_slot;

    drx_matcher u_matcher (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .enable         (enable),
        .no_wait        (no_wait),
        .hold_time      (hold_time),
        .time_count     (time_count),
        .desc_valid     (desc_valid),
        .desc_data      (desc_data),
        .group_ready    (group_ready),
        .head_copies    (head_copies),
        .head_slots     (head_slots),
        .head_aa_index  (head_aa_index),
        .head_channel   (head_channel),
        .head_timestamp (head_timestamp),
        .head_snr       (head_snr),
        .head_length    (head_length),
        .head_overflow  (head_overflow),
        .group_done     (group_done),
        .combiner_busy  (combiner_busy),
        .late_release   (late_release),
        .late_partition (late_partition),
        .late_slot      (late_slot),
        .groups_open    (groups_open),
        .groups_waiting (groups_waiting)
    );

    // a late copy's slot release waits while the combiner releases a group
    reg        late_waiting;
    reg [1:0]  late_waiting_partition;
    reg [2:0]  late_waiting_slot;
    wire       late_taken;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            late_waiting           <= 1'b0;
            late_waiting_partition <= 2'd0;
            late_waiting_slot      <= 3'd0;
        end else begin
            late_waiting <= late_release | (late_waiting & ~late_taken);
            if (late_release) begin
                late_waiting_partition <= late_partition;
                late_waiting_slot      <= late_slot;
            end
        end
    end

    // combiner
    wire [3:0]   rd_en;
    wire [43:0]  rd_addr;
    wire [127:0] rd_data;
    wire [3:0]   release_valid;
    wire [11:0]  release_slot;
    wire         space_ready;
    wire         write_valid;
    wire [6:0]   write_offset;
    wire [31:0]  record_word;

    drx_combiner u_combiner (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .group_ready      (group_ready),
        .head_copies      (head_copies),
        .head_slots       (head_slots),
        .head_aa_index    (head_aa_index),
        .head_channel     (head_channel),
        .head_timestamp   (head_timestamp),
        .head_snr         (head_snr),
        .head_length      (head_length),
        .head_overflow    (head_overflow),
        .group_done       (group_done),
        .busy             (combiner_busy),
        .crc_init_table   (crc_init_table),
        .chan_index_table (chan_index_table),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data),
        .late_valid       (late_waiting),
        .late_partition   (late_waiting_partition),
        .late_slot        (late_waiting_slot),
        .late_taken       (late_taken),
        .release_valid    (release_valid),
        .release_slot     (release_slot),
        .space_ready      (space_ready),
        .write_valid      (write_valid),
        .write_offset     (write_offset),
        .write_data       (record_word),
        .record_done      (record_done),
        .crc_fail         (crc_fail),
        .combine_cycles   (combine_cycles)
    );

    // output buffer and host stream
    drx_out_buffer u_out_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .write_valid   (write_valid),
        .write_offset  (write_offset),
        .write_data    (record_word),
        .record_done   (record_done),
        .space_ready   (space_ready),
        .buffer_full   (buffer_full),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast)
    );

    // receive partitions
    drx_rx u_rx0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_clk       (rx0_adc_clk),
        .adc_rst_n     (rx0_adc_rst_n),
        .adc_i         (rx0_adc_i),
        .adc_q         (rx0_adc_q),
        .cfg_valid     (cfg_valid[0]),
        .cfg_write     (cfg_write[0]),
        .cfg_addr      (cfg_addr[7:0]),
        .cfg_wdata     (cfg_wdata[31:0]),
        .cfg_ready     (cfg_ready[0]),
        .cfg_rvalid    (cfg_rvalid[0]),
        .cfg_rdata     (cfg_rdata[31:0]),
        .desc_valid    (desc_valid[0]),
        .desc_data     (desc_data[49:0]),
        .release_valid (release_valid[0]),
        .release_slot  (release_slot[2:0]),
        .rd_en         (rd_en[0]),
        .rd_addr       (rd_addr[10:0]),
        .rd_data       (rd_data[31:0]),
        .time_count    (partition_time[19:0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    drx_rx u_rx1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_clk       (rx1_adc_clk),
        .adc_rst_n     (rx1_adc_rst_n),
        .adc_i         (rx1_adc_i),
        .adc_q         (rx1_adc_q),
        .cfg_valid     (cfg_valid[1]),
        .cfg_write     (cfg_write[1]),
        .cfg_addr      (cfg_addr[15:8]),
        .cfg_wdata     (cfg_wdata[63:32]),
        .cfg_ready     (cfg_ready[1]),
        .cfg_rvalid    (cfg_rvalid[1]),
        .cfg_rdata     (cfg_rdata[63:32]),
        .desc_valid    (desc_valid[1]),
        .desc_data     (desc_data[99:50]),
        .release_valid (release_valid[1]),
        .release_slot  (release_slot[5:3]),
        .rd_en         (rd_en[1]),
        .rd_addr       (rd_addr[21:11]),
        .rd_data       (rd_data[63:32]),
        .time_count    (partition_time[39:20]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    drx_rx u_rx2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_clk       (rx2_adc_clk),
        .adc_rst_n     (rx2_adc_rst_n),
        .adc_i         (rx2_adc_i),
        .adc_q         (rx2_adc_q),
        .cfg_valid     (cfg_valid[2]),
        .cfg_write     (cfg_write[2]),
        .cfg_addr      (cfg_addr[23:16]),
        .cfg_wdata     (cfg_wdata[95:64]),
        .cfg_ready     (cfg_ready[2]),
        .cfg_rvalid    (cfg_rvalid[2]),
        .cfg_rdata     (cfg_rdata[95:64]),
        .desc_valid    (desc_valid[2]),
        .desc_data     (desc_data[149:100]),
        .release_valid (release_valid[2]),
        .release_slot  (release_slot[8:6]),
        .rd_en         (rd_en[2]),
        .rd_addr       (rd_addr[32:22]),
        .rd_data       (rd_data[95:64]),
        .time_count    (partition_time[59:40]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    drx_rx u_rx3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_clk       (rx3_adc_clk),
        .adc_rst_n     (rx3_adc_rst_n),
        .adc_i         (rx3_adc_i),
        .adc_q         (rx3_adc_q),
        .cfg_valid     (cfg_valid[3]),
        .cfg_write     (cfg_write[3]),
        .cfg_addr      (cfg_addr[31:24]),
        .cfg_wdata     (cfg_wdata[127:96]),
        .cfg_ready     (cfg_ready[3]),
        .cfg_rvalid    (cfg_rvalid[3]),
        .cfg_rdata     (cfg_rdata[127:96]),
        .desc_valid    (desc_valid[3]),
        .desc_data     (desc_data[199:150]),
        .release_valid (release_valid[3]),
        .release_slot  (release_slot[11:9]),
        .rd_en         (rd_en[3]),
        .rd_addr       (rd_addr[43:33]),
        .rd_data       (rd_data[127:96]),
        .time_count    (partition_time[79:60]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[19:16] = 4'd0;

endmodule
