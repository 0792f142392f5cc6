`timescale 1ns/1ps

module tb_top;

    reg clk = 1'b0;
    always #4.255 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         s_axil_aresetn = 1'b0;
    reg  [11:0] s_axil_awaddr = 12'd0;
    reg         s_axil_awvalid = 1'b0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg  [3:0]  s_axil_wstrb = 4'd0;
    reg         s_axil_wvalid = 1'b0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready = 1'b0;
    reg  [11:0] s_axil_araddr = 12'd0;
    reg         s_axil_arvalid = 1'b0;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready = 1'b0;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready = 1'b0;
    wire        m_axis_tlast;
    wire        axil_clk;
    wire [19:0] scan_out;

    drx_top dut (
        .clk (clk), .rst_n (rst_n), .axil_clk (axil_clk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
        .s_axil_wdata (s_axil_wdata), .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready), .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready), .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
        .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready),
        .m_axis_tlast (m_axis_tlast),
        .rx0_adc_clk (1'b0), .rx0_adc_rst_n (1'b0), .rx0_adc_i (10'd0), .rx0_adc_q (10'd0),
        .rx1_adc_clk (1'b0), .rx1_adc_rst_n (1'b0), .rx1_adc_i (10'd0), .rx1_adc_q (10'd0),
        .rx2_adc_clk (1'b0), .rx2_adc_rst_n (1'b0), .rx2_adc_i (10'd0), .rx2_adc_q (10'd0),
        .rx3_adc_clk (1'b0), .rx3_adc_rst_n (1'b0), .rx3_adc_i (10'd0), .rx3_adc_q (10'd0),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out)
    );

    integer errors = 0;
    string  test;
    integer phase;
    integer stall_percent;

    task automatic fail(input string message);
        begin
            $display("BENCH FAIL %0t: %s", $time, message);
            errors = errors + 1;
        end
    endtask

    // handshakes as seen at each axil_clk edge
    reg aw_fire, w_fire, b_fire, ar_fire, r_fire;
    reg [1:0] b_resp_seen, r_resp_seen;
    reg [31:0] r_data_seen;
    integer axil_cycle = 0;

    always @(posedge axil_clk) begin
        axil_cycle  <= axil_cycle + 1;
        aw_fire     <= s_axil_awvalid & s_axil_awready;
        w_fire      <= s_axil_wvalid & s_axil_wready;
        b_fire      <= s_axil_bvalid & s_axil_bready;
        ar_fire     <= s_axil_arvalid & s_axil_arready;
        r_fire      <= s_axil_rvalid & s_axil_rready;
        b_resp_seen <= s_axil_bresp;
        r_resp_seen <= s_axil_rresp;
        r_data_seen <= s_axil_rdata;
    end

    // AXI4-Lite rules: a response holds until taken, readies are low in reset
    reg        b_stalled = 1'b0, r_stalled = 1'b0;
    reg [1:0]  b_held;
    reg [33:0] r_held;
    always @(posedge axil_clk) begin
        if (b_stalled && s_axil_aresetn && (!s_axil_bvalid || s_axil_bresp != b_held)) fail("B response dropped or changed");
        if (r_stalled && s_axil_aresetn && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held)) fail("R response dropped or changed");
        b_stalled <= s_axil_bvalid & ~s_axil_bready & s_axil_aresetn;
        r_stalled <= s_axil_rvalid & ~s_axil_rready & s_axil_aresetn;
        b_held    <= s_axil_bresp;
        r_held    <= {s_axil_rresp, s_axil_rdata};
        if ((!s_axil_aresetn_seen || !rst_n_seen[1]) && (s_axil_awready || s_axil_wready || s_axil_arready))
            fail("ready while in reset");
    end

    // the readies fall at the edge that samples s_axil_aresetn low, and two edges after the one that samples rst_n low
    reg       s_axil_aresetn_seen = 1'b0;
    reg [1:0] rst_n_seen = 2'b00;
    always @(posedge axil_clk) begin
        s_axil_aresetn_seen <= s_axil_aresetn;
        rst_n_seen          <= {rst_n_seen[0], rst_n};
    end

    task automatic aw_send(input [11:0] addr, input integer delay);
        begin
            repeat (delay) @(posedge axil_clk);
            #1;
            s_axil_awaddr  = addr;
            s_axil_awvalid = 1'b1;
            do begin @(posedge axil_clk); #0.1; end while (!aw_fire);
            #0.9;
            s_axil_awvalid = 1'b0;
        end
    endtask

    task automatic w_send(input [31:0] data, input [3:0] strb, input integer delay);
        begin
            repeat (delay) @(posedge axil_clk);
            #1;
            s_axil_wdata  = data;
            s_axil_wstrb  = strb;
            s_axil_wvalid = 1'b1;
            do begin @(posedge axil_clk); #0.1; end while (!w_fire);
            #0.9;
            s_axil_wvalid = 1'b0;
        end
    endtask

    task automatic b_take(input integer delay, output [1:0] resp);
        begin
            repeat (delay) @(posedge axil_clk);
            #1;
            s_axil_bready = 1'b1;
            do begin @(posedge axil_clk); #0.1; end while (!b_fire);
            resp = b_resp_seen;
            #0.9;
            s_axil_bready = 1'b0;
        end
    endtask

    task automatic ar_send(input [11:0] addr, input integer delay);
        begin
            repeat (delay) @(posedge axil_clk);
            #1;
            s_axil_araddr  = addr;
            s_axil_arvalid = 1'b1;
            do begin @(posedge axil_clk); #0.1; end while (!ar_fire);
            #0.9;
            s_axil_arvalid = 1'b0;
        end
    endtask

    task automatic r_take(input integer delay, output [31:0] data, output [1:0] resp);
        begin
            repeat (delay) @(posedge axil_clk);
            #1;
            s_axil_rready = 1'b1;
            do begin @(posedge axil_clk); #0.1; end while (!r_fire);
            data = r_data_seen;
            resp = r_resp_seen;
            #0.9;
            s_axil_rready = 1'b0;
        end
    endtask

    // order: 0 together, 1 address first, 2 data first
    task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb, input integer order,
                             output [1:0] resp);
        begin
            fork
                aw_send(addr, order == 2 ? 3 : 0);
                w_send(data, strb, order == 1 ? 3 : 0);
                b_take({$random} % 3, resp);
            join
        end
    endtask

    task automatic axi_read(input [11:0] addr, output [31:0] data, output [1:0] resp);
        begin
            fork
                ar_send(addr, 0);
                r_take({$random} % 3, data, resp);
            join
        end
    endtask

    task automatic write_ok(input [11:0] addr, input [31:0] data);
        reg [1:0] resp;
        begin
            axi_write(addr, data, 4'hF, {$random} % 3, resp);
            if (resp != 2'b00) fail($sformatf("write 0x%03x answered %0d", addr, resp));
        end
    endtask

    task automatic read_expect(input [11:0] addr, input [31:0] expected, input [1:0] expected_resp);
        reg [31:0] data;
        reg [1:0]  resp;
        begin
            axi_read(addr, data, resp);
            if (resp != expected_resp || (resp == 2'b00 && data != expected))
                fail($sformatf("read 0x%03x gave %08x/%0d, expected %08x/%0d", addr, data, resp, expected, expected_resp));
        end
    endtask

    task automatic reset_all;
        begin
            rst_n = 1'b0;
            s_axil_aresetn = 1'b0;
            repeat (40) @(posedge clk);
            #1;
            rst_n = 1'b1;
            repeat (20) @(posedge axil_clk);
            #1;
            s_axil_aresetn = 1'b1;
            repeat (4) @(posedge axil_clk);
        end
    endtask

    // partition model access
    task automatic load_word(input integer partition, input integer address, input [31:0] word);
        case (partition)
            0: dut.u_rx0.buffer[address] = word;
            1: dut.u_rx1.buffer[address] = word;
            2: dut.u_rx2.buffer[address] = word;
            default: dut.u_rx3.buffer[address] = word;
        endcase
    endtask

    function automatic [7:0] busy_slots(input integer partition);
        case (partition)
            0: busy_slots = dut.u_rx0.slot_busy;
            1: busy_slots = dut.u_rx1.slot_busy;
            2: busy_slots = dut.u_rx2.slot_busy;
            default: busy_slots = dut.u_rx3.slot_busy;
        endcase
    endfunction

    task automatic post(input integer partition, input [49:0] descriptor);
        case (partition)
            0: dut.u_rx0.post(descriptor);
            1: dut.u_rx1.post(descriptor);
            2: dut.u_rx2.post(descriptor);
            default: dut.u_rx3.post(descriptor);
        endcase
    endtask

    function automatic integer partition_errors;
        partition_errors = dut.u_rx0.errors + dut.u_rx1.errors + dut.u_rx2.errors + dut.u_rx3.errors;
    endfunction

    function automatic integer free_count(input [7:0] busy);
        integer k;
        free_count = 0;
        for (k = 0; k < 8; k = k + 1) if (!busy[k]) free_count = free_count + 1;
    endfunction

    // host stream: stalls, AXI4-Stream rules, words collected
    reg [31:0] stream [0:65535];
    reg        stream_last [0:65535];
    reg [19:0] record_time [0:4095];
    reg        record_start = 1'b1;
    integer    stream_count = 0;
    integer    records_seen = 0;
    reg        stream_hold = 1'b1;
    reg        stalled = 1'b0;
    reg [32:0] stalled_word;

    always @(posedge clk) begin
        if (stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != stalled_word))
            fail("stream word dropped or changed while stalled");
        stalled      <= m_axis_tvalid & ~m_axis_tready;
        stalled_word <= {m_axis_tlast, m_axis_tdata};
        if (m_axis_tvalid && m_axis_tready) begin
            stream[stream_count]      <= m_axis_tdata;
            stream_last[stream_count] <= m_axis_tlast;
            stream_count              <= stream_count + 1;
            if (record_start) record_time[records_seen % 4096] <= dut.time_count;
            record_start              <= m_axis_tlast;
            if (m_axis_tlast) records_seen <= records_seen + 1;
        end
        #1;
        m_axis_tready <= stream_hold ? 1'b0 : ({$random} % 100 >= stall_percent);
    end

    // case file: configuration, descriptor posts, expected stream and late copies
    reg [31:0] case_words [0:262143];
    integer    expected_base;
    integer    expected_count;
    integer    expected_records;
    integer    expected_crc_fail;
    integer    expected_late;
    integer    windows;
    integer    slot_of_tag [0:4095];

    localparam KIND_FINISHED = 0;
    localparam KIND_NOTICE = 1;
    localparam KIND_CANCEL = 2;
    localparam KIND_CONTROL = 3;

    function automatic [2:0] lowest_slot(input [7:0] mask);
        integer k;
        lowest_slot = 3'd0;
        for (k = 7; k >= 0; k = k - 1) if (mask[k]) lowest_slot = k;
    endfunction

    task automatic run_case(input string path, input integer full_stall);
        integer position, posts, p, k, partition, kind, tag, count, slot, base, need_k, attempt, entry_kind;
        reg [31:0] when, control;
        reg [19:0] distance;
        reg [49:0] descriptor;
        reg [7:0] mask;
        integer need [0:3];
        reg [31:0] data;
        reg [1:0] resp;
        integer combine_cycles, first_record_seen;
        integer file;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                fail({"no case file ", path});
                return;
            end
            $fclose(file);
            $readmemh(path, case_words);
            write_ok(12'h008, case_words[0]);
            for (k = 0; k < 4; k = k + 1) write_ok(12'h010 + 4 * k, case_words[1 + k]);
            for (k = 0; k < 8; k = k + 1) write_ok(12'h020 + 4 * k, case_words[5 + k]);
            write_ok(12'h004, case_words[13]);
            read_expect(12'h004, case_words[13], 2'b00);
            read_expect(12'h008, case_words[0], 2'b00);
            read_expect(12'h024, case_words[6], 2'b00);

            // expected stream first, to know its length
            position = 14;
            posts = case_words[position];
            position = position + 1;
            base = position;
            for (p = 0; p < posts; p = p + 1) position = position + 7 + case_words[position + 6];
            expected_count = case_words[position];
            expected_base = position + 1;
            expected_late = case_words[expected_base + expected_count];
            windows = case_words[expected_base + expected_count + 1];
            expected_records = 0;
            expected_crc_fail = 0;
            k = 0;
            while (k < expected_count) begin
                expected_records = expected_records + 1;
                if (!case_words[expected_base + k][21]) expected_crc_fail = expected_crc_fail + 1;
                k = k + 3 + case_words[expected_base + k][31:24];
            end

            stream_hold = full_stall != 0;
            first_record_seen = 0;
            position = base;
            for (p = 0; p < posts; p = p + 1) begin
                when       = case_words[position];
                control    = case_words[position + 1];
                partition  = control[1:0];
                kind       = control[5:4];
                tag        = case_words[position + 3] % 4096;
                descriptor = {case_words[position + 5][17:0], case_words[position + 4]};
                count      = case_words[position + 6];

                // a delay, or a value of the time base that must still lie ahead
                if (control[8]) begin
                    distance = when[19:0] - dut.time_count;
                    if (distance[19]) fail($sformatf("post %0d scheduled at %0d, missed", p, when));
                    else while (dut.time_count != when[19:0]) @(posedge clk);
                end else begin
                    repeat (when) @(posedge clk);
                end

                // a group's notices wait until each partition has a slot for every copy
                if (case_words[position + 2] != 0) begin
                    for (k = 0; k < 4; k = k + 1) need[k] = 0;
                    for (k = 0, need_k = position; k < case_words[position + 2]; k = k + 1) begin
                        entry_kind = (case_words[need_k + 1] >> 4) & 3;
                        if (entry_kind == KIND_NOTICE)
                            need[case_words[need_k + 1] & 3] = need[case_words[need_k + 1] & 3] + 1;
                        need_k = need_k + 7 + case_words[need_k + 6];
                    end
                    attempt = 0;
                    while (free_count(busy_slots(0)) < need[0] || free_count(busy_slots(1)) < need[1]
                           || free_count(busy_slots(2)) < need[2] || free_count(busy_slots(3)) < need[3]) begin
                        @(posedge clk);
                        attempt = attempt + 1;
                        if (full_stall != 0 && attempt == 20000) begin
                            // every space and slot is taken: check the status, then let the host drain
                            read_expect(12'h04C, {23'd0, 1'b1, dut.u_matcher.groups_waiting, dut.u_matcher.groups_open}, 2'b00);
                            if (!dut.buffer_full) fail("output buffer not full under a stalled host");
                            $display("host stalled with the output buffer full at %0t", $time);
                            stream_hold = 1'b0;
                        end
                    end
                end

                if (kind == KIND_NOTICE) begin
                    slot = 0;
                    while (slot < 8 && busy_slots(partition)[slot]) slot = slot + 1;
                    if (slot == 8) fail($sformatf("post %0d: partition %0d has no free slot", p, partition));
                    slot_of_tag[tag] = slot;
                    descriptor[2:0] = slot;
                end else if (kind == KIND_FINISHED) begin
                    slot = slot_of_tag[tag];
                    descriptor[2:0] = slot;
                    for (k = 0; k < 256; k = k + 1)
                        load_word(partition, 256 * slot + k, k < count ? case_words[position + 7 + k] : $random);
                end else if (kind == KIND_CONTROL) begin
                    write_ok(12'h004, descriptor[31:0]);
                end else begin
                    mask = 8'd0;
                    for (k = 0; k < count; k = k + 1) mask[slot_of_tag[case_words[position + 7 + k] % 4096]] = 1'b1;
                    descriptor = {2'b01, 12'd0, mask, 25'd0, lowest_slot(mask)};
                end
                if (kind != KIND_CONTROL) post(partition, descriptor);
                position = position + 7 + count;
                if (p == 7 && first_record_seen == 0 && test == "combine") begin
                    first_record_seen = 1;
                    while (records_seen == 0) @(posedge clk);
                    axi_read(12'h048, data, resp);
                    combine_cycles = data;
                    $display("FIGURE combine_cycles %0d", combine_cycles);
                    if (combine_cycles > 300) fail("combine time over 300 cycles");
                end
            end
            stream_hold = 1'b0;

            // a missing record shows in the word count rather than at the watchdog
            for (k = 0; k < 100000 && stream_count < expected_count; k = k + 1) @(posedge clk);
            repeat (400) @(posedge clk);
            if (stream_count != expected_count) fail($sformatf("stream has %0d words, expected %0d", stream_count, expected_count));
            k = 0;
            for (p = 0; p < expected_count; p = p + 1) begin
                if (stream[p] !== case_words[expected_base + p])
                    fail($sformatf("stream word %0d is %08x, expected %08x", p, stream[p], case_words[expected_base + p]));
                if (p == k) k = k + 3 + case_words[expected_base + p][31:24];
                if (stream_last[p] !== (p == k - 1)) fail($sformatf("tlast wrong at word %0d", p));
            end
            read_expect(12'h040, expected_records, 2'b00);
            read_expect(12'h044, expected_crc_fail, 2'b00);
            read_expect(12'h04C, 32'd0, 2'b00);
            read_expect(12'h050, expected_late, 2'b00);

            // record k leaves after its group's rule holds and within the latency that the case allows
            for (k = 0; k < windows && k < records_seen; k = k + 1) begin
                distance = record_time[k] - case_words[expected_base + expected_count + 2 + 2 * k][19:0];
                if (distance > case_words[expected_base + expected_count + 3 + 2 * k][19:0]
                               - case_words[expected_base + expected_count + 2 + 2 * k][19:0])
                    fail($sformatf("record %0d left at %0d, outside %0d to %0d", k, record_time[k],
                                   case_words[expected_base + expected_count + 2 + 2 * k],
                                   case_words[expected_base + expected_count + 3 + 2 * k]));
            end

            // every slot released by a record or a late copy, or freed by a cancel
            for (k = 0; k < 4; k = k + 1)
                if (busy_slots(k) != 8'd0) fail($sformatf("partition %0d ends with slots %b in use", k, busy_slots(k)));
            $display("records %0d, crc failures %0d, late copies %0d, words %0d", expected_records, expected_crc_fail,
                     expected_late, expected_count);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "combine";
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        dut.u_clocking.divide = phase[0];
        @(posedge clk);
        #0.1;
        $display("divider phase %0d: axil_clk %b after the first core edge", phase, axil_clk);
    end

    initial begin
        #20ms;
        fail("watchdog");
        $finish;
    end

    initial begin
        string path;
        #1;
        if (!$value$plusargs("cases=%s", path)) path = "build/unit_top/cases";
        reset_all();
        if (test == "axil") axil_test();
        else run_case({path, "/", test, ".hex"}, test == "stream");
        if (partition_errors() != 0) fail("partition model saw errors");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    `include "tb_axil.svh"

endmodule
