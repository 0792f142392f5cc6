`timescale 1ns/1ps

module partition_tb;

    reg clk = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b0;
    reg adc_rst_n = 1'b0;

    always #4.255 clk = ~clk;
    always #31.25 adc_clk = ~adc_clk;

    reg  [9:0]  adc_i = 10'd0;
    reg  [9:0]  adc_q = 10'd0;
    reg         cfg_valid = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    reg         release_valid = 1'b0;
    reg  [2:0]  release_slot = 3'd0;
    reg         rd_en = 1'b0;
    reg  [10:0] rd_addr = 11'd0;
    reg  [19:0] time_count = 20'd0;
    wire        cfg_ready;
    wire        cfg_rvalid;
    wire [31:0] cfg_rdata;
    wire        desc_valid;
    wire [49:0] desc_data;
    wire [31:0] rd_data;
    wire [3:0]  scan_out;

    drx_rx u_rx (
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
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .time_count    (time_count),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk)
        time_count <= time_count + 20'd1;

    always @(posedge adc_clk) begin
        #25;
        adc_i = $random;
        adc_q = $random;
    end

    // outputs known and quiet whenever no response or descriptor is due
    always @(negedge clk) begin
        if (rst_n) begin
            if (^{cfg_ready, cfg_rvalid, cfg_rdata, desc_valid, desc_data, rd_data, scan_out} === 1'bx) begin
                $display("FAIL unknown output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (!cfg_rvalid && cfg_rdata !== 32'd0) begin
                $display("FAIL cfg_rdata without cfg_rvalid");
                errors = errors + 1;
            end
            if (scan_out !== 4'd0) begin
                $display("FAIL scan_out");
                errors = errors + 1;
            end
        end
    end

    // response timing at the pins
    integer    request_cycle = -1;
    integer    responses = 0;
    integer    response_total = 0;
    reg [31:0] response;

    always @(posedge clk) begin
        if (cfg_valid && cfg_ready)
            request_cycle <= cycle;
        if (cfg_rvalid) begin
            responses <= responses + 1;
            response_total <= response_total + 1;
            if (cycle - request_cycle != 2) begin
                $display("FAIL cfg_rvalid %0d cycles after the request", cycle - request_cycle);
                errors = errors + 1;
            end
        end
    end

    task access(input write, input [7:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge clk);
            while (!cfg_ready)
                @(negedge clk);
            cfg_valid = 1'b1;
            cfg_write = write;
            cfg_addr = address;
            cfg_wdata = data;
            @(negedge clk);
            cfg_valid = 1'b0;
            cfg_wdata = $random;
            cfg_addr = $random;
            wait_cycles = 0;
            while (!cfg_rvalid && wait_cycles < 10) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!cfg_rvalid) begin
                $display("FAIL no response to 0x%02x", address);
                errors = errors + 1;
            end
            response = cfg_rdata;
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

    task quiet_outputs(input [255:0] name);
        begin
            if (cfg_ready !== 1'b0 || cfg_rvalid !== 1'b0 || cfg_rdata !== 32'd0 || desc_valid !== 1'b0
                || desc_data !== 50'd0 || rd_data !== 32'd0) begin
                $display("FAIL outputs active during %0s", name);
                errors = errors + 1;
            end
        end
    endtask

    // read port: three cycles from the sampling edge, zero after a cycle without a read
    `define PRELOAD(bank_number, slot) u_rx.u_buffer.bank[bank_number].u_sram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[9'd17 + 9'd256 * (slot % 2)] = 32'hA5A5_0000 + slot

    task read_path;
        integer k;
        begin
            `PRELOAD(0, 0);
            `PRELOAD(0, 1);
            `PRELOAD(1, 2);
            `PRELOAD(1, 3);
            `PRELOAD(2, 4);
            `PRELOAD(2, 5);
            `PRELOAD(3, 6);
            `PRELOAD(3, 7);
            @(negedge clk);
            for (k = 0; k < 10; k = k + 1) begin
                rd_en = (k < 8) && (k != 3);
                rd_addr = {k[2:0], 8'd17};
                @(negedge clk);
            end
            rd_en = 1'b0;
        end
    endtask

    reg        reading = 1'b0;
    reg [31:0] read_expect [0:3];
    integer    read_checks = 0;

    always @(posedge clk) begin
        if (rst_n && reading) begin
            read_checks = read_checks + 1;
            if (rd_data !== read_expect[3]) begin
                $display("FAIL rd_data 0x%08x, expected 0x%08x", rd_data, read_expect[3]);
                errors = errors + 1;
            end
        end
        read_expect[3] = read_expect[2];
        read_expect[2] = read_expect[1];
        read_expect[1] = read_expect[0];
        read_expect[0] = rd_en ? 32'hA5A5_0000 + rd_addr[10:8] : 32'd0;
    end

    initial begin
        read_expect[0] = 32'd0;
        read_expect[1] = 32'd0;
        read_expect[2] = 32'd0;
        read_expect[3] = 32'd0;

        // core and ADC resets together, a request offered while the partition is in reset
        repeat (36) @(negedge clk);
        quiet_outputs("reset");
        cfg_valid = 1'b1;
        @(negedge clk);
        cfg_valid = 1'b0;
        rst_n = 1'b1;
        adc_rst_n = 1'b1;
        repeat (6) @(negedge clk);
        if (responses != 0) begin
            $display("FAIL response to a request made in reset");
            errors = errors + 1;
        end

        // register access from the first ready cycle
        check_read(8'h00, 32'h4452_5801);
        access(1'b1, 8'h2C, 32'h0000_0025);
        check_read(8'h2C, 32'h0000_0025);
        access(1'b1, 8'h04, 32'h0000_5A01);
        check_read(8'h04, 32'h0000_5A01);
        access(1'b1, 8'h14, 32'hDEAD_BEEF);
        check_read(8'h14, 32'hDEAD_BEEF);
        check_read(8'h17, 32'hDEAD_BEEF);
        check_read(8'h40, 32'd0);

        reading = 1'b1;
        read_path;
        repeat (4) @(negedge clk);
        reading = 1'b0;

        // ADC reset alone leaves the registers and the bus alone
        adc_rst_n = 1'b0;
        check_read(8'h2C, 32'h0000_0025);
        repeat (4) @(posedge adc_clk);
        adc_rst_n = 1'b1;
        check_read(8'h14, 32'hDEAD_BEEF);
        check_read(8'h44, 32'd0);

        // core reset alone, cutting off a request before its response
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 8'h00;
        @(negedge clk);
        cfg_valid = 1'b0;
        rst_n = 1'b0;
        responses = 0;
        repeat (32) @(negedge clk);
        quiet_outputs("core reset");
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (responses != 0) begin
            $display("FAIL response to a request cut off by reset");
            errors = errors + 1;
        end
        check_read(8'h2C, 32'd0);
        check_read(8'h04, 32'd0);
        check_read(8'h00, 32'h4452_5801);

        $display("partition: %0d responses checked, %0d read-port cycles checked", response_total, read_checks);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
