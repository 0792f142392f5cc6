module drx_rx_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         request_valid,
    input  wire         request_write,
    input  wire [5:0]   request_word,
    input  wire [31:0]  request_data,
    input  wire         overflow_event,
    input  wire         drop_event,
    input  wire         packet_event,
    input  wire         sample_take,
    input  wire [7:0]   slots_in_use,
    input  wire [7:0]   open_mask,
    output reg          cfg_ready,
    output reg          cfg_rvalid,
    output reg  [31:0]  cfg_rdata,
    output wire         rx_enable,
    output wire [7:0]   channel_mask,
    output wire [3:0]   aa_enable,
    output wire [127:0] aa_table,
    output wire [47:0]  chan_index_table,
    output wire [1:0]   aa_threshold
);

    // word addresses
    localparam WORD_ID         = 6'h00;
    localparam WORD_CTRL       = 6'h01;
    localparam WORD_AA_ENABLE  = 6'h02;
    localparam WORD_AA         = 6'h04;
    localparam WORD_CHAN_INDEX = 6'h08;
    localparam WORD_THRESHOLD  = 6'h10;
    localparam WORD_STATUS     = 6'h11;
    localparam WORD_OVERFLOW   = 6'h12;
    localparam WORD_DROP       = 6'h13;
    localparam WORD_PACKET     = 6'h14;
    localparam WORD_SAMPLE     = 6'h15;
    localparam WORD_CLEAR      = 6'h16;

    localparam RX_ID = 32'h4452_5801;

    wire write;

    assign write = request_valid & request_write;

    // configuration registers, one clock gate each
    wire       ctrl_clock;
    wire       aa_enable_clock;
    reg        enable_field;
    reg  [7:0] mask_field;
    reg  [3:0] aa_enable_field;

    drx_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (write & (request_word == WORD_CTRL)),
        .test_enable (scan_en),
        .gclk        (ctrl_clock)
    );

    always @(posedge ctrl_clock or negedge rst_n) begin
        if (!rst_n) begin
            enable_field <= 1'b0;
            mask_field   <= 8'd0;
        end else begin
            enable_field <= request_data[0];
            mask_field   <= request_data[15:8];
        end
    end

    drx_clock_gate u_aa_enable_gate (
        .clk         (clk),
        .enable      (write & (request_word == WORD_AA_ENABLE)),
        .test_enable (scan_en),
        .gclk        (aa_enable_clock)
    );

    always @(posedge aa_enable_clock or negedge rst_n) begin
        if (!rst_n)
            aa_enable_field <= 4'd0;
        else
            aa_enable_field <= request_data[3:0];
    end

    assign rx_enable = enable_field;
    assign channel_mask = mask_field;
    assign aa_enable = aa_enable_field;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : address
            wire        address_clock;
            reg  [31:0] value;

            drx_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (request_word == WORD_AA + k)),
                .test_enable (scan_en),
                .gclk        (address_clock)
            );

            always @(posedge address_clock or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= request_data;
            end

            assign aa_table[32*k +: 32] = value;
        end

        for (k = 0; k < 8; k = k + 1) begin : chan_index
            wire       index_clock;
            reg  [5:0] value;

            drx_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (request_word == WORD_CHAN_INDEX + k)),
                .test_enable (scan_en),
                .gclk        (index_clock)
            );

            always @(posedge index_clock or negedge rst_n) begin
                if (!rst_n)
                    value <= 6'd0;
                else
                    value <= request_data[5:0];
            end

            assign chan_index_table[6*k +: 6] = value;
        end
    endgenerate

    // bit-error threshold; a plain enable rather than a clock gate, so the layout change adds no cell to the clock tree
    reg [1:0] threshold_field;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            threshold_field <= 2'd0;
        else if (write & (request_word == WORD_THRESHOLD))
            threshold_field <= request_data[1:0];
    end

    assign aa_threshold = threshold_field;

    // counters
    wire [3:0] count_clear;
    reg [31:0] overflow_count;
    reg [31:0] drop_count;
    reg [31:0] packet_count;
    reg [31:0] sample_count;

    assign count_clear = (write & (request_word == WORD_CLEAR)) ? request_data[3:0] : 4'd0;

    // an event in the cycle of its clear is counted from zero, so none is lost
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count <= 32'd0;
            drop_count     <= 32'd0;
            packet_count   <= 32'd0;
            sample_count   <= 32'd0;
        end else begin
            if (count_clear[0])
                overflow_count <= {31'd0, overflow_event};
            else if (overflow_event & ~&overflow_count)
                overflow_count <= overflow_count + 32'd1;

            if (count_clear[1])
                drop_count <= {31'd0, drop_event};
            else if (drop_event & ~&drop_count)
                drop_count <= drop_count + 32'd1;

            if (count_clear[2])
                packet_count <= {31'd0, packet_event};
            else if (packet_event)
                packet_count <= packet_count + 32'd1;

            if (count_clear[3])
                sample_count <= {31'd0, sample_take};
            else if (sample_take)
                sample_count <= sample_count + 32'd1;
        end
    end

    // read mux
    reg [31:0] read_value;

    always @(*) begin
        case (request_word)
            WORD_ID:             read_value = RX_ID;
            WORD_CTRL:           read_value = {16'd0, mask_field, 7'd0, enable_field};
            WORD_AA_ENABLE:      read_value = {28'd0, aa_enable_field};
            WORD_AA:             read_value = aa_table[31:0];
            WORD_AA + 1:         read_value = aa_table[63:32];
            WORD_AA + 2:         read_value = aa_table[95:64];
            WORD_AA + 3:         read_value = aa_table[127:96];
            WORD_CHAN_INDEX:     read_value = {26'd0, chan_index_table[5:0]};
            WORD_CHAN_INDEX + 1: read_value = {26'd0, chan_index_table[11:6]};
            WORD_CHAN_INDEX + 2: read_value = {26'd0, chan_index_table[17:12]};
            WORD_CHAN_INDEX + 3: read_value = {26'd0, chan_index_table[23:18]};
            WORD_CHAN_INDEX + 4: read_value = {26'd0, chan_index_table[29:24]};
            WORD_CHAN_INDEX + 5: read_value = {26'd0, chan_index_table[35:30]};
            WORD_CHAN_INDEX + 6: read_value = {26'd0, chan_index_table[41:36]};
            WORD_CHAN_INDEX + 7: read_value = {26'd0, chan_index_table[47:42]};
            WORD_THRESHOLD:      read_value = {30'd0, threshold_field};
            WORD_STATUS:         read_value = {16'd0, open_mask, slots_in_use};
            WORD_OVERFLOW:       read_value = overflow_count;
            WORD_DROP:           read_value = drop_count;
            WORD_PACKET:         read_value = packet_count;
            WORD_SAMPLE:         read_value = sample_count;
            default:             read_value = 32'd0;
        endcase
    end

    // response, one cycle after the registered request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready  <= 1'b0;
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
        end else begin
            cfg_ready  <= 1'b1;
            cfg_rvalid <= request_valid;
            if (request_valid & ~request_write)
                cfg_rdata <= read_value;
            else
                cfg_rdata <= 32'd0;
        end
    end

endmodule
