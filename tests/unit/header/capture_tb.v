`timescale 1ns/1ps
module capture_tb;

    reg clk = 0;
    reg rst_n = 0;
    always #4.255 clk = ~clk;

    reg         rx_clear = 0;
    reg         sym_valid = 0;
    reg  [2:0]  sym_channel = 0;
    reg  [1:0]  sym_phase = 0;
    reg  [3:0]  sym_soft = 0;
    reg         sym_hard = 0;
    reg         match_valid = 0;
    reg  [2:0]  match_channel = 0;
    reg  [1:0]  match_phase = 0;
    reg  [1:0]  match_aa_index = 0;
    reg  [19:0] match_timestamp = 0;
    reg         release_valid = 0;
    reg  [2:0]  release_slot = 0;
    wire [7:0]  open_mask;
    wire [7:0]  slots_in_use;
    wire        drop_event;
    wire        wr_en;
    wire [10:0] wr_addr;
    wire [31:0] wr_data;
    wire        desc_valid;
    wire [49:0] desc_data;
    wire        packet_event;

    drx_capture dut (
        .clk (clk), .rst_n (rst_n), .rx_clear (rx_clear), .scan_en (1'b0), .chan_index_table (48'd0),
        .sym_valid (sym_valid), .sym_channel (sym_channel), .sym_phase (sym_phase), .sym_soft (sym_soft),
        .sym_hard (sym_hard), .match_valid (match_valid), .match_channel (match_channel),
        .match_phase (match_phase), .match_aa_index (match_aa_index), .match_timestamp (match_timestamp),
        .overflow_event (1'b0), .release_valid (release_valid), .release_slot (release_slot),
        .open_mask (open_mask), .slots_in_use (slots_in_use), .drop_event (drop_event), .wr_en (wr_en),
        .wr_addr (wr_addr), .wr_data (wr_data), .desc_valid (desc_valid), .desc_data (desc_data),
        .packet_event (packet_event)
    );

    integer errors = 0;
    integer notices = 0;
    integer finished = 0;
    integer cancels = 0;
    integer packets = 0;
    reg [7:0] noticed = 0;
    reg [7:0] cancel_seen = 0;

    // descriptor monitor
    always @(posedge clk) begin
        if (packet_event)
            packets <= packets + 1;
        if (desc_valid) begin
            if (desc_data[47:36] != 0) begin
                finished = finished + 1;
                $display("[%0t] finished slot %0d channel %0d length %0d", $time, desc_data[2:0], desc_data[7:5], desc_data[47:36]);
                if (!noticed[desc_data[2:0]]) begin
                    $display("FAIL finished descriptor of slot %0d before its notice", desc_data[2:0]);
                    errors = errors + 1;
                end
            end else if (desc_data[48]) begin
                cancels = cancels + 1;
                cancel_seen = desc_data[35:28];
                $display("[%0t] cancel mask %b", $time, desc_data[35:28]);
                if (desc_data[27:3] != 0 || desc_data[49] != 0 || !desc_data[28 + desc_data[2:0]]
                    || (desc_data[35:28] & ((8'd1 << desc_data[2:0]) - 8'd1)) != 0) begin
                    $display("FAIL cancel with other fields set");
                    errors = errors + 1;
                end
            end else begin
                notices = notices + 1;
                noticed[desc_data[2:0]] = 1'b1;
                $display("[%0t] notice slot %0d aa %0d channel %0d timestamp %0d", $time, desc_data[2:0], desc_data[4:3],
                         desc_data[7:5], desc_data[27:8]);
                if (desc_data[27:8] != 1000 + desc_data[7:5] || desc_data[4:3] != desc_data[7:6]
                    || desc_data[47:28] != 0 || desc_data[49:48] != 0) begin
                    $display("FAIL notice fields");
                    errors = errors + 1;
                end
            end
        end
    end

    task check;
        input        condition;
        input [8*80-1:0] what;
        begin
            if (!condition) begin
                $display("FAIL %0s", what);
                errors = errors + 1;
            end else begin
                $display("ok   %0s", what);
            end
        end
    endtask

    task open_packet;
        input [2:0] channel;
        begin
            @(negedge clk);
            match_valid = 1'b1;
            match_channel = channel;
            match_phase = 2'd0;
            match_aa_index = channel[2:1];
            match_timestamp = 1000 + channel;
            @(negedge clk);
            match_valid = 1'b0;
        end
    endtask

    // whitening sequence for BLE index 0, as the capture forms it
    reg [6:0]  white;
    reg [15:0] sequence;
    integer k;
    integer delay;
    integer snr_cycle = 0;

    always @(posedge clk)
        if (dut.snr_done && dut.notice_pending != 0)
            $display("[%0t] SNR done while notices wait: %b", $time, dut.notice_pending);

    // soft bits of channel 0, phase 0: a header with L = 0, then 24 more, 40 in all
    task send_packet;
        begin
            for (k = 0; k < 40; k = k + 1) begin
                @(negedge clk);
                sym_valid = 1'b1;
                sym_channel = 3'd0;
                sym_phase = 2'd0;
                sym_hard = (k < 16) ? sequence[k] : 1'b1;
                sym_soft = sym_hard ? 4'd5 : 4'hB;
                @(negedge clk);
                sym_valid = 1'b0;
                repeat (3) @(negedge clk);
            end
        end
    endtask

    initial begin
        white = 7'b100_0000;
        for (k = 0; k < 16; k = k + 1) begin
            sequence[k] = white[0];
            white = {white[0], white[6:4], white[3] ^ white[0], white[2:1]};
        end

        repeat (5) @(negedge clk);
        rst_n = 1;
        repeat (3) @(negedge clk);

        // a packet on channel 0, then seven opens around the cycle in which its descriptor is posted
        open_packet(0);
        repeat (10) @(negedge clk);
        check(notices == 1, "notice of slot 0 posted");
        send_packet();
        if (!$value$plusargs("delay=%d", delay))
            delay = 30;
        repeat (delay) @(negedge clk);
        for (k = 1; k < 8; k = k + 1) begin
            @(negedge clk);
            match_valid = 1'b1;
            match_channel = k;
            match_phase = 2'd0;
            match_aa_index = k >> 1;
            match_timestamp = 1000 + k;
        end
        @(negedge clk);
        match_valid = 1'b0;
        k = 0;
        while (finished == 0 && k < 200) begin
            @(negedge clk);
            k = k + 1;
        end
        repeat (20) @(negedge clk);
        check(finished == 1 && packets == 1, "one finished descriptor, PACKET_COUNT event once");
        check(notices == 8, "eight notices, none lost");

        // a receive clear aborts slots 1 to 7, whose notices have gone out
        @(negedge clk);
        rx_clear = 1'b1;
        repeat (2) @(negedge clk);
        rx_clear = 1'b0;
        repeat (10) @(negedge clk);
        check(cancels == 1 && cancel_seen == 8'b1111_1110, "one cancel listing slots 1 to 7");
        check(packets == 1, "no PACKET_COUNT event for notices or cancels");

        // slot 0 released; an open in the clear's first cycle never posts its notice
        @(negedge clk);
        release_valid = 1'b1;
        release_slot = 3'd0;
        @(negedge clk);
        release_valid = 1'b0;
        repeat (4) @(negedge clk);
        noticed = 0;
        notices = 0;
        open_packet(2);
        open_packet(3);
        rx_clear = 1'b1;
        repeat (2) @(negedge clk);
        rx_clear = 1'b0;
        repeat (10) @(negedge clk);
        $display("     notices %0d, cancel %b", notices, cancel_seen);
        check(cancels == 2 && cancel_seen == noticed, "the cancel lists exactly the slots whose notice went out");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
