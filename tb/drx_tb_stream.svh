// expected records
localparam int FLAG_DROPPABLE = 4;
localparam int FLAG_SNR_EXACT = 8;
localparam int TIMESTAMP_SLACK = 118;

int expect_count = 0;
int expect_base [256];
int next_expected = 0;
int records_seen = 0;
int records_skipped = 0;
logic [31:0] seen_word0 [$];
logic [31:0] seen_word2 [$];

task automatic load_expected();
    int position;
    expect_count = expect_words[0];
    position = 1;
    for (int k = 0; k < expect_count; k++) begin
        expect_base[k] = position;
        position += 6 + expect_words[position + 1];
    end
endtask

function automatic logic [31:0] expected_word(int k, int j);
    return expect_words[expect_base[k] + 6 + j];
endfunction

function automatic int expected_length(int k);
    return expect_words[expect_base[k] + 1];
endfunction

function automatic int expected_flags(int k);
    return expect_words[expect_base[k]];
endfunction

// host side of the stream
localparam int STREAM_READY = 0;
localparam int STREAM_RANDOM = 1;
localparam int STREAM_STALLED = 2;
int stream_mode = STREAM_READY;
int stream_ready_percent = 90;

logic [31:0] record [$];
logic [31:0] last_record [$];
bit stream_waiting = 1'b0;
logic [32:0] stream_waiting_word;
event record_done;

// tready changes at the falling edge, which the monitor below already takes, to avoid a time step of its own
always @(negedge clk) begin
    case (stream_mode)
        STREAM_READY: m_axis_tready = 1'b1;
        STREAM_RANDOM: m_axis_tready = ($urandom_range(99) < stream_ready_percent);
        default: m_axis_tready = 1'b0;
    endcase

    core_reset_samples = rst_n ? 0 : core_reset_samples + 1;

    if (rst_n && $isunknown({m_axis_tvalid, m_axis_tlast}))
        fail("host stream control output unknown");
    if (core_reset_samples > 1 && m_axis_tvalid)
        fail("m_axis_tvalid high during core reset");

    if (stream_waiting && rst_n && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== stream_waiting_word))
        fail($sformatf("stream word changed before it moved: %09x then %0b %09x", stream_waiting_word, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
    stream_waiting = m_axis_tvalid && !m_axis_tready && rst_n;
    stream_waiting_word = {m_axis_tlast, m_axis_tdata};

    if (!rst_n)
        record.delete();
    else if (m_axis_tvalid && m_axis_tready) begin
        record.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
            last_record = record;
            record.delete();
            check_record(last_record);
            -> record_done;
        end else if (record.size() > 131)
            fail("stream record longer than 131 words without tlast");
    end
end

function automatic int circular_distance(int a, int b);
    int difference;
    difference = (a - b) & 20'hF_FFFF;
    return difference > 32'h8_0000 ? 32'h10_0000 - difference : difference;
endfunction

function automatic int timestamp_distance(int k, logic [31:0] word1);
    int best;
    best = 1 << 20;
    for (int r = 0; r < 4; r++) begin
        logic [31:0] start;
        int distance;
        start = expect_words[expect_base[k] + 2 + r];
        if (start == 32'hFFFF_FFFF)
            continue;
        distance = circular_distance(int'(word1[19:0]), time_count_at(drive_ns[r * SAMPLES_MAX + start]));
        if (distance < best)
            best = distance;
    end
    return best;
endfunction

// A sample clock faster than 16 MHz shortens the 32 address symbols that the
// timestamp is referred back over, so the slack grows by that much there.
function automatic int timestamp_slack();
    if (!adc_from_core)
        return TIMESTAMP_SLACK;
    return TIMESTAMP_SLACK + int'($ceil(32.0 * 16.0 * (62.5 - adc_core_ratio * core_period) / core_period));
endfunction

function automatic string describe(logic [31:0] word0);
    return $sformatf("length %0d channel %0d aa %0d copies %04b crc_ok %0b truncated %0b overflow %0b P %0d",
                     word0[11:0], word0[14:12], word0[16:15], word0[20:17], word0[21], word0[22], word0[23], word0[31:24]);
endfunction

// fields that identify which packet a record belongs to
function automatic logic [31:0] key_of(logic [31:0] word0);
    return word0 & 32'h001F_FFFF;
endfunction

// a replay in test mode expects its packet again, in records whose copies it lists here
logic [3:0] replay_copies [$];

function automatic void check_record(logic [31:0] got [$]);
    int k;
    logic [31:0] word0;
    logic [31:0] head;
    int best;
    string where;

    records_seen++;
    if (replay_copies.size() > 0)
        next_expected = 0;
    word0 = got[0];
    seen_word0.push_back(got[0]);
    seen_word2.push_back(got[2]);

    $display("[%0t] record %0d: %s timestamp %0d SNR %08x", $time, records_seen, describe(word0), got[1][19:0], got[2]);

    // records that the run allows to be dropped are skipped until one matches
    while (next_expected < expect_count && (expected_flags(next_expected) & FLAG_DROPPABLE)
           && (key_of(expected_word(next_expected, 0)) !== key_of(word0)
               || timestamp_distance(next_expected, got[1]) > timestamp_slack())) begin
        next_expected++;
        records_skipped++;
    end
    if (next_expected >= expect_count) begin
        fail($sformatf("record %0d not expected: %s", records_seen, describe(word0)));
        return;
    end
    k = next_expected;
    next_expected++;
    where = $sformatf("record %0d (expected %0d)", records_seen, k);
    head = expected_word(k, 0);
    if (replay_copies.size() > 0)
        head[20:17] = replay_copies.pop_front();

    if (got.size() != expected_length(k)) begin
        fail($sformatf("%s has %0d words, expected %0d: got %s, expected %s", where, got.size(), expected_length(k),
                       describe(word0), describe(head)));
        return;
    end

    if (word0 !== head)
        fail($sformatf("%s word 0 %08x: %s; expected %08x: %s", where, word0, describe(word0), head, describe(head)));

    // timestamp within one symbol of the first access-address sample of a contributing copy
    if (got[1][31:20] != 0)
        fail($sformatf("%s word 1 %08x has bits 31:20 set", where, got[1]));
    best = timestamp_distance(k, got[1]);
    if (best > timestamp_slack())
        fail($sformatf("%s timestamp %0d is %0d cycles from the nearest copy's access address", where, got[1][19:0], best));

    // SNR bytes equal the model's where every copy was captured on a known sample grid
    if ((expected_flags(k) & FLAG_SNR_EXACT) && got[2] !== expected_word(k, 2))
        fail($sformatf("%s SNR bytes %08x, model %08x (%s)", where, got[2], expected_word(k, 2), describe(word0)));
    for (int n = 0; n < 4; n++) begin
        logic [7:0] snr;
        snr = got[2][8 * n +: 8];
        if (head[17 + n] && snr == 0)
            fail($sformatf("%s SNR of contributing partition %0d is 0", where, n));
        else if (!head[17 + n] && snr != 0)
            fail($sformatf("%s SNR of absent partition %0d is %0d", where, n, snr));
    end

    for (int j = 3; j < got.size(); j++)
        if (got[j] !== expected_word(k, j))
            fail($sformatf("%s payload word %0d is %08x, expected %08x (%s)", where, j - 3, got[j], expected_word(k, j),
                           describe(word0)));
endfunction

// the earliest first access-address sample of any expected copy
function automatic real first_address_ns();
    real earliest;
    earliest = PLAY_START_NS + play_length_ns();
    for (int k = 0; k < expect_count; k++)
        for (int r = 0; r < 4; r++) begin
            logic [31:0] start;
            start = expect_words[expect_base[k] + 2 + r];
            if (start != 32'hFFFF_FFFF && edge_time(r, int'(start)) < earliest)
                earliest = edge_time(r, int'(start));
        end
    return earliest;
endfunction

function automatic int required_records();
    int last;
    last = 0;
    for (int k = 0; k < expect_count; k++)
        if (!(expected_flags(k) & FLAG_DROPPABLE))
            last = k + 1;
    return last;
endfunction

task automatic wait_records(real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (next_expected < required_records() && $realtime < limit)
        #(1000.0);
    if (next_expected < required_records())
        fail($sformatf("%0d of %0d records arrived", next_expected - records_skipped, expect_count));
endtask
