module drx_combiner (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         group_ready,
    input  wire [3:0]   head_copies,
    input  wire [11:0]  head_slots,
    input  wire [1:0]   head_aa_index,
    input  wire [2:0]   head_channel,
    input  wire [19:0]  head_timestamp,
    input  wire [31:0]  head_snr,
    input  wire [47:0]  head_length,
    input  wire [3:0]   head_overflow,
    output wire         group_done,
    output wire         busy,

    input  wire [95:0]  crc_init_table,
    input  wire [47:0]  chan_index_table,

    output reg  [3:0]   rd_en,
    output reg  [43:0]  rd_addr,
    input  wire [127:0] rd_data,
    input  wire         late_valid,
    input  wire [1:0]   late_partition,
    input  wire [2:0]   late_slot,
    output wire         late_taken,
    output reg  [3:0]   release_valid,
    output reg  [11:0]  release_slot,

    input  wire         space_ready,
    output reg          write_valid,
    output reg  [6:0]   write_offset,
    output reg  [31:0]  write_data,
    output reg          record_done,
    output reg          crc_fail,
    output reg  [8:0]   combine_cycles
);

    localparam IDLE   = 3'd0;
    localparam TAKEN  = 3'd1;
    localparam RUN    = 3'd2;
    localparam HEAD0  = 3'd3;
    localparam HEAD1  = 3'd4;
    localparam HEAD2  = 3'd5;
    localparam FINISH = 3'd6;

    function [3:0] weight_of;
        input [7:0] snr;
        reg   [8:0] scaled;
        begin
            scaled = {1'b0, snr} + 9'd8;
            if (scaled[8]) begin
                weight_of = 4'd15;
            end else if (scaled[7:4] == 4'd0) begin
                weight_of = 4'd1;
            end else begin
                weight_of = scaled[7:4];
            end
        end
    endfunction

    function [11:0] max12;
        input [11:0] a;
        input [11:0] b;
        begin
            max12 = (a > b) ? a : b;
        end
    endfunction

    function [8:0] max9;
        input [8:0] a;
        input [8:0] b;
        begin
            max9 = (a > b) ? a : b;
        end
    endfunction

    integer n;
    integer k;
    integer a;
    integer p;
    integer lane;

    reg [2:0] state;

    wire setup = (state == TAKEN) & space_ready;

    // copy parameters
    reg [15:0] weight;
    reg [47:0] length_copy;
    reg [35:0] words_copy;
    reg [47:0] remaining;
    reg [11:0] length_limit;
    reg [8:0]  words_limit;

    wire [47:0] length_present;
    wire [47:0] length_round;
    wire [35:0] words_present;
    wire [15:0] weight_present;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : copy
            assign length_present[12*g +: 12] = head_copies[g] ? head_length[12*g +: 12] : 12'd0;
            assign length_round[12*g +: 12]   = length_present[12*g +: 12] + 12'd7;
            assign words_present[9*g +: 9]    = length_round[12*g + 3 +: 9];
            assign weight_present[4*g +: 4]   = weight_of(head_snr[8*g +: 8]);
        end
    endgenerate

    wire [11:0] length_max = max12(max12(length_copy[11:0], length_copy[23:12]),
                                   max12(length_copy[35:24], length_copy[47:36]));
    wire [8:0]  words_max  = max9(max9(words_copy[8:0], words_copy[17:9]),
                                  max9(words_copy[26:18], words_copy[35:27]));

    // read issue, one word a cycle from every copy at the same offset
    reg  [8:0] issue_word;
    reg  [8:0] words_total;
    wire [3:0] issue_next;

    generate
        for (g = 0; g < 4; g = g + 1) begin : issue
            assign issue_next[g] = (state == RUN)
                                 & (issue_word < words_copy[9*g +: 9])
                                 & (issue_word < words_total);
        end
    endgenerate

    // arrival of each read at the port registers, five cycles after rd_en
    reg [4:0]   arrive;
    reg [127:0] rd_data_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en      <= 4'd0;
            rd_addr    <= 44'd0;
            issue_word <= 9'd0;
            arrive     <= 5'd0;
            rd_data_in <= 128'd0;
        end else begin
            rd_en      <= issue_next;
            arrive     <= {arrive[3:0], |rd_en};
            rd_data_in <= rd_data;
            for (a = 0; a < 4; a = a + 1) begin
                rd_addr[11*a +: 11] <= {head_slots[3*a +: 3], issue_word[7:0]};
            end
            if (setup) begin
                issue_word <= 9'd0;
            end else if (|issue_next) begin
                issue_word <= issue_word + 9'd1;
            end
        end
    end

    // weighted sum and hard decision; a copy adds nothing past its own length
    // the nibble mask of each copy is held in a register beside its remaining count, so that the sum starts
    // from a register and not behind the count's compare
    // the sum takes two registered steps: copies 0 and 1 and copies 2 and 3 are summed in pairs beside their
    // partitions, and the pair sums are added and the sign taken a cycle later
    reg        [7:0]   hard_next;
    reg        [31:0]  soft_mask;
    reg        [47:0]  remaining_next;
    reg        [31:0]  soft_mask_next;
    reg signed [3:0]   soft_value;
    reg signed [8:0]   product;
    reg signed [9:0]   pair;
    reg        [159:0] pair_next;
    reg signed [10:0]  sum;
    reg        [159:0] pair_sum;
    reg                pair_valid;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (setup)
                remaining_next[12*n +: 12] = length_present[12*n +: 12];
            else if (|remaining[12*n + 3 +: 9])
                remaining_next[12*n +: 12] = remaining[12*n +: 12] - 12'd8;
            else
                remaining_next[12*n +: 12] = 12'd0;
            for (k = 0; k < 8; k = k + 1) begin
                soft_mask_next[8*n + k] = (|remaining_next[12*n + 3 +: 9]) | (remaining_next[12*n +: 3] > k);
            end
        end
        for (k = 0; k < 8; k = k + 1) begin
            for (p = 0; p < 2; p = p + 1) begin
                pair = 10'sd0;
                for (n = 2 * p; n < 2 * p + 2; n = n + 1) begin
                    soft_value = soft_mask[8*n + k] ? rd_data_in[32*n + 4*k +: 4] : 4'd0;
                    product    = $signed({1'b0, weight[4*n +: 4]}) * soft_value;
                    pair       = pair + product;
                end
                pair_next[10*(8*p + k) +: 10] = pair;
            end
            sum = $signed(pair_sum[10*k +: 10]) + $signed(pair_sum[10*(8 + k) +: 10]);
            hard_next[k] = sum > 11'sd0;
        end
    end

    reg       hard_valid;
    reg [7:0] hard;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_sum   <= 160'd0;
            hard_valid <= 1'b0;
            hard       <= 8'd0;
            remaining  <= 48'd0;
            soft_mask  <= 32'd0;
        end else begin
            pair_valid <= arrive[4];
            pair_sum   <= pair_next;
            hard_valid <= pair_valid;
            hard       <= hard_next;
            if (setup | arrive[4]) begin
                remaining <= remaining_next;
                soft_mask <= soft_mask_next;
            end
        end
    end

    // dewhitening and CRC
    reg  [8:0] byte_index;
    reg  [8:0] out_index;
    wire       byte_keep = hard_valid & (byte_index < words_total);
    wire       out_valid;
    wire [7:0] out_byte;
    wire       crc_zero;

    drx_dewhiten_crc u_dewhiten_crc (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (setup),
        .channel_index  (chan_index_table[6*head_channel +: 6]),
        .crc_init       (crc_init_table[24*head_aa_index +: 24]),
        .byte_valid     (byte_keep),
        .byte_in        (hard),
        .byte_out_valid (out_valid),
        .byte_out       (out_byte),
        .crc_zero       (crc_zero)
    );

    // length from the dewhitened header, clamped to 2,048 and to the longest copy
    wire [11:0] header_length = {1'b0, out_byte, 3'd0} + 12'd40;
    wire        header_fits   = header_length <= length_limit;
    wire        take_length   = out_valid & (out_index == 9'd1);

    reg  [11:0] length;
    reg         clamped;
    reg         length_over;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight       <= 16'd0;
            length_copy  <= 48'd0;
            words_copy   <= 36'd0;
            length_limit <= 12'd0;
            words_limit  <= 9'd0;
            byte_index   <= 9'd0;
            out_index    <= 9'd0;
            words_total  <= 9'd0;
            length       <= 12'd0;
            clamped      <= 1'b0;
            length_over  <= 1'b0;
        end else begin
            if (setup) begin
                weight      <= weight_present;
                length_copy <= length_present;
                words_copy  <= words_present;
            end

            length_limit <= (length_max > 12'd2048) ? 12'd2048 : length_max;
            words_limit  <= (words_max > 9'd256) ? 9'd256 : words_max;

            if (setup) begin
                byte_index <= 9'd0;
            end else if (hard_valid) begin
                byte_index <= byte_index + 9'd1;
            end

            if (byte_keep) begin
                out_index <= byte_index;
            end

            if (setup) begin
                words_total <= 9'd256;
            end else if (take_length) begin
                words_total <= header_fits ? {1'b0, out_byte} + 9'd5 : words_limit;
                length      <= header_fits ? header_length : length_limit;
                clamped     <= ~header_fits;
                length_over <= out_byte > 8'd251;
            end
        end
    end

    // record writer: payload words from offset 3, then the three header words
    wire       last_byte = out_index == words_total - 9'd1;
    wire [7:0] tail_mask = (last_byte && length[2:0] != 3'd0) ? ~(8'hFF << length[2:0]) : 8'hFF;
    wire [7:0] out_bits  = out_byte & tail_mask;

    reg  [23:0] pack;
    reg  [31:0] pack_word;

    always @(*) begin
        case (out_index[1:0])
            2'd0: pack_word = {24'd0, out_bits};
            2'd1: pack_word = {16'd0, out_bits, pack[7:0]};
            2'd2: pack_word = {8'd0, out_bits, pack[15:0]};
            default: pack_word = {out_bits, pack[23:0]};
        endcase
    end

    wire        crc_ok      = ~clamped & crc_zero;
    wire [11:0] length_up   = length + 12'd31;
    wire [7:0]  payload     = {1'b0, length_up[11:5]};
    wire        truncated   = length_over;
    wire        overflow    = |(head_overflow & head_copies);

    wire [31:0] snr_word;

    generate
        for (g = 0; g < 4; g = g + 1) begin : snr
            assign snr_word[8*g +: 8] = head_copies[g] ? head_snr[8*g +: 8] : 8'd0;
        end
    endgenerate

    reg [8:0] cycle_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            pack           <= 24'd0;
            write_valid    <= 1'b0;
            write_offset   <= 7'd0;
            write_data     <= 32'd0;
            record_done    <= 1'b0;
            crc_fail       <= 1'b0;
            release_valid  <= 4'd0;
            release_slot   <= 12'd0;
            cycle_count    <= 9'd0;
            combine_cycles <= 9'd0;
        end else begin
            write_valid   <= 1'b0;
            record_done   <= 1'b0;
            crc_fail      <= 1'b0;
            release_valid <= 4'd0;
            cycle_count   <= setup ? 9'd0 : cycle_count + 9'd1;

            if (out_valid) begin
                pack <= pack_word[23:0];
            end

            case (state)
                IDLE: begin
                    if (group_ready) begin
                        state <= TAKEN;
                    end
                end
                TAKEN: begin
                    if (space_ready) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (out_valid && (out_index[1:0] == 2'd3 || last_byte)) begin
                        write_valid  <= 1'b1;
                        write_offset <= 7'd3 + {1'b0, out_index[7:2]};
                        write_data   <= pack_word;
                    end
                    if (out_valid && last_byte) begin
                        state <= HEAD0;
                    end
                end
                HEAD0: begin
                    write_valid  <= 1'b1;
                    write_offset <= 7'd0;
                    write_data   <= {payload, overflow, truncated, crc_ok, head_copies,
                                     head_aa_index, head_channel, length};
                    state        <= HEAD1;
                end
                HEAD1: begin
                    write_valid  <= 1'b1;
                    write_offset <= 7'd1;
                    write_data   <= {12'd0, head_timestamp};
                    state        <= HEAD2;
                end
                HEAD2: begin
                    write_valid    <= 1'b1;
                    write_offset   <= 7'd2;
                    write_data     <= snr_word;
                    record_done    <= 1'b1;
                    crc_fail       <= ~crc_ok;
                    release_valid  <= head_copies;
                    release_slot   <= head_slots;
                    combine_cycles <= cycle_count + 9'd1;
                    state          <= FINISH;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // constant selects, as the matcher's copy lengths
            if (late_taken) begin
                release_valid <= 4'd1 << late_partition;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (late_partition == lane) begin
                        release_slot[3*lane +: 3] <= late_slot;
                    end
                end
            end
        end
    end

    // a late copy's release goes in any cycle but the one that releases a group
    assign late_taken = late_valid & (state != HEAD2);

    assign group_done = state == FINISH;
    assign busy       = state != IDLE;

endmodule
