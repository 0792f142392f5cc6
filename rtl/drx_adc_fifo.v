module drx_adc_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        rx_clear,
    input  wire [9:0]  adc_i,
    input  wire [9:0]  adc_q,
    input  wire        sample_take,
    output wire        sample_valid,
    output wire [9:0]  sample_i,
    output wire [9:0]  sample_q,
    output reg         overflow_event
);

    // clocks and resets
    wire write_clock;
    wire write_reset_in;
    wire write_rst_n;

    drx_clock_mux u_write_clock_mux (
        .clk0    (adc_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (write_clock)
    );

    // the core reset clears both sides at once. The ADC reset reaches the read side only as rx_clear, and the
    // write side only once rx_clear is 1, so that the read side never sees the write pointer jump to 0. The
    // write side is released by adc_rst_n itself, so the release alone sets the first sample kept.
    assign write_reset_in = rst_n & (adc_rst_n | ~rx_clear & ~test_mode);

    drx_reset_sync u_write_reset (
        .clk       (write_clock),
        .rst_n_in  (write_reset_in),
        .test_mode (test_mode),
        .rst_n_out (write_rst_n)
    );

    // the read side runs on the partition's core reset
    wire read_rst_n = core_rst_n;

    // input registers
    reg  [9:0] input_i;
    reg  [9:0] input_q;
    reg        input_valid;

    always @(posedge write_clock or negedge write_rst_n) begin
        if (!write_rst_n) begin
            input_i     <= 10'd0;
            input_q     <= 10'd0;
            input_valid <= 1'b0;
        end else begin
            input_i     <= adc_i;
            input_q     <= adc_q;
            input_valid <= 1'b1;
        end
    end

    // write pointer
    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    reg        overflow_toggle;
    wire [3:0] read_gray_synced;
    wire [3:0] write_binary_next;
    wire       full;
    wire       write;

    assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write = input_valid & ~full;
    assign write_binary_next = write_binary + 4'd1;

    always @(posedge write_clock or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary    <= 4'd0;
            write_gray      <= 4'd0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write) begin
                write_binary <= write_binary_next;
                write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
            end
            if (input_valid & full)
                overflow_toggle <= ~overflow_toggle;
        end
    end

    // storage, one gated bank per entry
    wire [159:0] entries;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : entry
            wire       entry_clock;
            reg  [9:0] stored_i;
            reg  [9:0] stored_q;

            drx_clock_gate u_gate (
                .clk         (write_clock),
                .enable      (write & (write_binary[2:0] == k)),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock or negedge write_rst_n) begin
                if (!write_rst_n) begin
                    stored_i <= 10'd0;
                    stored_q <= 10'd0;
                end else begin
                    stored_i <= input_i;
                    stored_q <= input_q;
                end
            end

            assign entries[20*k +: 20] = {stored_q, stored_i};
        end
    endgenerate

    // pointer synchronizers
    wire [3:0] write_gray_synced;
    reg  [3:0] read_binary;
    reg  [3:0] read_gray;

    generate
        for (k = 0; k < 4; k = k + 1) begin : pointer_sync
            drx_sync2 u_read_to_write (
                .clk   (write_clock),
                .rst_n (write_rst_n),
                .d     (read_gray[k]),
                .q     (read_gray_synced[k])
            );

            drx_sync2 u_write_to_read (
                .clk   (clk),
                .rst_n (read_rst_n),
                .d     (write_gray[k]),
                .q     (write_gray_synced[k])
            );
        end
    endgenerate

    // read side, first-word fall-through
    wire [3:0] read_binary_next;
    wire       pop;

    assign sample_valid = (read_gray != write_gray_synced);
    assign sample_i = entries[20*read_binary[2:0] +: 10];
    assign sample_q = entries[20*read_binary[2:0] + 10 +: 10];
    assign pop = sample_take & sample_valid;
    assign read_binary_next = read_binary + 4'd1;

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (rx_clear) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // overflow events into core_clk, none while rx_clear is 1, when the write side clears the toggle
    wire overflow_toggle_synced;
    reg  overflow_toggle_seen;

    drx_sync2 u_overflow_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_synced)
    );

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow_event       <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_synced;
            overflow_event       <= (overflow_toggle_synced ^ overflow_toggle_seen) & ~rx_clear;
        end
    end

endmodule
