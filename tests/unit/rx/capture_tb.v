`timescale 1ns/1ps

`ifndef CASE_DIR
`define CASE_DIR "build/unit_rx/run"
`endif

module capture_tb;

    localparam STIMULUS_DEPTH = 400000;
    localparam EXPECT_DEPTH = 200000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    reg [63:0] stimulus [0:STIMULUS_DEPTH-1];
    reg [63:0] expect_words [0:EXPECT_DEPTH-1];
    reg [7:0]  config_index [0:7];
    integer    errors = 0;

    // stimulus fields
    reg [63:0] current = 64'd0;

    wire        sym_valid = current[0];
    wire [2:0]  sym_channel = current[3:1];
    wire [1:0]  sym_phase = current[5:4];
    wire [3:0]  sym_soft = current[9:6];
    wire        sym_hard = current[10];
    wire        match_valid = current[11];
    wire [2:0]  match_channel = current[14:12];
    wire [1:0]  match_phase = current[16:15];
    wire [1:0]  match_aa_index = current[18:17];
    wire        release_valid = current[19];
    wire [2:0]  release_slot = current[22:20];
    wire        rx_clear = current[23];
    wire        overflow_event = current[24];
    wire        sample_take = current[25];
    wire [19:0] match_timestamp = current[45:26];
    wire [7:0]  clear_aborted = current[53:46];
    wire        clear_start = current[54];
    wire        match_opens = current[55];

    // configuration requests as drx_rx registers them
    reg        request_valid = 1'b0;
    reg        request_write = 1'b0;
    reg [5:0]  request_word = 6'd0;
    reg [31:0] request_data = 32'd0;

    reg        rd_en = 1'b0;
    reg [10:0] rd_addr = 11'd0;

    wire         cfg_ready;
    wire         cfg_rvalid;
    wire [31:0]  cfg_rdata;
    wire         rx_enable;
    wire [7:0]   channel_mask;
    wire [3:0]   aa_enable;
    wire [127:0] aa_table;
    wire [47:0]  chan_index_table;
    wire [1:0]   aa_threshold;
    wire [7:0]   open_mask;
    wire [7:0]   slots_in_use;
    wire         drop_event;
    wire         wr_en;
    wire [10:0]  wr_addr;
    wire [31:0]  wr_data;
    wire         desc_valid;
    wire [49:0]  desc_data;
    wire         packet_event;
    wire [31:0]  rd_data;

    drx_capture u_capture (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_clear         (rx_clear),
        .scan_en          (1'b0),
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
        .release_valid    (release_valid),
        .release_slot     (release_slot),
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

    drx_buffer u_buffer (
        .clk     (clk),
        .rst_n   (rst_n),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    drx_rx_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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

    // configuration access: the register file answers one cycle after its registered request
    reg [31:0] response;

    task access(input write, input [7:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge clk);
            if (!cfg_ready) begin
                $display("FAIL cfg_ready low before access to 0x%02x", address);
                errors = errors + 1;
            end
            request_valid = 1'b1;
            request_write = write;
            request_word = address[7:2];
            request_data = data;
            @(negedge clk);
            request_valid = 1'b0;
            request_data = $random;
            if (!cfg_rvalid) begin
                $display("FAIL no response one cycle after the request to 0x%02x", address);
                errors = errors + 1;
            end
            response = cfg_rdata;
            if (write && cfg_rdata != 32'd0) begin
                $display("FAIL write response data 0x%08x", cfg_rdata);
                errors = errors + 1;
            end
            @(negedge clk);
            if (cfg_rvalid || cfg_rdata != 32'd0) begin
                $display("FAIL response longer than one cycle or data without valid");
                errors = errors + 1;
            end
        end
    endtask

    task check_read(input [7:0] address, input [31:0] value);
        begin
            access(1'b0, address, 32'd0);
            if (response !== value) begin
                $display("FAIL read 0x%02x gave 0x%08x, expected 0x%08x", address, response, value);
                errors = errors + 1;
            end
        end
    endtask

    // register map
    task register_checks;
        integer k;
        begin
            check_read(8'h00, 32'h4452_5801);
            check_read(8'h03, 32'h4452_5801);
            access(1'b1, 8'h04, 32'hFFFF_FFFF);
            check_read(8'h04, 32'h0000_FF01);
            if (!rx_enable || channel_mask != 8'hFF) begin
                $display("FAIL RX_CTRL outputs");
                errors = errors + 1;
            end
            access(1'b1, 8'h08, 32'hFFFF_FFF5);
            check_read(8'h08, 32'h0000_0005);
            for (k = 0; k < 4; k = k + 1)
                access(1'b1, 8'h10 + 4 * k, 32'h1357_9BDF * (k + 1));
            for (k = 0; k < 4; k = k + 1) begin
                check_read(8'h10 + 4 * k, 32'h1357_9BDF * (k + 1));
                if (aa_table[32*k +: 32] !== 32'h1357_9BDF * (k + 1)) begin
                    $display("FAIL aa_table word %0d", k);
                    errors = errors + 1;
                end
            end
            access(1'b1, 8'h40, 32'hFFFF_FFFF);
            check_read(8'h40, 32'h0000_0003);
            if (aa_threshold !== 2'd3) begin
                $display("FAIL aa_threshold output");
                errors = errors + 1;
            end
            access(1'b1, 8'h40, 32'hFFFF_FFFE);
            check_read(8'h40, 32'h0000_0002);
            access(1'b1, 8'h40, 32'd0);
            check_read(8'h40, 32'd0);
            access(1'b1, 8'h00, 32'd0);
            check_read(8'h00, 32'h4452_5801);
            access(1'b1, 8'h44, 32'hFFFF_FFFF);
            check_read(8'h44, 32'd0);
            check_read(8'h58, 32'd0);
            check_read(8'h5C, 32'd0);
            check_read(8'hFC, 32'd0);
            for (k = 0; k < 8; k = k + 1)
                access(1'b1, 8'h20 + 4 * k, {26'h3FF_FFFF, config_index[k][5:0]});
            for (k = 0; k < 8; k = k + 1)
                check_read(8'h20 + 4 * k, {26'd0, config_index[k][5:0]});
        end
    endtask

    // expected finished descriptors, found by slot in the order of completion
    integer packet_total;
    integer packet_offset [0:1023];
    reg     packet_seen [0:1023];
    integer seen_total = 0;
    integer final_offset;

    // expected notices in the order of the opens, cancels, and the slots still capturing at the end
    integer notice_base;
    integer notice_total;
    integer cancel_total;
    reg [7:0] still_open;

    task load_expectations;
        integer k;
        integer offset;
        begin
            packet_total = expect_words[0];
            offset = 1;
            for (k = 0; k < packet_total; k = k + 1) begin
                packet_offset[k] = offset;
                packet_seen[k] = 1'b0;
                offset = offset + 2 + expect_words[offset + 1];
            end
            final_offset = offset;
            notice_base = final_offset + 6;
            notice_total = expect_words[final_offset + 5];
            cancel_total = expect_words[notice_base + notice_total];
            still_open = expect_words[notice_base + notice_total + 1];
        end
    endtask

    function [2:0] lowest_slot(input [7:0] mask);
        integer k;
        begin
            lowest_slot = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (mask[k])
                    lowest_slot = k;
        end
    endfunction

    // readout queue
    integer job [0:63];
    integer job_head = 0;
    integer job_tail = 0;
    integer job_word = 0;
    reg     slot_unread [0:7];
    integer k_init;

    initial begin
        for (k_init = 0; k_init < 8; k_init = k_init + 1)
            slot_unread[k_init] = 1'b0;
    end

    // slots whose notice has been seen and whose finished descriptor or cancel has not
    reg [7:0] noticed = 8'd0;
    integer   notice_count = 0;
    integer   cancel_count = 0;
    integer   withdrawn_total = 0;

    // a clear is settled 16 cycles after it starts: by then its cancel must have listed every aborted slot
    // whose notice was seen, and the notices of the others are withdrawn
    reg       clear_open = 1'b0;
    reg [7:0] clear_mask = 8'd0;
    reg [7:0] cancelled = 8'd0;
    reg [7:0] withdrawn;
    integer   clear_age = 0;

    // stimulus cycles of the opens whose notice is still to come; the slot is written at the end of the match
    // cycle, and a notice waits at most one cycle for a finished descriptor, so it is seen within 3 cycles
    integer   cycle = 0;
    integer   open_cycle [0:63];
    integer   open_head = 0;
    integer   open_tail = 0;

    always @(posedge clk) begin
        if (rst_n && desc_valid && desc_data[47:36] != 12'd0) begin : finished
            integer k;
            integer found;
            found = -1;
            for (k = 0; k < packet_total; k = k + 1) begin
                if (found < 0 && !packet_seen[k] && expect_words[packet_offset[k]][2:0] == desc_data[2:0])
                    found = k;
            end
            if (!noticed[desc_data[2:0]]) begin
                $display("FAIL finished descriptor of slot %0d without an open notice", desc_data[2:0]);
                errors = errors + 1;
            end
            noticed[desc_data[2:0]] = 1'b0;
            if (found < 0) begin
                $display("FAIL unexpected descriptor 0x%013x", desc_data);
                errors = errors + 1;
            end else begin
                packet_seen[found] = 1'b1;
                seen_total = seen_total + 1;
                if (desc_data !== expect_words[packet_offset[found]][49:0]) begin
                    $display("FAIL descriptor 0x%013x, expected 0x%013x", desc_data, expect_words[packet_offset[found]][49:0]);
                    errors = errors + 1;
                end
                job[job_tail % 64] = found;
                job_tail = job_tail + 1;
                slot_unread[desc_data[2:0]] = 1'b1;
            end
        end

        if (rst_n && desc_valid && desc_data[47:36] == 12'd0 && desc_data[48]) begin
            cancel_count = cancel_count + 1;
            if (!clear_open || cancelled != 8'd0) begin
                $display("FAIL cancel 0x%013x without a clear", desc_data);
                errors = errors + 1;
            end else if (desc_data[35:28] !== (clear_mask & noticed) || desc_data[35:28] == 8'd0) begin
                $display("FAIL cancel of slots %b, expected %b", desc_data[35:28], clear_mask & noticed);
                errors = errors + 1;
            end
            if (desc_data[2:0] != lowest_slot(desc_data[35:28]) || desc_data[27:3] != 25'd0 || desc_data[49]) begin
                $display("FAIL cancel fields 0x%013x", desc_data);
                errors = errors + 1;
            end
            cancelled = desc_data[35:28];
            noticed = noticed & ~desc_data[35:28];
        end

        if (rst_n && desc_valid && desc_data[47:36] == 12'd0 && !desc_data[48]) begin
            if (notice_count >= notice_total) begin
                $display("FAIL unexpected notice 0x%013x", desc_data);
                errors = errors + 1;
            end else if (desc_data !== expect_words[notice_base + notice_count][49:0]) begin
                $display("FAIL notice 0x%013x, expected 0x%013x", desc_data, expect_words[notice_base + notice_count][49:0]);
                errors = errors + 1;
            end
            if (noticed[desc_data[2:0]]) begin
                $display("FAIL second notice of slot %0d", desc_data[2:0]);
                errors = errors + 1;
            end
            if (open_head == open_tail || cycle - open_cycle[open_head % 64] > 3) begin
                $display("FAIL notice of slot %0d more than 3 cycles after its open", desc_data[2:0]);
                errors = errors + 1;
            end
            noticed[desc_data[2:0]] = 1'b1;
            notice_count = notice_count + 1;
            open_head = open_head + 1;
        end

        if (rst_n && !desc_valid && desc_data != 50'd0) begin
            $display("FAIL desc_data not zero without desc_valid");
            errors = errors + 1;
        end
        if (rst_n && packet_event !== (desc_valid && desc_data[47:36] != 12'd0)) begin
            $display("FAIL packet_event %b with descriptor 0x%013x", packet_event, desc_data);
            errors = errors + 1;
        end

        if (rst_n && match_opens) begin
            open_cycle[open_tail % 64] = cycle;
            open_tail = open_tail + 1;
        end

        if (rst_n && clear_start) begin
            clear_open = 1'b1;
            clear_mask = clear_aborted;
            cancelled = 8'd0;
            clear_age = 0;
        end else if (clear_open) begin
            clear_age = clear_age + 1;
            if (clear_age == 16) begin
                clear_open = 1'b0;
                if ((clear_mask & noticed) != 8'd0) begin
                    $display("FAIL no cancel of slots %b", clear_mask & noticed);
                    errors = errors + 1;
                end
                withdrawn = clear_mask & ~noticed & ~cancelled;
                while (notice_count < notice_total && withdrawn[expect_words[notice_base + notice_count][2:0]]) begin
                    withdrawn[expect_words[notice_base + notice_count][2:0]] = 1'b0;
                    notice_count = notice_count + 1;
                    open_head = open_head + 1;
                    withdrawn_total = withdrawn_total + 1;
                end
                if (withdrawn != 8'd0) begin
                    $display("FAIL slots %b aborted without a notice to withdraw", withdrawn);
                    errors = errors + 1;
                end
            end
        end
    end

    // read port: every word checked exactly three cycles after its request, zero after a cycle without one
    reg        pipe_valid [0:3];
    reg [31:0] pipe_data [0:3];
    integer    read_total = 0;

    initial begin
        for (k_init = 0; k_init < 4; k_init = k_init + 1) begin
            pipe_valid[k_init] = 1'b0;
            pipe_data[k_init] = 32'd0;
        end
    end

    always @(negedge clk) begin : reader
        integer entry;
        integer count;
        if (rst_n) begin
            if (rd_data !== (pipe_valid[3] ? pipe_data[3] : 32'd0)) begin
                $display("FAIL rd_data 0x%08x, expected 0x%08x", rd_data, pipe_valid[3] ? pipe_data[3] : 32'd0);
                errors = errors + 1;
            end
            pipe_valid[3] = pipe_valid[2];
            pipe_data[3] = pipe_data[2];
            pipe_valid[2] = pipe_valid[1];
            pipe_data[2] = pipe_data[1];
            pipe_valid[1] = pipe_valid[0];
            pipe_data[1] = pipe_data[0];
            pipe_valid[0] = 1'b0;
            rd_en = 1'b0;
            rd_addr = $random;
            if (job_head != job_tail && ($random & 7) != 0) begin
                entry = job[job_head % 64];
                count = expect_words[packet_offset[entry] + 1];
                rd_en = 1'b1;
                rd_addr = {expect_words[packet_offset[entry]][2:0], job_word[7:0]};
                pipe_valid[0] = 1'b1;
                pipe_data[0] = expect_words[packet_offset[entry] + 2 + job_word];
                read_total = read_total + 1;
                job_word = job_word + 1;
                if (job_word == count) begin
                    slot_unread[expect_words[packet_offset[entry]][2:0]] = 1'b0;
                    job_word = 0;
                    job_head = job_head + 1;
                end
            end
        end
    end

    // the case releases a slot a fixed time after completion, which must leave room for the readout
    always @(posedge clk) begin
        if (rst_n && release_valid && slot_unread[release_slot]) begin
            $display("FAIL slot %0d released before its readout", release_slot);
            errors = errors + 1;
        end
    end

    integer cycles;
    integer watchdog;

    initial begin
        $readmemh({`CASE_DIR, "/capture_stimulus.hex"}, stimulus);
        $readmemh({`CASE_DIR, "/capture_expect.hex"}, expect_words);
        $readmemh({`CASE_DIR, "/capture_config.hex"}, config_index);
        load_expectations;
        cycles = 0;
        cycles = stimulus[0];

        repeat (4) @(negedge clk);
        if (cfg_ready) begin
            $display("FAIL cfg_ready high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        @(negedge clk);
        @(negedge clk);
        register_checks;

        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge clk);
            current = stimulus[cycle];
        end
        @(negedge clk);
        current = 64'd0;

        watchdog = 0;
        while (job_head != job_tail && watchdog < 100000) begin
            @(negedge clk);
            watchdog = watchdog + 1;
        end
        repeat (8) @(negedge clk);

        if (seen_total != packet_total) begin
            $display("FAIL %0d descriptors of %0d", seen_total, packet_total);
            errors = errors + 1;
        end
        if (notice_count != notice_total || cancel_count != cancel_total) begin
            $display("FAIL %0d notices of %0d, %0d cancels of %0d", notice_count, notice_total, cancel_count, cancel_total);
            errors = errors + 1;
        end
        if (noticed !== still_open) begin
            $display("FAIL slots %b noticed and still open at the end, expected %b", noticed, still_open);
            errors = errors + 1;
        end
        check_read(8'h4C, expect_words[final_offset][31:0]);
        check_read(8'h50, expect_words[final_offset + 1][31:0]);
        check_read(8'h48, expect_words[final_offset + 2][31:0]);
        check_read(8'h54, expect_words[final_offset + 3][31:0]);
        check_read(8'h44, expect_words[final_offset + 4][31:0]);
        access(1'b1, 8'h58, 32'h0000_0005);
        check_read(8'h48, 32'd0);
        check_read(8'h4C, expect_words[final_offset][31:0]);
        check_read(8'h50, 32'd0);
        check_read(8'h54, expect_words[final_offset + 3][31:0]);
        access(1'b1, 8'h58, 32'h0000_000A);
        check_read(8'h4C, 32'd0);
        check_read(8'h54, 32'd0);

        $display("capture: %0d descriptors, %0d notices (%0d withdrawn), %0d cancels, %0d words read, %0d cycles",
                 seen_total, notice_count - withdrawn_total, withdrawn_total, cancel_count, read_total, cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
