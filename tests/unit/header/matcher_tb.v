`timescale 1ns/1ps
module matcher_tb;

    reg clk = 0;
    reg rst_n = 0;
    always #4.255 clk = ~clk;

    // registers block, for TOP_CTRL and LATE_COPY_COUNT
    reg         reg_write = 0;
    reg  [7:0]  write_addr = 0;
    reg  [31:0] write_data = 0;
    reg  [7:0]  read_addr = 0;
    wire [31:0] read_data;
    wire        enable;
    wire        no_wait;
    wire [11:0] hold_time;
    wire [95:0] crc_init_table;
    wire [47:0] chan_index_table;

    reg  [19:0]  time_count;
    reg  [3:0]   desc_valid = 0;
    reg  [199:0] desc_data = 0;
    wire         group_ready;
    wire [3:0]   head_copies;
    wire [11:0]  head_slots;
    wire [1:0]   head_aa_index;
    wire [2:0]   head_channel;
    wire [19:0]  head_timestamp;
    wire [31:0]  head_snr;
    wire [47:0]  head_length;
    wire [3:0]   head_overflow;
    reg          group_done = 0;
    reg          combiner_busy = 0;
    wire         late_release;
    wire [1:0]   late_partition;
    wire [2:0]   late_slot;
    wire [3:0]   groups_open;
    wire [3:0]   groups_waiting;

    drx_top_regs u_regs (
        .clk (clk), .rst_n (rst_n), .reg_write (reg_write), .write_addr (write_addr), .write_data (write_data),
        .write_strb (4'hF), .read_addr (read_addr), .read_data (read_data), .enable (enable), .no_wait (no_wait),
        .hold_time (hold_time), .crc_init_table (crc_init_table), .chan_index_table (chan_index_table),
        .record_event (1'b0), .crc_fail_event (1'b0), .late_copy_event (late_release), .combine_cycles (9'd0),
        .groups_open (groups_open), .groups_waiting (groups_waiting), .buffer_full (1'b0)
    );

    drx_matcher dut (
        .clk (clk), .rst_n (rst_n), .enable (enable), .no_wait (no_wait), .hold_time (hold_time),
        .time_count (time_count), .desc_valid (desc_valid), .desc_data (desc_data),
        .group_ready (group_ready), .head_copies (head_copies), .head_slots (head_slots),
        .head_aa_index (head_aa_index), .head_channel (head_channel), .head_timestamp (head_timestamp),
        .head_snr (head_snr), .head_length (head_length), .head_overflow (head_overflow),
        .group_done (group_done), .combiner_busy (combiner_busy),
        .late_release (late_release), .late_partition (late_partition), .late_slot (late_slot),
        .groups_open (groups_open), .groups_waiting (groups_waiting)
    );

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n)
            time_count <= 20'd0;
        else
            time_count <= time_count + 20'd1;
    end

    // combiner stand-in: takes the head unless held, is busy combine_time cycles, then done for one cycle
    reg     combiner_hold = 0;
    integer combine_time = 40;
    integer records = 0;
    reg [3:0]  record_copies [0:511];
    reg [11:0] record_slots [0:511];
    reg [1:0]  record_aa [0:511];
    reg [2:0]  record_channel [0:511];
    reg [19:0] record_timestamp [0:511];
    reg [19:0] record_time [0:511];
    reg [47:0] record_length [0:511];
    integer busy_count = 0;

    always @(posedge clk) begin
        group_done <= 1'b0;
        if (!combiner_busy && !combiner_hold && group_ready && !group_done) begin
            combiner_busy <= 1'b1;
            busy_count <= combine_time;
            record_copies[records] <= head_copies;
            record_slots[records] <= head_slots;
            record_aa[records] <= head_aa_index;
            record_channel[records] <= head_channel;
            record_timestamp[records] <= head_timestamp;
            record_time[records] <= time_count;
            record_length[records] <= head_length;
            records <= records + 1;
            $display("[%0d] record %0d: copies %b slots %h aa %0d channel %0d timestamp %0d age %0d", cycle, records,
                     head_copies, head_slots, head_aa_index, head_channel, head_timestamp,
                     (time_count - head_timestamp) & 20'hFFFFF);
        end else if (combiner_busy) begin
            busy_count <= busy_count - 1;
            if (busy_count == 1) begin
                group_done <= 1'b1;
                combiner_busy <= 1'b0;
            end
        end
    end

    integer lates = 0;
    reg [1:0] last_late_partition;
    reg [2:0] last_late_slot;

    always @(posedge clk) begin
        if (late_release) begin
            lates <= lates + 1;
            last_late_partition <= late_partition;
            last_late_slot <= late_slot;
            $display("[%0d] late copy released: partition %0d slot %0d", cycle, late_partition, late_slot);
        end
    end

    // pin checks: no unknown control output after reset
    always @(negedge clk) begin
        if (rst_n && ^{group_ready, late_release, groups_open, groups_waiting} === 1'bx) begin
            $display("FAIL unknown control output");
            errors = errors + 1;
        end
    end

    function [49:0] finished;
        input [2:0]  slot;
        input [1:0]  aa;
        input [2:0]  channel;
        input [19:0] timestamp;
        input [11:0] length;
        begin
            finished = {1'b0, 1'b0, length, 8'd100, timestamp, channel, aa, slot};
        end
    endfunction

    function [49:0] notice;
        input [2:0]  slot;
        input [1:0]  aa;
        input [2:0]  channel;
        input [19:0] timestamp;
        begin
            notice = {1'b0, 1'b0, 12'd0, 8'd0, timestamp, channel, aa, slot};
        end
    endfunction

    // a cancel carries the lowest slot of its mask
    function [49:0] cancel;
        input [7:0] mask;
        integer k;
        reg [2:0] lowest;
        begin
            lowest = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (mask[k]) begin
                    lowest = k[2:0];
                end
            end
            cancel = {1'b0, 1'b1, 12'd0, mask, 25'd0, lowest};
        end
    endfunction

    task post;
        input [1:0]  partition;
        input [49:0] descriptor;
        begin
            @(negedge clk);
            desc_valid[partition] = 1'b1;
            desc_data[50*partition +: 50] = descriptor;
            @(negedge clk);
            desc_valid = 4'd0;
            desc_data = 200'd0;
        end
    endtask

    task write_register;
        input [7:0]  address;
        input [31:0] value;
        begin
            @(negedge clk);
            reg_write = 1'b1;
            write_addr = address;
            write_data = value;
            @(negedge clk);
            reg_write = 1'b0;
        end
    endtask

    task wait_until;
        input [19:0] target;
        begin
            while (time_count != target)
                @(negedge clk);
        end
    endtask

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

    function integer capture_end;
        input integer length;
        begin
            capture_end = 118 * (32 + length) + 1536;
        end
    endfunction

    integer base;
    integer start;
    integer k;
    integer age;

    // full table behind a held combiner. Partition 3 queues a descriptor that must open a group ahead of its copy
    // of packet X, and partitions 0 to 2 queue eleven such descriptors behind X's other copy.
    integer first_record;
    integer found;
    integer partition;
    integer channel;
    integer previous;
    reg [19:0] x_stamp;

    task stalled_table;
        input [31:0]     control;
        input [8*16-1:0] label;
        begin
            write_register(8'h08, 32'h0C0);
            write_register(8'h04, control);
            combiner_hold = 1;
            first_record = records;
            base = time_count + 500;
            post(3, finished(0, 3, 7, base, 40));
            for (partition = 0; partition < 4; partition = partition + 1) begin
                for (channel = 0; channel < 4; channel = channel + 1) begin
                    post(partition, finished(channel + (partition == 3), partition, channel,
                                             base + 100 + 10 * (4 * partition + channel), 2048));
                    repeat (8) @(negedge clk);
                end
            end
            wait_until(base + 4500);
            check(groups_open == 0 && groups_waiting == 15, {label, ": table full of closed groups"});

            x_stamp = time_count;
            post(0, notice(4, 0, 5, x_stamp));
            post(3, notice(5, 0, 5, x_stamp + 50));
            repeat (20) @(negedge clk);
            post(0, finished(4, 0, 5, x_stamp, 40));
            post(3, finished(5, 0, 5, x_stamp + 50, 40));
            for (k = 0; k < 11; k = k + 1) begin
                partition = k < 3 ? 0 : (k < 7 ? 1 : 2);
                post(partition, finished(k < 3 ? 5 + k : 4 + (k - 3) % 4, partition, 6, x_stamp + 2000 * (k + 1), 40));
            end
            repeat (100) @(negedge clk);

            combine_time = 267;
            combiner_hold = 0;
            wait_records(first_record + 29);
            check(records == first_record + 29, {label, ": 29 records"});
            check_x(label);
        end
    endtask

    task wait_records;
        input integer count;
        begin
            k = 0;
            while (records < count && k < 60000) begin
                @(negedge clk);
                k = k + 1;
            end
            repeat (4000) @(negedge clk);
            combine_time = 40;
        end
    endtask

    task check_x;
        input [8*16-1:0] label;
        begin
            found = 0;
            for (k = first_record; k < records; k = k + 1) begin
                if (record_aa[k] == 0 && record_channel[k] == 5) begin
                    found = found + 1;
                    $display("     packet X: copies %b", record_copies[k]);
                    if (record_copies[k] != 4'b1001)
                        found = found + 16;
                end
            end
            check(found == 1, {label, ": packet X leaves as one record with copies 1001"});
        end
    endtask

    // partitions 1 and 2 fill the table behind a held combiner, then partitions 0 and 3 queue descriptors that
    // must open groups, and the combiner frees an entry every period cycles
    task fill_table;
        input integer hold;
        begin
            write_register(8'h08, hold);
            combiner_hold = 1;
            first_record = records;
            base = time_count + 500;
            for (k = 0; k < 8; k = k + 1) begin
                post(1, finished(k, 1, k, base + 100 + 1000 * k, 2048));
                post(2, finished(k, 2, k, base + 150 + 1000 * k, 2048));
                repeat (8) @(negedge clk);
            end
        end
    endtask

    task entries_in_turn;
        input integer    period;
        input [8*16-1:0] label;
        begin
            write_register(8'h04, 32'h1);
            fill_table(32'h010);
            repeat (300) @(negedge clk);
            for (k = 0; k < 8; k = k + 1) begin
                post(0, finished(k, 0, k, base + 20000 + 1000 * k, 2048));
                post(3, finished(k, 3, k, base + 20500 + 1000 * k, 2048));
            end
            repeat (100) @(negedge clk);
            combine_time = period;
            combiner_hold = 0;
            wait_records(first_record + 32);
            found = 0;
            previous = 0;
            for (k = first_record; k < records; k = k + 1) begin
                if (record_copies[k] == 4'b0001 || record_copies[k] == 4'b1000) begin
                    if (record_copies[k] == previous)
                        found = found + 1;
                    previous = record_copies[k];
                end
            end
            check(records == first_record + 32 && found == 0, {label, ": partitions 0 and 3 open in turn"});
        end
    endtask

    task starved_queue;
        input integer    period;
        input [8*16-1:0] label;
        begin
            write_register(8'h04, 32'h3);
            fill_table(32'h0C0);
            post(3, finished(0, 3, 0, base + 60000, 2048));
            repeat (20) @(negedge clk);
            x_stamp = time_count;
            post(0, finished(0, 0, 5, x_stamp, 40));
            post(3, finished(1, 0, 5, x_stamp + 50, 40));
            for (k = 1; k < 8; k = k + 1)
                post(0, finished(k, 0, 6, x_stamp + 2000 * k, 40));
            repeat (100) @(negedge clk);
            combine_time = period;
            combiner_hold = 0;
            wait_records(first_record + 25);
            check(records == first_record + 25, {label, ": 25 records"});
            check_x(label);
        end
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1;
        repeat (3) @(negedge clk);
        write_register(8'h08, 32'h000);
        write_register(8'h04, 32'h1);

        // 1: a group waits for a copy under way and takes it when it posts
        wait_until(20'd1000);
        base = 100;
        post(0, notice(0, 1, 2, base));
        post(1, notice(0, 1, 2, base + 3));
        post(2, notice(0, 1, 2, base + 60));
        post(3, notice(0, 1, 2, base + 20));
        wait_until(base + 9000);
        post(0, finished(0, 1, 2, base, 200));
        post(1, finished(0, 1, 2, base + 3, 208));
        post(2, finished(0, 1, 2, base + 60, 216));
        wait_until(base + 100000);
        check(records == 0, "1: group held while partition 3 is under way");
        post(3, finished(0, 1, 2, base + 20, 216));
        repeat (200) @(negedge clk);
        check(records == 1 && record_copies[0] == 4'b1111, "1: one record from all four copies");
        check(record_slots[0] == 12'h000 && record_timestamp[0] == base, "1: slots and timestamp of the first copy");

        // 2: three copies agree on a length, the fourth is under way; early close, then the late copy
        base = time_count + 500;
        post(0, notice(1, 0, 5, base));
        post(1, notice(1, 0, 5, base + 40));
        post(2, notice(1, 0, 5, base - 40));
        post(3, notice(1, 0, 5, base + 10));
        wait_until(base + 25000);
        post(0, finished(1, 0, 5, base, 200));
        post(1, finished(1, 0, 5, base + 40, 200));
        post(2, finished(1, 0, 5, base - 40, 200));
        wait_until(base + capture_end(200) - 50);
        check(records == 1, "2: no early close before 118 x (32 + B) + 1,536");
        wait_until(base + capture_end(200) + 150);
        check(records == 2 && record_copies[1] == 4'b0111, "2: early close with the three agreeing copies");
        age = (record_time[1] - base) & 20'hFFFFF;
        $display("     closed %0d cycles after the rule allowed", age - capture_end(200));
        wait_until(base + 60000);
        post(3, finished(1, 0, 5, base + 10, 1000));
        repeat (50) @(negedge clk);
        check(lates == 1 && last_late_partition == 3 && last_late_slot == 1, "2: late copy released, partition 3 slot 1");
        check(records == 2, "2: no record for the late copy");
        read_addr = 8'h50;
        #1;
        check(read_data == 1, "2: LATE_COPY_COUNT 1");

        // 3: one copy and one awaited copy that never posts: the cap
        base = time_count + 500;
        post(0, notice(2, 2, 1, base));
        post(1, notice(2, 2, 1, base + 100));
        wait_until(base + 9000);
        post(0, finished(2, 2, 1, base, 400));
        wait_until(base + 262144 - 50);
        check(records == 2, "3: held until the cap");
        wait_until(base + 262144 + 150);
        check(records == 3 && record_copies[2] == 4'b0001, "3: closed at the 2^18 cap");
        age = (record_time[2] - base) & 20'hFFFFF;
        $display("     closed %0d cycles after the cap", age - 262144);
        post(1, finished(2, 2, 1, base + 100, 400));
        repeat (50) @(negedge clk);
        check(lates == 2 && last_late_partition == 1 && last_late_slot == 2, "3: the awaited copy released late");

        // 4: a cancel withdraws the awaited copy
        base = time_count + 500;
        post(0, notice(3, 1, 7, base));
        post(1, notice(3, 1, 7, base + 1));
        post(2, notice(3, 1, 7, base + 2));
        post(3, notice(3, 1, 7, base + 3));
        wait_until(base + 9000);
        post(0, finished(3, 1, 7, base, 100));
        post(1, finished(3, 1, 7, base + 1, 300));
        post(2, finished(3, 1, 7, base + 2, 500));
        wait_until(base + 30000);
        check(records == 3, "4: held for the copy under way");
        post(3, cancel(8'b0000_1000));
        start = time_count;
        repeat (150) @(negedge clk);
        check(records == 4 && record_copies[3] == 4'b0111, "4: closed after the cancel");
        $display("     closed %0d cycles after the cancel", record_time[3] - start);

        // 5: F8, a copy posted 600 us after the first with HOLD_TIME 0xFFF
        write_register(8'h08, 32'hFFF);
        base = time_count + 500;
        post(0, notice(4, 3, 0, base));
        post(2, notice(4, 3, 0, base + 30));
        wait_until(base + 9000);
        post(0, finished(4, 3, 0, base, 100));
        wait_until(base + 9000 + 70500);
        check(records == 4, "5: held past the 16-bit wrap of the hold count");
        post(2, finished(4, 3, 0, base + 30, 120));
        start = time_count;
        repeat (150) @(negedge clk);
        check(records == 5 && record_copies[4] == 4'b0101, "5: closed soon after the awaited copy posts");
        $display("     closed %0d cycles after the last copy", record_time[4] - start);

        // 6: full table; a descriptor that joins is taken, one that must open waits, other queues are served
        write_register(8'h08, 32'h100);
        base = time_count + 500;
        for (k = 0; k < 8; k = k + 1) begin
            post(0, finished(k, 0, k, base + 10 * k, 100));
            post(1, finished(k, 1, k, base + 10 * k, 100));
        end
        repeat (100) @(negedge clk);
        check(groups_open == 15, "6: table full (status saturates at 15)");
        post(3, finished(0, 2, 0, base, 100));
        post(2, finished(0, 0, 3, base + 30, 100));
        post(2, finished(1, 1, 5, base + 50, 100));
        repeat (100) @(negedge clk);
        check(records == 5 && groups_open == 15, "6: one partition waits while the others are served");
        k = 0;
        while (records < 5 + 17 && k < 20000) begin
            @(negedge clk);
            k = k + 1;
        end
        check(records == 5 + 17, "6: seventeen records");
        check(record_copies[5 + 16] == 4'b1000, "6: the waiting descriptor forms its group last");
        start = 0;
        for (k = 5; k < 5 + 16; k = k + 1) begin
            if (record_copies[k] == 4'b0101 && record_slots[k] == 12'h003)
                start = start + 1;
            if (record_copies[k] == 4'b0110 && record_slots[k] == 12'h068)
                start = start + 1;
        end
        check(start == 2, "6: both joinable descriptors joined while the table was full");

        // 7: no_wait gives the hold-time rule alone
        write_register(8'h08, 32'h010);
        write_register(8'h04, 32'h3);
        base = time_count + 500;
        post(0, notice(5, 1, 1, base));
        post(1, notice(5, 1, 1, base + 5));
        post(2, notice(5, 1, 1, base + 9));
        wait_until(base + 9000);
        post(0, finished(5, 1, 1, base, 200));
        start = time_count;
        post(1, finished(5, 1, 1, base + 5, 200));
        repeat (256 + 100) @(negedge clk);
        check(records == 5 + 18 && record_copies[5 + 17] == 4'b0011, "7: closed on the hold time despite a copy under way");
        $display("     closed %0d cycles after the first copy", record_time[5 + 17] - start);
        post(2, finished(5, 1, 1, base + 9, 200));
        repeat (256 + 100) @(negedge clk);
        check(records == 5 + 19 && record_copies[5 + 18] == 4'b0100, "7: the third copy forms its own group");
        check(lates == 2, "7: no late copy");
        read_addr = 8'h04;
        #1;
        check(read_data == 3, "7: TOP_CTRL reads enable and no_wait");

        // 8: two copies agree while two partitions are awaited: no early close; a cancel of one allows it
        write_register(8'h04, 32'h1);
        write_register(8'h08, 32'h000);
        base = time_count + 500;
        post(0, notice(6, 2, 6, base));
        post(1, notice(6, 2, 6, base + 7));
        post(2, notice(6, 2, 6, base + 9));
        post(3, notice(6, 2, 6, base + 11));
        wait_until(base + 9000);
        post(0, finished(6, 2, 6, base, 40));
        post(1, finished(6, 2, 6, base + 7, 40));
        wait_until(base + capture_end(40) + 20000);
        check(records == 5 + 19, "8: two agreeing copies do not outvote two awaited partitions");
        post(3, cancel(8'b0100_0000));
        start = time_count;
        repeat (150) @(negedge clk);
        check(records == 5 + 20 && record_copies[5 + 19] == 4'b0011, "8: after one cancel the two agreeing copies close early");
        $display("     closed %0d cycles after the cancel", record_time[5 + 19] - start);
        post(2, finished(6, 2, 6, base + 9, 48));
        repeat (50) @(negedge clk);
        check(lates == 3 && last_late_partition == 2 && last_late_slot == 6, "8: the outvoted copy released late");

        // 9: a copy that fits two open groups joins the one in the lower table entry
        write_register(8'h08, 32'h040);
        base = time_count + 500;
        post(0, finished(7, 3, 3, base + 200, 100));
        post(0, finished(0, 3, 3, base - 200, 100));
        repeat (20) @(negedge clk);
        post(1, finished(7, 3, 3, base, 100));
        k = 0;
        while (records < 5 + 22 && k < 5000) begin
            @(negedge clk);
            k = k + 1;
        end
        check(records == 5 + 22, "9: two records");
        check((record_copies[5 + 20] == 4'b0011 && record_timestamp[5 + 20] == base + 200)
              || (record_copies[5 + 21] == 4'b0011 && record_timestamp[5 + 21] == base + 200),
              "9: the copy joined the group in the lower entry");

        // 10: a copy queued behind the other partitions' descriptors while the table is full, with the wait and
        // with the hold time alone, where only the order of taking keeps the copies together
        stalled_table(32'h1, "10 wait");
        stalled_table(32'h3, "10 no_wait");

        // 11: freed entries go to the waiting partitions in turn, whatever the combiner's period
        entries_in_turn(263, "11 period 263");
        entries_in_turn(265, "11 period 265");
        entries_in_turn(267, "11 period 267");
        entries_in_turn(270, "11 period 270");

        // 12: one queue is not served alone while another waits behind it (hold time alone)
        starved_queue(465, "12 period 465");
        starved_queue(467, "12 period 467");
        starved_queue(469, "12 period 469");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
