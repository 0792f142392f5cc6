module drx_rx #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [9:0]  adc_i,
    input  wire [9:0]  adc_q,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ready,
    output wire        cfg_rvalid,
    output wire [31:0] cfg_rdata,
    output wire        desc_valid,
    output wire [49:0] desc_data,
    input  wire        release_valid,
    input  wire [2:0]  release_slot,
    input  wire        rd_en,
    input  wire [10:0] rd_addr,
    output wire [31:0] rd_data,
    input  wire [19:0] time_count,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    // core reset and receive clear
    wire core_rst_n;
    wire adc_running;
    wire rx_clear;

    drx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    drx_sync2 u_adc_reset_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (adc_rst_n),
        .q     (adc_running)
    );

    assign rx_clear = ~adc_running;

    // port registers
    reg        request_valid;
    reg        request_write;
    reg [5:0]  request_word;
    reg [31:0] request_data;
    reg        release_request;
    reg [2:0]  release_number;
    reg [19:0] time_value;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_word    <= 6'd0;
            request_data    <= 32'd0;
            release_request <= 1'b0;
            release_number  <= 3'd0;
            time_value      <= 20'd0;
        end else begin
            request_valid   <= cfg_valid & cfg_ready;
            request_write   <= cfg_write;
            request_word    <= cfg_addr[7:2];
            request_data    <= cfg_wdata;
            release_request <= release_valid;
            release_number  <= release_slot;
            time_value      <= time_count;
        end
    end

    // sample FIFO
    wire       sample_valid;
    wire [9:0] sample_i;
    wire [9:0] sample_q;
    wire       sample_take;
    wire       overflow_event;

    drx_adc_fifo u_adc_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .core_rst_n     (core_rst_n),
        .adc_clk        (adc_clk),
        .adc_rst_n      (adc_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .rx_clear       (rx_clear),
        .adc_i          (adc_i),
        .adc_q          (adc_q),
        .sample_take    (sample_take),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .overflow_event (overflow_event)
    );

    // channelizer
    wire        chan_valid;
    wire [2:0]  chan_index;
    wire [15:0] chan_i;
    wire [15:0] chan_q;

    drx_channelizer #(
        .CHANNELS (CHANNELS)
    ) u_channelizer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .rx_clear     (rx_clear),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_take  (sample_take),
        .chan_valid   (chan_valid),
        .chan_index   (chan_index),
        .chan_i       (chan_i),
        .chan_q       (chan_q)
    );

    // demodulator
    wire [7:0] freeze_mask;
    wire       sym_valid;
    wire [2:0] sym_channel;
    wire [1:0] sym_phase;
    wire [3:0] sym_soft;
    wire       sym_hard;
    wire [7:0] sym_metric;

    drx_demod #(
        .CHANNELS (CHANNELS)
    ) u_demod (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .rx_clear    (rx_clear),
        .scan_en     (scan_en),
        .chan_valid  (chan_valid),
        .chan_index  (chan_index),
        .chan_i      (chan_i),
        .chan_q      (chan_q),
        .freeze_mask (freeze_mask),
        .sym_valid   (sym_valid),
        .sym_channel (sym_channel),
        .sym_phase   (sym_phase),
        .sym_soft    (sym_soft),
        .sym_hard    (sym_hard),
        .sym_metric  (sym_metric)
    );

    // access-address detector
    wire         rx_enable;
    wire [7:0]   channel_mask;
    wire [3:0]   aa_enable;
    wire [127:0] aa_table;
    wire [47:0]  chan_index_table;
    wire [7:0]   open_mask;
    wire         match_valid;
    wire [2:0]   match_channel;
    wire [1:0]   match_phase;
    wire [1:0]   match_aa_index;
    wire [19:0]  match_timestamp;
    wire [1:0]   aa_threshold;

    drx_aa_detect #(
        .CHANNELS (CHANNELS)
    ) u_aa_detect (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rx_clear        (rx_clear),
        .scan_en         (scan_en),
        .sym_valid       (sym_valid),
        .sym_channel     (sym_channel),
        .sym_phase       (sym_phase),
        .sym_hard        (sym_hard),
        .sym_metric      (sym_metric),
        .rx_enable       (rx_enable),
        .channel_mask    (channel_mask),
        .aa_enable       (aa_enable),
        .aa_table        (aa_table),
        .threshold       (aa_threshold),
        .open_mask       (open_mask),
        .time_count      (time_value),
        .freeze_mask     (freeze_mask),
        .match_valid     (match_valid),
        .match_channel   (match_channel),
        .match_phase     (match_phase),
        .match_aa_index  (match_aa_index),
        .match_timestamp (match_timestamp)
    );

    // capture
    wire [7:0]  slots_in_use;
    wire        drop_event;
    wire        packet_event;
    wire        wr_en;
    wire [10:0] wr_addr;
    wire [31:0] wr_data;

    drx_capture #(
        .CHANNELS (CHANNELS)
    ) u_capture (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .rx_clear         (rx_clear),
        .scan_en          (scan_en),
        .chan_index_table (chan_index_table),
        .sym_valid        (sym_valid),
        .sym_channel      (sym_channel),
        .sym_phase        (sym_phase),
        .sym_soft         (sym_soft),
        .sym_hard         (sym_hard),
        .match_valid      (match_valid),
        .match_channel    (match_channel),
        .match_phase      (match_phase),
        .match_aa_index   (match_aa_index),
        .match_timestamp  (match_timestamp),
        .overflow_event   (overflow_event),
        .release_valid    (release_request),
        .release_slot     (release_number),
        .open_mask        (open_mask),
        .slots_in_use     (slots_in_use),
        .drop_event       (drop_event),
        .wr_en            (wr_en),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .packet_event     (packet_event)
    );

    // soft-bit buffer
    drx_buffer u_buffer (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    // configuration and status registers
    drx_rx_regs u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_word     (request_word),
        .request_data     (request_data),
        .overflow_event   (overflow_event),
        .drop_event       (drop_event),
        .packet_event     (packet_event),
        .sample_take      (sample_take),
        .slots_in_use     (slots_in_use),
        .open_mask        (open_mask),
        .cfg_ready        (cfg_ready),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .rx_enable        (rx_enable),
        .channel_mask     (channel_mask),
        .aa_enable        (aa_enable),
        .aa_table         (aa_table),
        .chan_index_table (chan_index_table),
        .aa_threshold     (aa_threshold)
    );

endmodule
