`timescale 1ns/1ps

module adc_reset_tb;

    localparam real PERIOD = 8.51;

    reg clk = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b0;
    reg adc_rst_n = 1'b0;
    real adc_half = 31.25;

    always #(PERIOD / 2.0) clk = ~clk;

    initial begin
        #1.37;
        forever #(adc_half) adc_clk = ~adc_clk;
    end

    reg  [9:0]  adc_i = 10'd0;
    reg  [9:0]  adc_q = 10'd0;
    reg         cfg_valid = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        cfg_ready;
    wire        cfg_rvalid;
    wire [31:0] cfg_rdata;
    wire        desc_valid;
    wire [49:0] desc_data;
    wire [31:0] rd_data;
    wire [3:0]  scan_out;

    drx_rx dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_clk       (adc_clk),
        .adc_rst_n     (adc_rst_n),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ready     (cfg_ready),
        .cfg_rvalid    (cfg_rvalid),
        .cfg_rdata     (cfg_rdata),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .release_valid (1'b0),
        .release_slot  (3'd0),
        .rd_en         (1'b0),
        .rd_addr       (11'd0),
        .rd_data       (rd_data),
        .time_count    (20'd0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out)
    );

    // samples by ADC edge, for the first sample kept after a reset
    reg [19:0] adc_history [0:15];
    integer    adc_edges = 0;

    always @(posedge adc_clk) begin
        adc_history[adc_edges % 16] = {adc_q, adc_i};
        adc_edges = adc_edges + 1;
        #5;
        adc_i = $random;
        adc_q = $random;
    end

    // core_clk signals of the sample FIFO's read side and the counters
    reg armed = 1'b0;

    edge_watch #(.WIDTH(1), .NAME("sample_valid"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_sample_valid (.clock(clk), .armed(armed), .value(dut.sample_valid));
    edge_watch #(.WIDTH(1), .NAME("sample_take"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_sample_take (.clock(clk), .armed(armed), .value(dut.sample_take));
    edge_watch #(.WIDTH(4), .NAME("read_binary"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_read_binary (.clock(clk), .armed(armed), .value(dut.u_adc_fifo.read_binary));
    edge_watch #(.WIDTH(4), .NAME("read_gray"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_read_gray (.clock(clk), .armed(armed), .value(dut.u_adc_fifo.read_gray));
    edge_watch #(.WIDTH(4), .NAME("write_gray_synced"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_write_gray_synced (.clock(clk), .armed(armed), .value(dut.u_adc_fifo.write_gray_synced));
    edge_watch #(.WIDTH(1), .NAME("overflow_event"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_overflow_event (.clock(clk), .armed(armed), .value(dut.overflow_event));
    edge_watch #(.WIDTH(32), .NAME("SAMPLE_COUNT"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_sample_count (.clock(clk), .armed(armed), .value(dut.u_regs.sample_count));
    edge_watch #(.WIDTH(32), .NAME("FIFO_OVERFLOW_COUNT"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_overflow_count (.clock(clk), .armed(armed), .value(dut.u_regs.overflow_count));

    // events as the counters see them at core_clk edges
    integer takes = 0;
    integer overflows = 0;
    realtime core_edge = 0.0;

    reg [19:0] taken_sample;

    always @(posedge clk) begin
        core_edge = $realtime;
        if (dut.sample_take === 1'b1) begin
            takes = takes + 1;
            taken_sample = {dut.sample_q, dut.sample_i};
        end
        if (dut.overflow_event === 1'b1)
            overflows = overflows + 1;
    end

    integer errors = 0;
    integer cases = 0;

    function integer watch_faults(input unused);
        watch_faults = watch_sample_valid.faults + watch_sample_take.faults + watch_read_binary.faults
                     + watch_read_gray.faults + watch_write_gray_synced.faults + watch_overflow_event.faults
                     + watch_sample_count.faults + watch_overflow_count.faults;
    endfunction

    task fail(input [8*120-1:0] text);
        begin
            errors = errors + 1;
            $display("RESETS FAIL %0s", text);
        end
    endtask

    // configuration port read
    reg [31:0] response;

    task read_register(input [7:0] address);
        integer wait_cycles;
        begin
            @(negedge clk);
            while (!cfg_ready)
                @(negedge clk);
            cfg_valid = 1'b1;
            cfg_write = 1'b0;
            cfg_addr = address;
            @(negedge clk);
            cfg_valid = 1'b0;
            wait_cycles = 0;
            while (cfg_rvalid !== 1'b1 && wait_cycles < 10) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            response = cfg_rvalid === 1'b1 ? cfg_rdata : 32'hxxxx_xxxx;
            if (cfg_rvalid !== 1'b1)
                fail("no response on the configuration port");
        end
    endtask

    // the FIFO is flushed: the first sample taken after the release is the one of the third ADC edge,
    // or of the fourth when the release meets an edge
    task first_sample_check;
        integer release_edges;
        integer count;
        integer wait_cycles;
        begin
            release_edges = adc_edges;
            count = takes;
            wait_cycles = 0;
            while (takes == count && wait_cycles < 200) begin
                @(posedge clk);
                #0.001;
                wait_cycles = wait_cycles + 1;
            end
            if (takes == count) begin
                fail("no sample taken within 200 cycles of the ADC reset's release");
            end else if (taken_sample !== adc_history[(release_edges + 2) % 16]
                         && taken_sample !== adc_history[(release_edges + 3) % 16]) begin
                $display("RESETS FAIL first sample after the ADC reset 0x%05h, expected that of the third ADC edge 0x%05h",
                         taken_sample, adc_history[(release_edges + 2) % 16]);
                errors = errors + 1;
            end
        end
    endtask

    // reset held for six ADC cycles, counters read while the receive clear holds the read side
    task hold_and_check(input integer take_count, input integer overflow_count, input real lead);
        integer faults_before;
        begin
            faults_before = watch_faults(0);
            #(12.0 * adc_half);
            if (watch_faults(0) > faults_before)
                $display("RESETS FAIL %0d watched signals changed between core_clk edges after this ADC reset",
                         watch_faults(0) - faults_before);
            read_register(8'h54);
            if (response !== take_count && response !== take_count + 1) begin
                $display("RESETS FAIL SAMPLE_COUNT 0x%08h after a reset %0.2f ns before the edge, expected 0x%08h or 0x%08h",
                         response, lead, take_count, take_count + 1);
                errors = errors + 1;
            end
            if (response !== takes) begin
                $display("RESETS FAIL SAMPLE_COUNT 0x%08h, %0d takes seen at core_clk edges", response, takes);
                errors = errors + 1;
            end
            read_register(8'h48);
            if (response !== overflow_count && response !== overflow_count + 1) begin
                $display("RESETS FAIL FIFO_OVERFLOW_COUNT 0x%08h after a reset %0.2f ns before the edge, expected 0x%08h or 0x%08h",
                         response, lead, overflow_count, overflow_count + 1);
                errors = errors + 1;
            end
            if (response !== overflows) begin
                $display("RESETS FAIL FIFO_OVERFLOW_COUNT 0x%08h, %0d events seen at core_clk edges", response, overflows);
                errors = errors + 1;
            end
            #(3.3 + 1.7 * cases);
            adc_rst_n = 1'b1;
            first_sample_check;
            cases = cases + 1;
        end
    endtask

    // reset in a cycle in which the channelizer takes a sample
    task take_case(input real lead);
        integer take_count;
        integer overflow_count;
        integer wait_cycles;
        begin
            @(posedge clk);
            #0.001;
            wait_cycles = 0;
            while (dut.sample_take !== 1'b1 && wait_cycles < 200) begin
                @(posedge clk);
                #0.001;
                wait_cycles = wait_cycles + 1;
            end
            if (dut.sample_take !== 1'b1) begin
                fail("no sample taken within 200 cycles");
            end else begin
                #(core_edge + PERIOD - lead - $realtime);
                take_count = takes;
                overflow_count = overflows;
                if (dut.sample_take !== 1'b1)
                    fail("sample_take low when the ADC reset falls");
                $display("- ADC reset at %0.3f ns, %0.2f ns before the core_clk edge that ends a take cycle", $realtime, lead);
                adc_rst_n = 1'b0;
                hold_and_check(take_count, overflow_count, lead);
                repeat (60) @(posedge clk);
            end
        end
    endtask

    // reset in a cycle in which an overflow event reaches the counter
    task overflow_case(input real lead, input integer second);
        integer events;
        integer take_count;
        integer overflow_count;
        integer wait_cycles;
        begin
            // the reset meets the first event after the FIFO refills, or the second, so that both
            // values of the overflow toggle are met
            events = overflows + second;
            @(posedge clk);
            #0.001;
            wait_cycles = 0;
            while ((dut.overflow_event !== 1'b1 || overflows < events) && wait_cycles < 3000) begin
                @(posedge clk);
                #0.001;
                wait_cycles = wait_cycles + 1;
            end
            if (dut.overflow_event !== 1'b1) begin
                fail("no overflow event within 3000 cycles");
            end else begin
                #(core_edge + PERIOD - lead - $realtime);
                take_count = takes;
                overflow_count = overflows;
                if (dut.overflow_event !== 1'b1)
                    fail("overflow_event low when the ADC reset falls");
                $display("- ADC reset at %0.3f ns, %0.2f ns before the core_clk edge that counts an overflow event", $realtime, lead);
                adc_rst_n = 1'b0;
                hold_and_check(take_count, overflow_count, lead);
            end
        end
    endtask

    real offsets [0:9];
    integer k;

    initial begin
        offsets[0] = 0.1;
        offsets[1] = 0.2;
        offsets[2] = 0.3;
        offsets[3] = 0.5;
        offsets[4] = 0.8;
        offsets[5] = 1.5;
        offsets[6] = 3.0;
        offsets[7] = 5.0;
        offsets[8] = 7.0;
        offsets[9] = 8.4;

        #300.7;
        rst_n = 1'b1;
        #120.3;
        adc_rst_n = 1'b1;
        repeat (60) @(posedge clk);
        #1 armed = 1'b1;

        // 16 MS/s, a take in one core cycle of seven
        for (k = 0; k < 10; k = k + 1)
            take_case(offsets[k]);

        // 20 MS/s, faster than the takes, so the FIFO overflows
        adc_half = 25.0;
        for (k = 0; k < 10; k = k + 1)
            overflow_case(offsets[k], k % 2);

        #1 armed = 1'b0;
        #1;
        errors = errors + watch_faults(0);
        if (errors == 0 && cases == 20)
            $display("RESETS PASS adc reset: %0d resets, %0d takes, %0d overflow events", cases, takes, overflows);
        else
            $display("RESETS FAIL adc reset: %0d errors in %0d of 20 resets", errors, cases);
        $finish;
    end

    initial begin
        #200000;
        $display("RESETS FAIL adc reset: time-out");
        $finish;
    end

endmodule
