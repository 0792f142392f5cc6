// release 1.1 header-error runs: counters, record deadlines and the bench's own steps from header.hex
localparam logic [11:0] LATE_COPY_COUNT = 12'h050;
localparam int HEADER_MAX = 1024;
localparam int HEADER_RECORDS = 12;
localparam int KIND_PLAIN = 0;
localparam int KIND_STALL = 1;
localparam int KIND_RESETS = 2;

logic [31:0] header_words [HEADER_MAX];
int header_kind = KIND_PLAIN;
logic [31:0] header_hold = '0;
logic [31:0] header_ctrl = 32'd1;
int records_before_reset = 0;
int crc_failed_before_reset = 0;

// arrival of each record, by its index among the expected ones
int arrival_index [$];
real arrival_ns [$];

always @(record_done) begin
    arrival_index.push_back(next_expected - 1);
    arrival_ns.push_back($realtime);
end

task automatic load_header();
    string directory;
    directory = {"tests/cases/", test};
    if (run_threshold_value >= 0)
        directory = {directory, $sformatf("_t%0d", run_threshold_value)};
    $readmemh({directory, "/header.hex"}, header_words);
    if ($isunknown(header_words[0]) || header_words[HEADER_RECORDS] != expect_count) begin
        fail({"header plan for ", test, " is missing or does not fit its records"});
        finish_run();
    end
    header_kind = header_words[0];
    header_hold = header_words[1];
    header_ctrl = header_words[2];
endtask

// TOP_CTRL as a release 1.0 driver leaves it, then the run's hold time and control
task automatic header_setup();
    axil_expect(TOP_CTRL, 32'd1, 32'h3);
    axil_expect(LATE_COPY_COUNT, 32'd0);
    axil_write(HOLD_TIME, header_hold);
    axil_expect(HOLD_TIME, header_hold, 32'hFFF);
    if (header_ctrl != 32'd1) begin
        axil_write(TOP_CTRL, header_ctrl);
        axil_expect(TOP_CTRL, header_ctrl, 32'h3);
    end
endtask

task automatic check_header_counts();
    logic [31:0] counts [4];
    int crc_failed;

    crc_failed = 0;
    for (int k = 0; k < seen_word0.size(); k++)
        crc_failed += !seen_word0[k][21];
    axil_expect(RECORD_COUNT, 32'(records_seen - records_before_reset));
    axil_expect(CRC_FAIL_COUNT, 32'(crc_failed - crc_failed_before_reset));
    axil_expect(LATE_COPY_COUNT, header_words[3]);
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != header_words[4 + n])
            fail($sformatf("partition %0d PACKET_COUNT %0d, expected %0d finished descriptors", n, counts[n],
                           header_words[4 + n]));
    read_partition_counts(DROP_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != header_words[8 + n])
            fail($sformatf("partition %0d DROP_COUNT %0d, expected %0d", n, counts[n], header_words[8 + n]));
    read_partition_counts(FIFO_OVERFLOW_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 0)
            fail($sformatf("partition %0d FIFO_OVERFLOW_COUNT %0d", n, counts[n]));
endtask

// every record by its deadline, and its latency after the end of its last copy's capture
task automatic check_deadlines();
    real latency [$];
    real longest;
    real deadline;
    real last_end;
    int k;

    longest = 0.0;
    foreach (arrival_ns[a]) begin
        k = arrival_index[a];
        if (k < 0 || k >= expect_count)
            continue;
        deadline = header_words[HEADER_RECORDS + 1 + 2 * k];
        last_end = header_words[HEADER_RECORDS + 2 + 2 * k];
        if (arrival_ns[a] > deadline)
            fail($sformatf("record %0d arrived at %0.0f ns, %0.0f ns after its deadline (%0.1f us after its last copy)", k,
                           arrival_ns[a], arrival_ns[a] - deadline, (arrival_ns[a] - last_end) / 1000.0));
        latency.push_back(arrival_ns[a] - last_end);
        if (arrival_ns[a] - last_end > longest)
            longest = arrival_ns[a] - last_end;
    end
    latency.sort();
    if (latency.size() > 0) begin
        $display("record latency after the last copy: median %0.2f us, longest %0.2f us over %0d records",
                 latency[latency.size() / 2] / 1000.0, longest / 1000.0, latency.size());
        $display("FIGURE record_latency_cycles %0d", int'(longest / core_period));
    end
endtask

// ADC reset of receiver 2 while a group waits for its copy, the AXI4-Lite reset while another waits, receiver 2
// held in reset across two packets, and the core reset while a group waits
task automatic header_resets();
    logic [31:0] data;

    wait_until(planned_start(0) - 100.0);
    adc_reset_planned(0);

    wait_played(marks[0]);
    axil_reset();
    axil_expect(TOP_CTRL, header_ctrl, 32'h3);
    axil_expect(HOLD_TIME, header_hold, 32'hFFF);

    wait_played(marks[1]);
    if ($realtime > planned_adc_release(1) - 20000.0)
        fail("receiver 2 held in reset for less than 20 us");
    adc_rst_n[2] = 1'b0;
    wait_until(planned_adc_release(1));
    adc_rst_n[2] = 1'b1;
    if (kept_after(2, $realtime) != event_value[1] + 3)
        fail($sformatf("receiver 2 keeps sample %0d after its reset, planned %0d", kept_after(2, $realtime), event_value[1] + 3));

    wait_until(planned_start(2) - 100.0);
    core_reset_planned(2);
    records_before_reset = records_seen;
    crc_failed_before_reset = 0;
    for (int k = 0; k < seen_word0.size(); k++)
        crc_failed_before_reset += !seen_word0[k][21];
    axil_expect(TOP_CTRL, 32'd0);
    axil_expect(HOLD_TIME, 32'h0C0, 32'hFFF);
    axil_expect(LATE_COPY_COUNT, 32'd0);
    axil_expect(RECORD_COUNT, 32'd0);
    axil_read(TOP_STATUS, data);
    if (data[8:0] !== 9'd0)
        fail($sformatf("TOP_STATUS %08x after the core reset", data));
    configure();
    header_setup();
endtask

task automatic run_header();
    logic [31:0] status;

    load_header();
    start_run();
    header_setup();
    case (header_kind)
        KIND_STALL: begin
            // the host holds the stream until the mark, across two packets on one channel
            stream_mode = STREAM_STALLED;
            wait_played(marks[0]);
            axil_read(TOP_STATUS, status);
            $display("[%0t] TOP_STATUS %08x before the host lets go", $time, status);
            if (!status[8])
                fail($sformatf("TOP_STATUS %08x does not show the output buffer full during the stall", status));
            stream_mode = STREAM_READY;
        end
        KIND_RESETS: header_resets();
        default: ;
    endcase
    finish_traffic();
    check_header_counts();
    check_deadlines();
endtask
