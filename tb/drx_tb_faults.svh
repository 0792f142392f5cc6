// fault runs
localparam int FAULT_PLAN_SLOTS = 32;
localparam int FAULT_TABLE_FULL = 3;
localparam logic [31:0] RESET_HOLD_TIME = 32'h0C0;

logic [31:0] fault_plan [FAULT_PLAN_SLOTS];
int fault_kind = 0;
logic [31:0] fault_ctrl = 32'd1;
int fault_records = 0;
int free_order_from = 0;
int watched_count = 0;

logic [31:0] arrived_word0 [$];
logic [31:0] arrived_word1 [$];

always @(record_done) begin
    arrived_word0.push_back(last_record[0]);
    arrived_word1.push_back(last_record[1]);
end

// fault.hex: kind, TOP_CTRL, records, first record of free order, watched packets, then a key and copies for each
// watched packet and each partition's descriptors posted while the host holds the stream
task automatic load_fault_plan();
    $readmemh({"tests/cases/", test, "/fault.hex"}, fault_plan);
    if ($isunknown(fault_plan[0]) || fault_plan[2] != expect_count || fault_plan[3] > expect_count
        || 5 + 2 * fault_plan[4] + 4 > FAULT_PLAN_SLOTS) begin
        fail({"fault plan for ", test, " is missing or does not fit its records"});
        finish_run();
    end
    fault_kind = fault_plan[0];
    fault_ctrl = fault_plan[1];
    fault_records = fault_plan[2];
    free_order_from = fault_plan[3];
    watched_count = fault_plan[4];
endtask

function automatic logic [31:0] watched_key(int w);
    return fault_plan[5 + 2 * w];
endfunction

function automatic logic [3:0] watched_copies(int w);
    return fault_plan[6 + 2 * w][3:0];
endfunction

function automatic int posted_by_stall(int n);
    return fault_plan[5 + 2 * watched_count + n];
endfunction

// the packet of expected record k, by its fields and the address time of its first copy
function automatic string packet_of(int k);
    logic [31:0] head;
    int receiver;

    head = expected_word(k, 0);
    receiver = 0;
    while (receiver < 3 && !head[17 + receiver])
        receiver++;
    return $sformatf("the packet on channel %0d (aa %0d, length %0d, copies %04b), address at %0.1f us", head[14:12],
                     head[16:15], head[11:0], head[20:17],
                     edge_time(receiver, int'(expect_words[expect_base[k] + 2 + receiver])) / 1000.0);
endfunction

bit reported_missing [256];

// Each record is looked at while it still arrives, before check_record compares it at its last word. The groups of the
// records from free_order_from on open in the order in which the matcher serves its queues, so their records may
// leave in any order and each one's expected entry is moved to the head of the rest first.
task automatic follow_records();
    int handled;
    int base;
    logic [31:0] head;
    logic [31:0] key;

    handled = -1;
    forever begin
        @(negedge clk);
        if (record.size() < 2 || handled == records_seen)
            continue;
        handled = records_seen;
        head = record[0];

        // watched packets by their copies
        for (int w = 0; w < watched_count; w++) begin
            key = watched_key(w);
            if (head[14:12] == key[2:0] && head[16:15] == key[4:3] && head[20:17] !== watched_copies(w))
                fail($sformatf("packet on channel %0d, aa %0d leaves a record with copies %04b, expected one with copies %04b",
                               key[2:0], key[4:3], head[20:17], watched_copies(w)));
        end

        // droppable records passed over are missing
        for (int k = next_expected; k < expect_count && (expected_flags(k) & FLAG_DROPPABLE); k++)
            if (key_of(expected_word(k, 0)) === key_of(head) && timestamp_distance(k, record[1]) <= timestamp_slack()) begin
                for (int j = next_expected; j < k; j++) begin
                    fail({"no record of ", packet_of(j)});
                    reported_missing[j] = 1'b1;
                end
                break;
            end

        // free order
        if (next_expected < free_order_from)
            continue;
        for (int k = next_expected; k < expect_count; k++)
            if (key_of(expected_word(k, 0)) === key_of(head)) begin
                base = expect_base[k];
                expect_base[k] = expect_base[next_expected];
                expect_base[next_expected] = base;
                break;
            end
    end
endtask

// every planned record once
task automatic check_every_record();
    int found;

    for (int k = 0; k < expect_count; k++) begin
        found = 0;
        foreach (arrived_word0[a])
            if (key_of(arrived_word0[a]) === key_of(expected_word(k, 0))
                && timestamp_distance(k, arrived_word1[a]) <= timestamp_slack())
                found++;
        if (found != 1 && !reported_missing[k])
            fail($sformatf("%0d records of %s", found, packet_of(k)));
    end
    if (records_seen != fault_records)
        fail($sformatf("%0d records, expected %0d", records_seen, fault_records));
endtask

// each watched packet leaves as one record with every copy and a good CRC
task automatic check_watched();
    logic [31:0] key;
    logic [3:0] copies;
    logic [31:0] head;
    string seen;
    int count;

    for (int w = 0; w < watched_count; w++) begin
        key = watched_key(w);
        copies = watched_copies(w);
        seen = "";
        count = 0;
        foreach (arrived_word0[a])
            if (arrived_word0[a][14:12] == key[2:0] && arrived_word0[a][16:15] == key[4:3]) begin
                seen = {seen, $sformatf(" %04b", arrived_word0[a][20:17])};
                count++;
                head = arrived_word0[a];
            end
        if (count != 1)
            fail($sformatf("packet on channel %0d, aa %0d left as %0d records with copies%s, expected one with copies %04b",
                           key[2:0], key[4:3], count, seen, copies));
        else if (head[20:17] !== copies || !head[21])
            fail($sformatf("packet on channel %0d, aa %0d left as %s, expected copies %04b and crc_ok 1", key[2:0], key[4:3],
                           describe(head), copies));
    end
endtask

// the host holds the stream until every descriptor is posted, with the output buffer and the group table full
task automatic table_full_stall();
    logic [31:0] status;
    logic [31:0] counts [4];

    wait_played(marks[0]);
    axil_read(TOP_STATUS, status);
    $display("[%0t] TOP_STATUS %08x with the table full", $time, status);
    if (status[8:0] !== 9'h1F0)
        fail($sformatf("TOP_STATUS %08x, the stimulus was made for 1F0 (buffer full, 15 closed groups waiting)", status));

    wait_played(marks[1]);
    read_partition_counts(PACKET_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != posted_by_stall(n))
            fail($sformatf("partition %0d PACKET_COUNT %0d before the host takes the stream, expected %0d", n, counts[n],
                           posted_by_stall(n)));
    read_partition_counts(DROP_COUNT, counts);
    for (int n = 0; n < 4; n++)
        if (counts[n] != 0)
            fail($sformatf("partition %0d DROP_COUNT %0d before the host takes the stream", n, counts[n]));
    if (records_seen != 0)
        fail($sformatf("%0d records out while the host holds the stream", records_seen));
    stream_mode = STREAM_READY;
endtask

task automatic run_faults();
    logic [31:0] hold;
    real limit;

    load_fault_plan();
    if (fault_kind == FAULT_TABLE_FULL)
        stream_mode = STREAM_STALLED;
    start_run();
    hold = hold_time != 0 ? hold_time : RESET_HOLD_TIME;
    axil_expect(HOLD_TIME, hold, 32'hFFF);
    if (fault_ctrl != 32'd1)
        axil_write(TOP_CTRL, fault_ctrl);
    axil_expect(TOP_CTRL, fault_ctrl, 32'h3);
    fork
        follow_records();
    join_none

    if (fault_kind == FAULT_TABLE_FULL)
        table_full_stall();

    wait_play_done();
    limit = $realtime + 200000.0;
    while (records_seen < fault_records && $realtime < limit)
        #(1000.0);

    // one hold and a combine more, so that a record too many still arrives before the checks
    #(16.0 * hold * core_period + 4000.0);

    check_every_record();
    check_watched();
    check_counts();
    axil_expect(LATE_COPY_COUNT, 32'd0);
endtask
