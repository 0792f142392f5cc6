// reset kinds for read_then and write_then
localparam int RESET_CORE = 0;
localparam int RESET_AXIL = 1;
localparam int RESET_PLANNED = 2;

// resets at their minimum lengths
longint release_edge = 0;

task automatic core_edge();
    @(posedge clk);
    #(2.3);
endtask

function automatic int core_reset_cycles();
    real longest;
    longest = 32.0 * core_period;
    for (int r = 0; r < 4; r++)
        if (4.0 * adc_period_ns[r] > longest)
            longest = 4.0 * adc_period_ns[r];
    return int'($ceil(longest / core_period));
endfunction

// with now set, the reset starts at once instead of at the next core edge
task automatic core_reset(bit now = 1'b0);
    if (!now)
        core_edge();
    rst_n = 1'b0;
    repeat (core_reset_cycles())
        core_edge();
    rst_n = 1'b1;
endtask

task automatic axil_reset(bit now = 1'b0);
    if (!now)
        axil_step();
    s_axil_aresetn = 1'b0;
    repeat (16)
        axil_step();
    s_axil_aresetn = 1'b1;
endtask

task automatic start_run(bit configured = 1'b1);
    // Every reset pin starts high and falls here while test_mode passes it straight through,
    // so each synchronized reset falls as well. A two-state simulator clears a register on a
    // gated or stopped clock only at such an edge, whatever the random start state.
    #(1.0);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    adc_rst_n = '0;
    #(1.0);
    test_mode = 1'b0;
    #(498.0);
    adc_rst_n = 4'hF;
    #(release_ns - $realtime);
    rst_n = 1'b1;
    for (int r = 0; r < 4; r++)
        if (kept_after(r, $realtime) != first_kept[r])
            fail($sformatf("receiver %0d keeps sample %0d first, the stimulus was made for %0d", r, kept_after(r, $realtime),
                           first_kept[r]));
    #(100.0);
    axil_step();
    s_axil_aresetn = 1'b1;
    if (configured) begin
        configure();
        $display("[%0t] configured", $time);
    end
    if ($realtime > first_address_ns() - 1000.0)
        fail($sformatf("configuration ran until %0.0f ns, too near the first access address at %0.0f ns", $realtime,
                       first_address_ns()));
endtask

// COUNT_CLEAR with no packets arriving: the selected counters restart from 0 and the others keep their values
task automatic clear_counts(logic [3:0] mask);
    logic [31:0] kept [4][4];
    logic [31:0] now [4];
    logic [7:0] counter;
    real clear_start;

    for (int c = 0; c < 4; c++)
        read_partition_counts(FIFO_OVERFLOW_COUNT + 8'(4 * c), kept[c]);
    clear_start = $realtime;
    for (int n = 0; n < 4; n++) begin
        axil_write(window(n, COUNT_CLEAR), {28'd0, mask});
        axil_expect(window(n, COUNT_CLEAR), 32'd0);
    end

    // overflow, drop and packet counts stand still, and samples arrive at most once in 7 cycles
    for (int c = 0; c < 4; c++) begin
        counter = FIFO_OVERFLOW_COUNT + 8'(4 * c);
        read_partition_counts(counter, now);
        for (int n = 0; n < 4; n++) begin
            if (c < 3 && now[n] !== (mask[c] ? 32'd0 : kept[c][n]))
                fail($sformatf("partition %0d counter %02x reads %0d after COUNT_CLEAR %04b, was %0d", n, counter, now[n],
                               mask, kept[c][n]));
            if (c == 3 && mask[3] && now[n] > 32'($ceil(($realtime - clear_start) / (7.0 * core_period))) + 1)
                fail($sformatf("partition %0d SAMPLE_COUNT %0d, %0.0f ns after its clear", n, now[n], $realtime - clear_start));
            if (c == 3 && !mask[3] && now[n] <= kept[3][n])
                fail($sformatf("partition %0d SAMPLE_COUNT went from %0d to %0d without a clear", n, kept[3][n], now[n]));
        end
    end
endtask

// COUNT_CLEAR of one partition while its FIFO stays full: samples leave every 7 cycles and arrive every 6.5
task automatic clear_counts_saturated(int n, logic [3:0] mask);
    logic [31:0] sample_before;
    logic [31:0] overflow_before;
    logic [31:0] sample_after;
    logic [31:0] overflow_after;
    real write_start;
    real write_end;
    real read_end;
    int low;
    int high;

    axil_read(window(n, SAMPLE_COUNT), sample_before);
    axil_read(window(n, FIFO_OVERFLOW_COUNT), overflow_before);
    write_start = $realtime;
    axil_write(window(n, COUNT_CLEAR), {28'd0, mask});
    write_end = $realtime;
    axil_read(window(n, SAMPLE_COUNT), sample_after);
    read_end = $realtime;
    axil_read(window(n, FIFO_OVERFLOW_COUNT), overflow_after);

    if (mask[3]) begin
        low = -1;
        high = int'($ceil((read_end - write_start) / (7.0 * core_period))) + 1;
        if (int'(sample_after) < low || int'(sample_after) > high)
            fail($sformatf("partition %0d SAMPLE_COUNT %0d after its clear, expected %0d to %0d", n, sample_after, low, high));
    end else if (sample_after <= sample_before)
        fail($sformatf("partition %0d SAMPLE_COUNT went from %0d to %0d without a clear", n, sample_before, sample_after));

    // no more samples can be lost than arrived since the clear
    if (mask[0]) begin
        high = int'($ceil(($realtime - write_start) / (adc_core_ratio * core_period))) + 1;
        if (int'(overflow_after) > high)
            fail($sformatf("partition %0d FIFO_OVERFLOW_COUNT %0d after its clear, at most %0d expected", n, overflow_after, high));
    end else if (overflow_after < overflow_before)
        fail($sformatf("partition %0d FIFO_OVERFLOW_COUNT went from %0d to %0d without a clear", n, overflow_before,
                       overflow_after));
endtask

// counters against the records that arrived
task automatic check_counts(bit drops_allowed = 1'b0, bit overflow_allowed = 1'b0);
    logic [31:0] counts [4];
    int posted [4];
    int crc_failed;

    crc_failed = 0;
    for (int n = 0; n < 4; n++)
        posted[n] = 0;
    for (int k = 0; k < seen_word0.size(); k++) begin
        crc_failed += !seen_word0[k][21];
        for (int n = 0; n < 4; n++)
            posted[n] += seen_word0[k][17 + n];
    end

    axil_expect(RECORD_COUNT, 32'(records_seen));
    axil_expect(CRC_FAIL_COUNT, 32'(crc_failed));
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != posted[n])
            fail($sformatf("partition %0d PACKET_COUNT %0d, records carry %0d of its copies", n, counts[n], posted[n]));
    if (!drops_allowed) begin
        read_partition_counts(DROP_COUNT, counts);
        for (int n = 0; n < 4; n++)
            if (counts[n] != 0)
                fail($sformatf("partition %0d DROP_COUNT %0d", n, counts[n]));
    end
    if (!overflow_allowed) begin
        read_partition_counts(FIFO_OVERFLOW_COUNT, counts);
        for (int n = 0; n < 4; n++)
            if (counts[n] != 0)
                fail($sformatf("partition %0d FIFO_OVERFLOW_COUNT %0d", n, counts[n]));
    end
endtask

task automatic finish_traffic(real timeout_ns = 200000.0);
    wait_play_done();
    wait_records(timeout_ns);
    #(3000.0);
endtask

task automatic run_plain();
    start_run();
    stream_mode = STREAM_READY;
    finish_traffic();
    check_counts();
endtask

task automatic run_workload();
    logic [31:0] cycles;
    int long_records;

    start_run();
    stream_mode = STREAM_RANDOM;
    long_records = 0;
    while (long_records == 0 && $realtime < watchdog_ns - 10000.0) begin
        @(record_done);
        if (last_record[0][11:0] == 12'd2048 && !last_record[0][22])
            long_records++;
    end
    axil_read(COMBINE_CYCLES, cycles);
    $display("FIGURE combine_cycles %0d", cycles);
    if (cycles < 256)
        fail($sformatf("COMBINE_CYCLES %0d is below the 256 read cycles of a 2,048-bit packet", cycles));
    finish_traffic();
    check_counts();
endtask

task automatic run_single();
    logic [31:0] counts [4];
    logic [31:0] status;

    start_run();
    wait_for_records(1);
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 1)
            fail($sformatf("partition %0d posted %0d descriptors for one packet", n, counts[n]));

    // one-copy groups, eight open and then sixteen, with a seventeenth queued behind the full table
    wait_played(marks[0]);
    axil_read(TOP_STATUS, status);
    if (status[8:0] !== 9'h008)
        fail($sformatf("TOP_STATUS %08x with eight groups open, expected 008", status));
    wait_played(marks[1]);
    axil_read(TOP_STATUS, status);
    if (status[8:0] !== 9'h00F)
        fail($sformatf("TOP_STATUS %08x with sixteen groups open, expected 00F", status));
    if (records_seen != 1)
        fail($sformatf("%0d records out while every group is held open", records_seen));

    finish_traffic();
    check_counts();
endtask

task automatic run_back_to_back();
    logic [31:0] counts [4];
    start_run();
    finish_traffic();
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 2)
            fail($sformatf("partition %0d posted %0d descriptors for two packets", n, counts[n]));
    check_counts();
    clear_counts(4'b0100);
endtask

// sample clock at 7 core cycles with the packets, then faster so that the FIFO stays full
task automatic run_saturation();
    logic [31:0] counts [4];
    logic [31:0] first_count [4];
    logic [31:0] second_count [4];
    real first_ns [4];
    real second_ns [4];
    real window_cycles;
    int taken;

    start_run();
    wait_played(marks[0]);
    wait_records(100000.0);
    read_partition_counts(FIFO_OVERFLOW_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 0)
            fail($sformatf("partition %0d lost %0d samples at one sample per 7 cycles", n, counts[n]));

    adc_core_ratio = 6.5;
    #(3000.0);
    for (int n = 0; n < 4; n++) begin
        axil_read(window(n, SAMPLE_COUNT), first_count[n]);
        first_ns[n] = $realtime;
    end
    #(30000.0);
    for (int n = 0; n < 4; n++) begin
        axil_read(window(n, SAMPLE_COUNT), second_count[n]);
        second_ns[n] = $realtime;
    end
    // pooled over the partitions, so that the one-sample granularity of each count averages out
    window_cycles = 0.0;
    taken = 0;
    for (int n = 0; n < 4; n++) begin
        if (second_count[n] == first_count[n]) begin
            fail($sformatf("partition %0d took no samples", n));
            continue;
        end
        $display("partition %0d: %0d samples in %0.0f cycles, %0.3f cycles per sample", n,
                 second_count[n] - first_count[n], (second_ns[n] - first_ns[n]) / core_period,
                 (second_ns[n] - first_ns[n]) / core_period / (second_count[n] - first_count[n]));
        window_cycles += (second_ns[n] - first_ns[n]) / core_period;
        taken += second_count[n] - first_count[n];
    end
    if (taken > 0)
        $display("FIGURE sample_cycles %0.2f", window_cycles / taken);
    read_partition_counts(FIFO_OVERFLOW_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] == 0)
            fail($sformatf("partition %0d counted no overflow with samples every 6.5 cycles", n));
    // counter clears while the FIFOs stay full; partition 3 writes no bit
    clear_counts_saturated(0, 4'b1001);
    clear_counts_saturated(1, 4'b1000);
    clear_counts_saturated(2, 4'b0001);
    clear_counts_saturated(3, 4'b0000);
    finish_traffic();
    check_counts(1'b0, 1'b1);
endtask

task automatic run_stall();
    logic [31:0] status;
    logic [31:0] counts [4];

    start_run();
    stream_mode = STREAM_STALLED;
    wait_played(marks[0]);
    axil_read(TOP_STATUS, status);
    if (!status[8])
        fail($sformatf("TOP_STATUS %08x does not show the output buffer full during the stall", status));
    stream_mode = STREAM_READY;
    finish_traffic();
    if (records_skipped == 0)
        fail("the stall dropped no packet");
    read_partition_counts(DROP_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != records_skipped)
            fail($sformatf("partition %0d DROP_COUNT %0d, %0d records missing", n, counts[n], records_skipped));
    clear_counts(4'b0010);
    check_counts(1'b1);
endtask

task automatic run_diversity();
    start_run();
    finish_traffic();
    for (int k = 0; k < seen_word0.size(); k++) begin
        logic [7:0] snr [4];
        for (int n = 0; n < 4; n++)
            snr[n] = seen_word2[k][8 * n +: 8];
        $display("record %0d channel %0d copies %04b SNR %0d %0d %0d %0d", k, seen_word0[k][14:12], seen_word0[k][20:17],
                 snr[0], snr[1], snr[2], snr[3]);
        // receivers 0 to 3 hear this packet 35, 27, 21 and 17 dB above noise
        if (seen_word0[k][14:12] == 3'd1 && !(snr[0] > snr[2] && snr[0] > snr[3]))
            fail("SNR bytes do not follow the receivers' SNR");
        // receiver 2 hears another packet, 17 dB below the one that receivers 0 and 1 hear
        if (seen_word0[k][14:12] == 3'd3 && !(snr[0] > snr[2] && snr[1] > snr[2]))
            fail("SNR bytes do not favour the stronger copies");
    end
    check_counts();
endtask

// AXI4-Lite rules with no traffic, then test mode
task automatic run_axil();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit got;
    bit read_got;

    // the samples are for the test-mode part at the end
    adc_stopped = 1'b1;
    start_run(1'b0);

    // reset values
    axil_expect(TOP_ID, TOP_ID_VALUE);
    axil_expect(TOP_CTRL, 32'd0);
    axil_expect(HOLD_TIME, 32'h0C0, 32'hFFF);
    for (int k = 0; k < 4; k++)
        axil_expect(CRC_INIT + 12'(4 * k), 32'h55_5555, 32'hFF_FFFF);
    for (int m = 0; m < 8; m++)
        axil_expect(TOP_CHAN_INDEX + 12'(4 * m), 32'd0, 32'h3F);
    axil_expect(RECORD_COUNT, 32'd0);
    axil_expect(CRC_FAIL_COUNT, 32'd0);
    axil_expect(COMBINE_CYCLES, 32'd0);
    axil_expect(TOP_STATUS, 32'd0, 32'h1FF);
    axil_expect(12'h050, 32'd0);
    axil_expect(12'h0FC, 32'd0);
    for (int n = 0; n < 4; n++) begin
        axil_expect(window(n, RX_ID), RX_ID_VALUE);
        axil_expect(window(n, RX_CTRL), 32'd0, 32'hFF01);
        axil_expect(window(n, AA_ENABLE), 32'd0, 32'hF);
        for (int k = 0; k < 4; k++)
            axil_expect(window(n, AA_BASE + 8'(4 * k)), 32'd0);
        for (int m = 0; m < 8; m++)
            axil_expect(window(n, CHAN_INDEX + 8'(4 * m)), 32'd0, 32'h3F);
        axil_expect(window(n, AA_THRESHOLD), 32'd0);
        axil_expect(window(n, RX_STATUS), 32'd0, 32'hFFFF);
        axil_expect(window(n, FIFO_OVERFLOW_COUNT), 32'd0);
        axil_expect(window(n, DROP_COUNT), 32'd0);
        axil_expect(window(n, PACKET_COUNT), 32'd0);
        axil_expect(window(n, 8'h0C), 32'd0);
        axil_expect(window(n, 8'hFC), 32'd0);
    end

    // read-back, and writes to read-only and reserved addresses
    for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++)
            axil_write(window(n, AA_BASE + 8'(4 * k)), ACCESS_ADDRESS[k] ^ 32'(n));
        axil_write(window(n, CHAN_INDEX + 8'(4 * n)), 32'd39);
        axil_write(window(n, RX_ID), 32'h1234_5678);
        axil_write(window(n, AA_THRESHOLD), 32'd3);
        axil_write(window(n, PACKET_COUNT), 32'h55);
    end
    for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++)
            axil_expect(window(n, AA_BASE + 8'(4 * k)), ACCESS_ADDRESS[k] ^ 32'(n));
        axil_expect(window(n, CHAN_INDEX + 8'(4 * n)), 32'd39, 32'h3F);
        axil_expect(window(n, RX_ID), RX_ID_VALUE);
        axil_expect(window(n, AA_THRESHOLD), 32'd3);
        axil_write(window(n, AA_THRESHOLD), 32'hFFFF_FFFF);
        axil_expect(window(n, AA_THRESHOLD), 32'd3);
        axil_expect(window(n, PACKET_COUNT), 32'd0);
        // bits 1:0 of the address are ignored in a partition window
        axil_expect(window(n, AA_BASE + 8'd2), ACCESS_ADDRESS[0] ^ 32'(n));
    end
    axil_write(RECORD_COUNT, 32'h77);
    axil_expect(RECORD_COUNT, 32'd0);
    axil_write(TOP_ID, 32'h0);
    axil_expect(TOP_ID, TOP_ID_VALUE);

    // partial writes to a partition window are refused and not forwarded
    axil_write(window(1, AA_BASE), 32'hDEAD_BEEF, SLVERR, 4'b0001);
    axil_write(window(1, AA_BASE), 32'hDEAD_BEEF, SLVERR, 4'b0111);
    axil_write(window(2, RX_CTRL), 32'h0000_FF01, SLVERR, 4'b0000);
    axil_expect(window(1, AA_BASE), ACCESS_ADDRESS[0] ^ 32'd1);
    axil_expect(window(2, RX_CTRL), 32'd0, 32'hFF01);

    // byte strobes on top registers
    axil_write(CRC_INIT + 12'h4, 32'h00AA_BBCC, OKAY, 4'b0001);
    axil_expect(CRC_INIT + 12'h4, 32'h55_55CC, 32'hFF_FFFF);
    axil_write(CRC_INIT + 12'h4, 32'h00AA_BBCC, OKAY, 4'b0100);
    axil_expect(CRC_INIT + 12'h4, 32'hAA_55CC, 32'hFF_FFFF);
    axil_write(CRC_INIT + 12'h4, 32'h0012_3456, OKAY, 4'b0010);
    axil_expect(CRC_INIT + 12'h4, 32'hAA_34CC, 32'hFF_FFFF);
    axil_write(HOLD_TIME, 32'h0000_0A55, OKAY, 4'b0001);
    axil_expect(HOLD_TIME, 32'h0055, 32'hFFF);
    axil_write(HOLD_TIME, 32'h0000_0A55, OKAY, 4'b0010);
    axil_expect(HOLD_TIME, 32'h0A55, 32'hFFF);
    axil_write(TOP_CTRL, 32'hFFFF_FFFF, OKAY, 4'b0000);
    axil_expect(TOP_CTRL, 32'd0, 32'h1);

    // address before data, data before address, and both together
    axil_write_timed(TOP_CHAN_INDEX + 12'h8, 32'd21, 4'hF, 0, 3, resp, got);
    if (!got || resp !== OKAY)
        fail("write with address first failed");
    axil_write_timed(TOP_CHAN_INDEX + 12'hC, 32'd22, 4'hF, 4, 0, resp, got);
    if (!got || resp !== OKAY)
        fail("write with data first failed");
    axil_write_timed(TOP_CHAN_INDEX + 12'h10, 32'd23, 4'hF, 0, 0, resp, got);
    if (!got || resp !== OKAY)
        fail("write with address and data together failed");
    axil_expect(TOP_CHAN_INDEX + 12'h8, 32'd21, 32'h3F);
    axil_expect(TOP_CHAN_INDEX + 12'hC, 32'd22, 32'h3F);
    axil_expect(TOP_CHAN_INDEX + 12'h10, 32'd23, 32'h3F);
    axil_write_timed(window(3, AA_BASE + 8'h4), 32'hA5A5_0001, 4'hF, 0, 5, resp, got);
    if (!got || resp !== OKAY)
        fail("partition write with address first failed");
    axil_write_timed(window(3, AA_BASE + 8'h8), 32'hA5A5_0002, 4'hF, 5, 0, resp, got);
    if (!got || resp !== OKAY)
        fail("partition write with data first failed");
    axil_expect(window(3, AA_BASE + 8'h4), 32'hA5A5_0001);
    axil_expect(window(3, AA_BASE + 8'h8), 32'hA5A5_0002);

    // write and read of one partition register accepted at the same edge: the write goes first
    for (int n = 0; n < 4; n++) begin
        fork
            axil_write_timed(window(n, AA_BASE + 8'hC), 32'h5A5A_0000 | 32'(n), 4'hF, 0, 0, resp, got);
            axil_read_timed(window(n, AA_BASE + 8'hC), data, read_resp, read_got);
        join
        if (!got || resp !== OKAY)
            fail($sformatf("partition %0d write beside a read failed", n));
        if (!read_got || read_resp !== OKAY || data !== (32'h5A5A_0000 | 32'(n)))
            fail($sformatf("partition %0d read beside a write returned %08x, expected the new value", n, data));
    end

    // a read forwarded first is answered first: a write to the same register that completes a cycle later waits for it
    for (int n = 0; n < 4; n++) begin
        axil_write(window(n, AA_BASE + 8'h8), 32'h0DD0_0000 | 32'(n));
        fork
            axil_read_timed(window(n, AA_BASE + 8'h8), data, read_resp, read_got);
            begin
                axil_step();
                axil_write_timed(window(n, AA_BASE + 8'h8), 32'hE4E4_0000 | 32'(n), 4'hF, 0, 0, resp, got);
            end
        join
        if (!got || resp !== OKAY)
            fail($sformatf("partition %0d write behind a read failed", n));
        if (!read_got || read_resp !== OKAY || data !== (32'h0DD0_0000 | 32'(n)))
            fail($sformatf("partition %0d read ahead of a write returned %08x, expected the old value", n, data));
        axil_expect(window(n, AA_BASE + 8'h8), 32'hE4E4_0000 | 32'(n));
    end

    // DECERR from 0x500 on
    axil_read(12'h500, data, DECERR);
    axil_read(12'h7FC, data, DECERR);
    axil_read(12'hFFC, data, DECERR);
    axil_write(12'h500, 32'h1, DECERR);
    axil_write(12'hA04, 32'h1, DECERR);

    // back-pressure on B and R; the monitor checks that the responses hold
    b_hold_left = 6;
    axil_write(window(0, AA_ENABLE), 32'h5);
    b_hold_left = 3;
    axil_write(HOLD_TIME, 32'h0C0);
    r_hold_left = 7;
    axil_expect(window(0, AA_ENABLE), 32'h5, 32'hF);
    r_hold_left = 4;
    axil_expect(HOLD_TIME, 32'h0C0, 32'hFFF);
    b_hold_left = 5;
    axil_write(12'h600, 32'h1, DECERR);
    r_hold_left = 5;
    axil_read(12'h900, data, DECERR);

    // core reset while a forwarded access is open and another to the same partition waits behind it: both SLVERR
    fork
        axil_write_timed(window(2, AA_BASE), 32'h1357_9BDF, 4'hF, 0, 0, resp, got);
        begin
            axil_step();
            read_then(window(2, RX_ID), RESET_CORE, 0, data, read_resp, read_got);
        end
    join
    if (!got || resp !== SLVERR)
        fail($sformatf("forwarded write cut by the core reset: got %0b resp %02b, expected SLVERR", got, resp));
    if (!read_got || read_resp !== SLVERR)
        fail($sformatf("read waiting behind a write at the core reset: got %0b resp %02b, expected SLVERR", read_got, read_resp));
    axil_expect(TOP_ID, TOP_ID_VALUE);
    fork
        axil_read_timed(window(1, RX_ID), data, read_resp, read_got);
        begin
            axil_step();
            write_then(window(1, AA_BASE), 32'h2468_ACE0, RESET_CORE, 0, resp, got);
        end
    join
    if (!read_got || read_resp !== SLVERR)
        fail($sformatf("forwarded read cut by the core reset: got %0b resp %02b, expected SLVERR", read_got, read_resp));
    if (!got || resp !== SLVERR)
        fail($sformatf("write waiting behind a read at the core reset: got %0b resp %02b, expected SLVERR", got, resp));
    axil_expect(window(1, AA_BASE), 32'd0);
    axil_expect(window(2, AA_BASE), 32'd0);

    // a normal configuration still works after all this
    configure();
    for (int n = 0; n < 4; n++)
        axil_expect(window(n, AA_BASE + 8'hC), ACCESS_ADDRESS[3]);
    #(2000.0);

    run_test_mode();
endtask

// With test_mode at 1 and scan_en at 0 every clock is clk, so the host bus runs on
// clk and the sample FIFOs fill on clk even with the sample clocks stopped.
task automatic run_test_mode();
    logic [7:0] test_mode_snr;
    logic [31:0] test_mode_stamp;
    logic [7:0] replay_snr;
    int spacing;
    int aa_start;
    logic [31:0] status [4];
    longint core_start;
    longint axil_start;
    logic [31:0] first_count [4];
    logic [31:0] second_count [4];
    logic [31:0] counts [4];
    real first_ns [4];
    real window_cycles;

    core_edge();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    adc_rst_n = 4'h0;
    adc_stopped = 1'b1;
    #(200.0);
    test_mode = 1'b1;
    #(200.0);
    adc_rst_n = 4'hF;
    core_edge();
    rst_n = 1'b1;
    release_edge = core_edges;
    axil_step();
    s_axil_aresetn = 1'b1;

    core_start = core_edges;
    axil_start = axil_edges;
    repeat (64)
        core_edge();
    if (axil_edges - axil_start != core_edges - core_start)
        fail($sformatf("test mode: axil_clk rose %0d times in %0d clk cycles", axil_edges - axil_start, core_edges - core_start));

    axil_expect(TOP_ID, TOP_ID_VALUE);
    axil_write(HOLD_TIME, 32'h0123);
    axil_expect(HOLD_TIME, 32'h0123, 32'hFFF);
    for (int n = 0; n < 4; n++) begin
        axil_expect(window(n, RX_ID), RX_ID_VALUE);
        axil_write(window(n, AA_BASE), 32'hC0DE_0000 | 32'(n));
        axil_expect(window(n, AA_BASE), 32'hC0DE_0000 | 32'(n));
    end

    for (int n = 0; n < 4; n++) begin
        axil_read(window(n, SAMPLE_COUNT), first_count[n]);
        first_ns[n] = $realtime;
    end
    #(7000.0);
    for (int n = 0; n < 4; n++) begin
        axil_read(window(n, SAMPLE_COUNT), second_count[n]);
        window_cycles = ($realtime - first_ns[n]) / core_period;
        if (second_count[n] - first_count[n] < int'(window_cycles / 7.0) - 3
            || second_count[n] - first_count[n] > int'(window_cycles / 7.0) + 3)
            fail($sformatf("test mode: partition %0d took %0d samples in %0.0f cycles with the sample clocks stopped", n,
                           second_count[n] - first_count[n], window_cycles));
    end
    read_partition_counts(FIFO_OVERFLOW_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] == 0)
            fail($sformatf("test mode: partition %0d counted no overflow with its FIFO written on every clk", n));

    // Each sample is held for the 7 cycles in which the full FIFO frees one entry,
    // so every sample is written once and the packet must come through whole.
    // Every receiver gets receiver 0's samples, and the identical partitions,
    // all on clk and out of reset in one cycle, must then report one SNR.
    configure();
    wait_core_edge(release_edge + PLAY_AFTER_RELEASE);
    play_held(replay_first(), replay_last(), '{0, 0, 0, 0});
    wait_records(100000.0);
    test_mode_stamp = last_record[1];
    if (last_record.size() > 2 && (last_record[2][15:8] !== last_record[2][7:0] || last_record[2][23:16] !== last_record[2][7:0]
                                   || last_record[2][31:24] !== last_record[2][7:0]))
        fail($sformatf("test mode: identical samples gave SNR bytes %08x", last_record[2]));
    test_mode_snr = last_record[2][7:0];

    // Receiver r hears the packet and leaves its ADC reset r x spacing cycles after receiver 0, so its
    // descriptor follows by exactly that much. The matcher checks each table entry's hold once in 16 cycles and
    // closes through its scan, so with HOLD_TIME at 7 a group closes 113 to about 146 cycles after its first
    // copy. With no_wait each copy comes two frames more than 113 cycles after the one before, 169 in all, and
    // opens a group of its own; the spacing stays 113 modulo a frame, so that every partition keeps the sample
    // grid of the first playback. Receivers 1 and 3 leave their reset a frame later still, so their FIFOs hold
    // each sample 4 entries away from receivers 0 and 2, on the same frame grid.
    watchdog_ns = $realtime + 1000000.0;
    axil_write(HOLD_TIME, 32'd7);
    spacing = 16 * 7 + 1 + 2 * 28;
    axil_write(TOP_CTRL, 32'd3);
    for (int replay = 0; replay < 4; replay++) begin
        release_receivers('{0, spacing + 28, 2 * spacing, 3 * spacing + 28});
        replay_copies = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
        play_held(replay_first(), replay_last(), '{0, spacing, 2 * spacing, 3 * spacing});
        wait_replay();
        if (replay == 0)
            replay_snr = seen_word2[seen_word2.size() - 4][7:0];
        for (int k = 0; k < 4; k++)
            if (seen_word2[seen_word2.size() - 4 + k] !== ({4{replay_snr}} & (32'hFF << (8 * k))))
                fail($sformatf("test mode replay %0d: SNR bytes %08x from receiver %0d alone, expected %02x", replay,
                               seen_word2[seen_word2.size() - 4 + k], k, replay_snr));
    end

    // With the wait on, each staggered copy is under way when the one before it posts, so all four join. The
    // replay starts on another phase of the sample slot than those above, so its SNR is only the same in all four.
    axil_write(TOP_CTRL, 32'd1);
    spacing = 16 * 7 + 1;
    release_receivers('{0, spacing + 28, 2 * spacing, 3 * spacing + 28});
    replay_copies = '{4'b1111};
    play_held(replay_first(), replay_last(), '{0, spacing, 2 * spacing, 3 * spacing});
    wait_replay();
    replay_snr = seen_word2[seen_word2.size() - 1][7:0];
    if (replay_snr == 8'd0 || seen_word2[seen_word2.size() - 1] !== {4{replay_snr}})
        fail($sformatf("test mode replay with the wait: SNR bytes %08x from identical copies",
                       seen_word2[seen_word2.size() - 1]));

    // A receive clear leaves nothing of the samples before it. Each receiver hears the packet a different
    // number of samples late until every ADC reset falls for 4 cycles inside the access address, and the
    // same samples from there on, so the four partitions must then agree. The clear comes at three places a
    // frame or two apart, where the symbols that the demodulator gives as 0 after a clear carry address bits.
    aa_start = int'(expect_words[expect_base[0] + 2]);
    foreach (CUT_SHIFTS[c]) begin
        int shift;
        shift = CUT_SHIFTS[c];
        release_receivers('{0, 0, 0, 0});
        play_held(aa_start + shift - 64, aa_start + shift, '{0, 7 * 3, 7 * 6, 7 * 9});
        play_held(aa_start + shift, aa_start + 36 * 16, '{0, 0, 0, 0}, aa_start + shift);
        for (int n = 0; n < 4; n++) begin
            axil_read(window(n, RX_STATUS), status[n]);
            if (status[n][15:0] !== status[0][15:0])
                fail($sformatf("test mode: after a receive clear %0d samples into the address, partition %0d RX_STATUS %08x and partition 0 %08x",
                               shift, n, status[n], status[0]));
        end
    end
    release_receivers('{0, 0, 0, 0});
    axil_write(HOLD_TIME, 32'h0C0);

    // The same playback in functional mode, every sample clock on clk and the resets through their
    // synchronizers: the top's time base and each partition start two cycles after the release, so the
    // timestamp must equal the one that test mode gave, to the cycle.
    core_edge();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    adc_rst_n = 4'h0;
    #(200.0);
    test_mode = 1'b0;
    adc_follow = 1'b1;
    #(200.0);
    adc_rst_n = 4'hF;
    core_edge();
    rst_n = 1'b1;
    release_edge = core_edges;
    axil_step();
    s_axil_aresetn = 1'b1;
    configure();
    wait_core_edge(release_edge + PLAY_AFTER_RELEASE);
    replay_copies = '{4'b1111};
    play_held(replay_first(), replay_last(), '{0, 0, 0, 0});
    wait_replay();
    if (last_record[1] !== test_mode_stamp || last_record[2] !== {4{test_mode_snr}})
        fail($sformatf("functional mode on clk: timestamp %0d and SNR bytes %08x, test mode gave %0d and %08x", last_record[1],
                       last_record[2], test_mode_stamp, {4{test_mode_snr}}));
    adc_follow = 1'b0;
endtask

// configuration ends well inside this many cycles after a release, in either mode
localparam int PLAY_AFTER_RELEASE = 2500;

// where the receive clears fall, in samples after the access address starts
localparam int CUT_SHIFTS [3] = '{28, 32, 40};

task automatic wait_core_edge(longint target);
    if (core_edges > target)
        fail($sformatf("cycle %0d after the release passed before the playback", target - release_edge));
    while (core_edges < target)
        core_edge();
endtask

// test mode: receiver 0's samples from first to last, each held for 7 cycles, reach receiver r delay[r] cycles later
task automatic play_held(int first, int last, int delay [4], int clear_index = -1);
    int longest;
    int position;
    int index;
    logic [19:0] word;
    longest = 0;
    for (int r = 0; r < 4; r++)
        if (delay[r] > longest)
            longest = delay[r];
    for (int cycle = 0; cycle < 7 * (last - first) + longest; cycle++) begin
        for (int r = 0; r < 4; r++) begin
            position = cycle - delay[r];
            if (position < 0 || position % 7 != 0)
                continue;
            index = first + position / 7;
            word = (index < last && index < sample_count) ? samples[index] : 20'd0;
            adc_i[r] = word[19:10];
            adc_q[r] = word[9:0];
            if (index < last && index < sample_count)
                drive_ns[r * SAMPLES_MAX + index] = $realtime;
        end
        if (cycle == 7 * (clear_index - first))
            adc_rst_n = 4'h0;
        if (cycle == 7 * (clear_index - first) + 4)
            adc_rst_n = 4'hF;
        core_edge();
    end
endtask

// test mode: every ADC reset falls for 4 cycles, receiver r leaves it leave[r] cycles after receiver 0,
// and the samples stay 0 until 300 cycles after the last release
task automatic release_receivers(int leave [4]);
    int last;
    last = 0;
    for (int r = 0; r < 4; r++) begin
        adc_i[r] = '0;
        adc_q[r] = '0;
        if (leave[r] > last)
            last = leave[r];
    end
    adc_rst_n = 4'h0;
    repeat (4)
        core_edge();
    for (int cycle = 0; cycle < last + 300; cycle++) begin
        for (int r = 0; r < 4; r++)
            if (cycle == leave[r])
                adc_rst_n[r] = 1'b1;
        core_edge();
    end
endtask

// the replayed stretch: from the preamble to a few symbols past the packet's last bit
function automatic int replay_first();
    return int'(expect_words[expect_base[0] + 2]) - 12 * 16;
endfunction

function automatic int replay_last();
    return int'(expect_words[expect_base[0] + 2]) + (32 + int'(expected_word(0, 0)[11:0]) + 6) * 16;
endfunction

task automatic wait_replay();
    real limit;
    limit = $realtime + 50000.0;
    while (replay_copies.size() > 0 && $realtime < limit)
        #(1000.0);
    if (replay_copies.size() > 0)
        fail($sformatf("test mode replay: %0d records missing", replay_copies.size()));
    replay_copies.delete();
endtask

// resets in traffic, in forwarded accesses and in every cycle of a transfer
task automatic read_then(input logic [11:0] address, input int reset_kind, input int cycles_after,
                         output logic [31:0] data, output logic [1:0] resp, output bit got);
    int handshakes_before;
    handshakes_before = ar_handshakes;
    fork
        axil_read_timed(address, data, resp, got);
        begin
            wait (ar_handshakes > handshakes_before);
            axil_step();
            apply_reset(reset_kind, cycles_after);
        end
    join
endtask

task automatic write_then(input logic [11:0] address, input logic [31:0] value, input int reset_kind, input int cycles_after,
                          output logic [1:0] resp, output bit got);
    int handshakes_before;
    handshakes_before = aw_handshakes;
    fork
        axil_write_timed(address, value, 4'hF, 0, 0, resp, got);
        begin
            wait (aw_handshakes > handshakes_before);
            axil_step();
            apply_reset(reset_kind, cycles_after);
        end
    join
endtask

function automatic real planned_start(int k);
    if (event_kind[k] == EVENT_CORE)
        return event_value[k] * 1.0e-3 - core_reset_cycles() * core_period;
    return planned_adc_assert(k);
endfunction

// planned core reset: asserted now, released at its planned time, at least the minimum later
task automatic core_reset_planned(int k);
    real release_at;
    release_at = event_value[k] * 1.0e-3;
    rst_n = 1'b0;
    if (release_at - $realtime < core_reset_cycles() * core_period)
        fail($sformatf("planned core reset is %0.1f ns long, under its minimum", release_at - $realtime));
    wait_until(release_at);
    rst_n = 1'b1;
    for (int r = 0; r < 4; r++)
        void'(kept_after(r, $realtime));
endtask

// called 1 ns after the handshake edge; cycles_after counts core cycles from there, and AXI resets keep to axil_clk edges
task automatic apply_reset(int kind, int cycles_after);
    if (kind == RESET_CORE) begin
        repeat (cycles_after)
            core_edge();
        core_reset(1'b1);
    end else if (kind == RESET_AXIL) begin
        repeat (cycles_after / 2)
            axil_step();
        axil_reset(1'b1);
    end else begin
        next_event++;
        if (event_kind[next_event - 1] == EVENT_CORE)
            core_reset_planned(next_event - 1);
        else
            adc_reset_planned(next_event - 1);
    end
endtask

task automatic wait_for_records(int count);
    real limit;
    limit = $realtime + 200000.0;
    while (next_expected < count && $realtime < limit)
        #(1000.0);
    if (next_expected < count)
        fail($sformatf("only %0d of the first %0d records arrived", next_expected, count));
endtask

task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit got;
    logic [31:0] counts [4];

    start_run();

    // each receiver's ADC reset alone, inside a packet and a forwarded read of that partition
    for (int r = 0; r < 4; r++) begin
        if (event_receiver[next_event] != r)
            fail($sformatf("reset plan entry %0d is for receiver %0d, expected %0d", next_event, event_receiver[next_event], r));
        wait_until(planned_start(next_event) - 100.0);
        read_then(window(r, RX_CTRL), RESET_PLANNED, 0, data, resp, got);
        if (!got || resp !== OKAY || data[15:0] !== 16'hFF01)
            fail($sformatf("read across receiver %0d ADC reset: got %0b resp %02b data %08x", r, got, resp, data));
        axil_expect(window(r, PACKET_COUNT), 32'(r));
        axil_expect(window(r, AA_BASE), aa_table[0]);
    end

    // core reset inside a packet and a forwarded read, released at a planned time
    wait_for_records(4);
    wait_until(planned_start(next_event) - 120.0);
    read_then(window(1, RX_ID), RESET_PLANNED, 0, data, resp, got);
    if (!got || resp !== SLVERR)
        fail($sformatf("read cut by the core reset: got %0b resp %02b, expected SLVERR", got, resp));
    axil_expect(TOP_ID, TOP_ID_VALUE);
    axil_expect(window(1, RX_CTRL), 32'd0);
    axil_expect(RECORD_COUNT, 32'd0);
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 0)
            fail($sformatf("partition %0d PACKET_COUNT %0d after the core reset", n, counts[n]));
    configure();

    // AXI reset inside a packet and a forwarded read; the late response must not reach the host
    wait_played(marks[5]);
    read_then(window(3, RX_ID), RESET_AXIL, 0, data, resp, got);
    if (got)
        fail($sformatf("read cut by the AXI reset was answered %02b %08x", resp, data));
    axil_expect(window(3, AA_BASE), aa_table[0]);
    axil_expect(window(3, RX_CTRL), 32'h0000_FF01, 32'hFF01);

    // every reset together at its minimum, from whatever state the traffic left
    wait_played(marks[6]);
    repeat ($urandom_range(40))
        core_edge();
    fork
        axil_write_timed(window(2, AA_BASE + 8'hC), aa_table[3], 4'hF, 0, 0, resp, got);
        begin
            repeat ($urandom_range(6))
                axil_step();
            fork
                core_reset();
                axil_reset();
                adc_reset(0);
                adc_reset(1);
                adc_reset(2);
                adc_reset(3);
            join
        end
    join
    axil_expect(TOP_ID, TOP_ID_VALUE);
    axil_expect(window(2, AA_BASE + 8'hC), 32'd0);
    configure();

    // each receiver reset once more at a planned edge, so that the last packet is on a known sample grid
    fork
        adc_reset_planned(next_event);
        adc_reset_planned(next_event + 1);
        adc_reset_planned(next_event + 2);
        adc_reset_planned(next_event + 3);
    join
    next_event += 4;

    finish_traffic(100000.0);

    // resets in each cycle of a forwarded read and write
    axil_write(window(1, RX_CTRL), 32'h0000_5501);
    for (int cycle = 0; cycle < 20; cycle += 2) begin
        read_then(window(1, RX_ID), RESET_AXIL, cycle, data, resp, got);
        if (got && (resp !== OKAY || data !== RX_ID_VALUE))
            fail($sformatf("read %0d cycles before the AXI reset answered %02b %08x", cycle, resp, data));
        axil_expect(window(1, RX_CTRL), 32'h0000_5501);
        write_then(window(1, AA_BASE + 8'h8), 32'h600D_0000 | 32'(cycle), RESET_AXIL, cycle, resp, got);
        if (got && resp !== OKAY)
            fail($sformatf("write %0d cycles before the AXI reset answered %02b", cycle, resp));
        axil_read(window(1, AA_BASE + 8'h8), data);
        if (data !== (32'h600D_0000 | 32'(cycle)) && data !== ACCESS_ADDRESS[2])
            fail($sformatf("AA_2 reads %08x after a write cut by the AXI reset", data));
        axil_write(window(1, AA_BASE + 8'h8), ACCESS_ADDRESS[2]);
    end
    for (int cycle = 0; cycle < 20; cycle++) begin
        read_then(window(1, RX_ID), RESET_CORE, cycle, data, resp, got);
        if (!got)
            fail($sformatf("read %0d cycles before the core reset got no response", cycle));
        else if (resp !== SLVERR && !(resp === OKAY && data === RX_ID_VALUE))
            fail($sformatf("read %0d cycles before the core reset answered %02b %08x", cycle, resp, data));
        axil_write(window(1, AA_BASE + 8'h8), 32'h0BAD_0000 | 32'(cycle));
        write_then(window(1, AA_BASE + 8'h4), 32'h600D_0000 | 32'(cycle), RESET_CORE, cycle, resp, got);
        if (!got)
            fail($sformatf("write %0d cycles before the core reset got no response", cycle));
        else if (resp !== SLVERR && resp !== OKAY)
            fail($sformatf("write %0d cycles before the core reset answered %02b", cycle, resp));
        axil_expect(window(1, AA_BASE + 8'h8), 32'd0);
        axil_expect(window(1, AA_BASE + 8'h4), 32'd0);
    end
    axil_expect(TOP_ID, TOP_ID_VALUE);
endtask
