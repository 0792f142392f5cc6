module drx_capture #(
    parameter CHANNELS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rx_clear,
    input  wire         scan_en,
    input  wire [47:0]  chan_index_table,
    input  wire         sym_valid,
    input  wire [2:0]   sym_channel,
    input  wire [1:0]   sym_phase,
    input  wire [3:0]   sym_soft,
    input  wire         sym_hard,
    input  wire         match_valid,
    input  wire [2:0]   match_channel,
    input  wire [1:0]   match_phase,
    input  wire [1:0]   match_aa_index,
    input  wire [19:0]  match_timestamp,
    input  wire         overflow_event,
    input  wire         release_valid,
    input  wire [2:0]   release_slot,
    output wire [7:0]   open_mask,
    output wire [7:0]   slots_in_use,
    output reg          drop_event,
    output reg          wr_en,
    output reg  [10:0]  wr_addr,
    output reg  [31:0]  wr_data,
    output reg          desc_valid,
    output reg  [49:0]  desc_data,
    output reg          packet_event
);

    function [2:0] lowest_set;
        input [7:0] mask;
        integer k;
        begin
            lowest_set = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (mask[k])
                    lowest_set = k[2:0];
            end
        end
    endfunction

    // slot state
    reg  [7:0] slot_busy;
    reg  [7:0] slot_held;
    reg  [7:0] slot_fresh;
    reg  [7:0] slot_done;
    reg  [7:0] slot_overflow;

    // channel map
    wire [7:0]  map_open;
    wire [23:0] map_slot;
    wire [15:0] map_phase;

    // symbol lookup stage
    reg        lookup_valid;
    reg  [2:0] lookup_channel;
    reg  [1:0] lookup_phase;
    reg  [3:0] lookup_soft;
    reg        lookup_hard;
    wire       lookup_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid   <= 1'b0;
            lookup_channel <= 3'd0;
            lookup_phase   <= 2'd0;
            lookup_soft    <= 4'd0;
            lookup_hard    <= 1'b0;
        end else begin
            lookup_valid   <= sym_valid & ~rx_clear;
            lookup_channel <= sym_channel;
            lookup_phase   <= sym_phase;
            lookup_soft    <= sym_soft;
            lookup_hard    <= sym_hard;
        end
    end

    assign lookup_hit = lookup_valid & map_open[lookup_channel] & (map_phase[2*lookup_channel +: 2] == lookup_phase);

    // symbol update stage
    reg        update_hit;
    reg  [2:0] update_slot;
    reg  [2:0] update_channel;
    reg  [3:0] update_soft;
    reg        update_hard;
    reg  [5:0] update_seed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_hit     <= 1'b0;
            update_slot    <= 3'd0;
            update_channel <= 3'd0;
            update_soft    <= 4'd0;
            update_hard    <= 1'b0;
            update_seed    <= 6'd0;
        end else begin
            update_hit     <= lookup_hit & ~rx_clear;
            update_slot    <= map_slot[3*lookup_channel +: 3];
            update_channel <= lookup_channel;
            update_soft    <= lookup_soft;
            update_hard    <= lookup_hard;
            update_seed    <= chan_index_table[6*lookup_channel +: 6];
        end
    end

    // slot bank read, shared by the update stage and the SNR unit
    wire [95:0]  bank_count;
    wire [63:0]  bank_length;
    wire [223:0] bank_pack;
    wire [111:0] bank_sum;
    wire [135:0] bank_square;
    wire [2:0]   pick_slot;
    wire [2:0]   read_slot;
    wire [11:0]  read_count;
    wire [7:0]   read_length;
    wire [27:0]  read_pack;
    wire [13:0]  read_sum;
    wire [16:0]  read_square;

    assign pick_slot = lowest_set(slot_done);
    assign read_slot = update_hit ? update_slot : pick_slot;
    assign read_count = bank_count[12*read_slot +: 12];
    assign read_length = bank_length[8*read_slot +: 8];
    assign read_pack = bank_pack[28*read_slot +: 28];
    assign read_sum = bank_sum[14*read_slot +: 14];
    assign read_square = bank_square[17*read_slot +: 17];

    // the first soft bit of a packet starts from zero instead of the bank
    wire        fresh;
    wire [11:0] count_base;
    wire [13:0] sum_base;
    wire [16:0] square_base;

    assign fresh = slot_fresh[update_slot];
    assign count_base = fresh ? 12'd0 : read_count;
    assign sum_base = fresh ? 14'd0 : read_sum;
    assign square_base = fresh ? 17'd0 : read_square;

    // SNR sums
    wire [2:0]  magnitude;
    wire [5:0]  square;
    wire [13:0] sum_next;
    wire [16:0] square_next;

    assign magnitude = update_soft[3] ? (3'd0 - update_soft[2:0]) : update_soft[2:0];
    assign square = magnitude * magnitude;
    assign sum_next = sum_base + {11'd0, magnitude};
    assign square_next = square_base + {11'd0, square};

    // header dewhitening, position 0 of the sequence is 1 and positions 1 to 6 hold the channel index
    wire [111:0] white_state;
    wire [15:0]  white_sequence;

    assign white_state[6:0] = {1'b1, update_seed};

    genvar k;
    generate
        for (k = 1; k < 16; k = k + 1) begin : whitening
            wire [6:0] previous;

            assign previous = white_state[7*(k-1) +: 7];
            assign white_state[7*k +: 7] = {previous[0], previous[6:4], previous[3] ^ previous[0], previous[2:1]};
        end

        for (k = 0; k < 16; k = k + 1) begin : whitening_output
            assign white_sequence[k] = white_state[7*k];
        end
    endgenerate

    // length from header bits 15:8, end after 16 + 8 L + 24 soft bits or at 2,048
    wire [11:0] count_next;
    wire        header_bit;
    wire [7:0]  length_next;
    wire [11:0] limit;
    wire        last;

    assign count_next = count_base + 12'd1;
    assign header_bit = update_hard ^ white_sequence[count_base[3:0]];
    assign length_next = (count_base[11:3] == 9'd1) ? {header_bit, read_length[7:1]} : read_length;
    assign limit = (read_length > 8'd251) ? 12'd2048 : ({1'b0, read_length, 3'd0} + 12'd40);
    assign last = (count_next == limit);

    // packing, nibbles above the current one are zero
    wire [2:0]  position;
    wire [31:0] word;

    assign position = count_base[2:0];

    generate
        for (k = 0; k < 8; k = k + 1) begin : nibble
            if (k < 7) begin : stored
                assign word[4*k +: 4] = (position == k) ? update_soft : ((position > k) ? read_pack[4*k +: 4] : 4'd0);
            end else begin : newest
                assign word[4*k +: 4] = (position == k) ? update_soft : 4'd0;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en   <= 1'b0;
            wr_addr <= 11'd0;
            wr_data <= 32'd0;
        end else begin
            wr_en   <= update_hit & ((position == 3'd7) | last);
            wr_addr <= {update_slot, count_base[10:3]};
            wr_data <= word;
        end
    end

    // allocation
    wire [7:0] release_mask;
    wire [7:0] free_mask;
    wire [2:0] open_slot;
    wire       open_packet;
    wire       close_packet;
    wire [7:0] open_select;
    wire [7:0] update_select;
    wire [7:0] close_select;
    wire [7:0] post_select;
    wire [7:0] abort_select;
    wire [7:0] overflow_select;
    reg  [2:0] post_slot;
    wire       snr_done;

    // a slot whose descriptor is not yet posted ignores a release
    assign release_mask = release_valid ? ((8'd1 << release_slot) & ~slot_held) : 8'd0;
    assign free_mask = ~slot_busy | release_mask;
    assign open_slot = lowest_set(free_mask);
    assign open_packet = match_valid & ~rx_clear & (|free_mask);
    assign close_packet = update_hit & last & ~rx_clear;

    assign open_select = open_packet ? (8'd1 << open_slot) : 8'd0;
    assign update_select = update_hit ? (8'd1 << update_slot) : 8'd0;
    assign close_select = close_packet ? (8'd1 << update_slot) : 8'd0;
    assign post_select = snr_done ? (8'd1 << post_slot) : 8'd0;
    assign abort_select = rx_clear ? (slot_held & ~slot_done) : 8'd0;
    assign overflow_select = overflow_event ? (slot_held & ~slot_done) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy     <= 8'd0;
            slot_held     <= 8'd0;
            slot_fresh    <= 8'd0;
            slot_done     <= 8'd0;
            slot_overflow <= 8'd0;
            drop_event    <= 1'b0;
        end else begin
            slot_busy     <= open_select | (slot_busy & ~release_mask & ~abort_select);
            slot_held     <= open_select | (slot_held & ~post_select & ~abort_select);
            slot_fresh    <= open_select | (slot_fresh & ~update_select);
            slot_done     <= close_select | (slot_done & ~post_select);
            slot_overflow <= ~open_select & (slot_overflow | overflow_select);
            drop_event    <= match_valid & ~rx_clear & ~(|free_mask);
        end
    end

    assign slots_in_use = slot_busy;

    // channel map entries
    generate
        for (k = 0; k < 8; k = k + 1) begin : channel
            if (k < CHANNELS) begin : used
                wire      open_here;
                wire      close_here;
                reg       is_open;
                reg [2:0] slot_number;
                reg [1:0] phase;

                assign open_here = open_packet & (match_channel == k);
                assign close_here = close_packet & (update_channel == k);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        is_open <= 1'b0;
                        slot_number <= 3'd0;
                        phase   <= 2'd0;
                    end else begin
                        is_open <= open_here | (is_open & ~close_here & ~rx_clear);
                        if (open_here) begin
                            slot_number <= open_slot;
                            phase <= match_phase;
                        end
                    end
                end

                assign map_open[k] = is_open;
                assign map_slot[3*k +: 3] = slot_number;
                assign map_phase[2*k +: 2] = phase;
            end else begin : unused
                assign map_open[k] = 1'b0;
                assign map_slot[3*k +: 3] = 3'd0;
                assign map_phase[2*k +: 2] = 2'd0;
            end
        end
    endgenerate

    assign open_mask = map_open;

    // per-slot banks, each written through its own clock gate
    wire [159:0] bank_timestamp;
    wire [15:0]  bank_aa_index;
    wire [23:0]  bank_channel;

    generate
        for (k = 0; k < 8; k = k + 1) begin : slot
            wire        stats_clock;
            wire        match_clock;
            reg  [11:0] count;
            reg  [7:0]  length;
            reg  [27:0] pack;
            reg  [13:0] sum;
            reg  [16:0] square_total;
            reg  [19:0] timestamp;
            reg  [1:0]  aa_index;
            reg  [2:0]  channel_number;

            drx_clock_gate u_stats_gate (
                .clk         (clk),
                .enable      (update_select[k]),
                .test_enable (scan_en),
                .gclk        (stats_clock)
            );

            always @(posedge stats_clock or negedge rst_n) begin
                if (!rst_n) begin
                    count        <= 12'd0;
                    length       <= 8'd0;
                    pack         <= 28'd0;
                    sum          <= 14'd0;
                    square_total <= 17'd0;
                end else begin
                    count        <= count_next;
                    length       <= length_next;
                    pack         <= word[27:0];
                    sum          <= sum_next;
                    square_total <= square_next;
                end
            end

            drx_clock_gate u_match_gate (
                .clk         (clk),
                .enable      (open_select[k]),
                .test_enable (scan_en),
                .gclk        (match_clock)
            );

            always @(posedge match_clock or negedge rst_n) begin
                if (!rst_n) begin
                    timestamp      <= 20'd0;
                    aa_index       <= 2'd0;
                    channel_number <= 3'd0;
                end else begin
                    timestamp      <= match_timestamp;
                    aa_index       <= match_aa_index;
                    channel_number <= match_channel;
                end
            end

            assign bank_count[12*k +: 12] = count;
            assign bank_length[8*k +: 8] = length;
            assign bank_pack[28*k +: 28] = pack;
            assign bank_sum[14*k +: 14] = sum;
            assign bank_square[17*k +: 17] = square_total;
            assign bank_timestamp[20*k +: 20] = timestamp;
            assign bank_aa_index[2*k +: 2] = aa_index;
            assign bank_channel[3*k +: 3] = channel_number;
        end
    endgenerate

    // SNR and descriptor; the unit loads a finished slot in a cycle that the update stage leaves free
    wire       snr_idle;
    wire       snr_start;
    wire [7:0] snr;
    reg [11:0] post_length;
    reg        post_truncated;

    assign snr_start = snr_idle & ~snr_done & (|slot_done) & ~update_hit;

    drx_snr u_snr (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (snr_start),
        .magnitude_sum (read_sum),
        .square_sum    (read_square),
        .count         (read_count),
        .idle          (snr_idle),
        .done          (snr_done),
        .snr           (snr)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_slot      <= 3'd0;
            post_length    <= 12'd0;
            post_truncated <= 1'b0;
        end else if (snr_start) begin
            post_slot      <= pick_slot;
            post_length    <= read_count;
            post_truncated <= (read_length > 8'd251);
        end
    end

    // notices and cancels. A cancel lists the aborted slots whose notice has gone out and carries the lowest of
    // them as its slot, so that its store write in the top lands on a slot that holds nothing.
    reg  [7:0] notice_pending;
    reg  [7:0] cancel_mask;
    wire       cancel_post;
    wire       notice_post;
    wire [2:0] notice_slot;
    wire [7:0] notice_select;
    wire [2:0] bank_slot;

    assign cancel_post = ~snr_done & (|cancel_mask);
    assign notice_post = ~snr_done & ~(|cancel_mask) & (|notice_pending);
    assign notice_slot = lowest_set(notice_pending);
    assign notice_select = notice_post ? (8'd1 << notice_slot) : 8'd0;
    assign bank_slot = snr_done ? post_slot : notice_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_pending <= 8'd0;
            cancel_mask    <= 8'd0;
        end else begin
            notice_pending <= open_select | (notice_pending & ~notice_select & ~abort_select);
            cancel_mask    <= (cancel_post ? 8'd0 : cancel_mask) | (abort_select & ~(notice_pending & ~notice_select));
        end
    end

    // descriptor port, finished descriptors first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid   <= 1'b0;
            desc_data    <= 50'd0;
            packet_event <= 1'b0;
        end else begin
            desc_valid   <= snr_done | cancel_post | notice_post;
            packet_event <= snr_done;
            if (snr_done)
                desc_data <= {slot_overflow[post_slot], post_truncated, post_length, snr,
                              bank_timestamp[20*bank_slot +: 20], bank_channel[3*bank_slot +: 3],
                              bank_aa_index[2*bank_slot +: 2], post_slot};
            else if (cancel_post)
                desc_data <= {2'b01, 12'd0, cancel_mask, 25'd0, lowest_set(cancel_mask)};
            else if (notice_post)
                desc_data <= {2'b00, 12'd0, 8'd0, bank_timestamp[20*bank_slot +: 20], bank_channel[3*bank_slot +: 3],
                              bank_aa_index[2*bank_slot +: 2], notice_slot};
            else
                desc_data <= 50'd0;
        end
    end

endmodule
