`timescale 1ns/1ps

module fifo_reset_tb;

    reg  clk = 1'b0;
    reg  adc_clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  adc_rst_n = 1'b0;
    reg  test_mode = 1'b0;
    reg  [9:0] adc_i = 10'd0;
    reg  [9:0] adc_q = 10'd0;
    wire sample_valid;
    wire [9:0] sample_i;
    wire [9:0] sample_q;
    wire overflow_event;

    always #4.255 clk = ~clk;
    always #31.25 adc_clk = ~adc_clk;

    always @(posedge clk) begin
        adc_i <= adc_i + 10'd1;
        adc_q <= ~(adc_i + 10'd1);
    end

    // receive clear as the partition makes it, or held by the bench
    wire core_rst_n;
    wire adc_running;
    reg  clear_held = 1'b0;
    reg  clear_value = 1'b0;
    wire rx_clear = clear_held ? clear_value : ~adc_running;

    drx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    drx_sync2 u_adc_reset_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (adc_rst_n),
        .q     (adc_running)
    );

    // reader at the partition's rate
    reg     sample_take = 1'b0;
    integer since_take = 7;

    always @(negedge clk) begin
        sample_take = 1'b0;
        since_take = since_take + 1;
        if (sample_valid === 1'b1 && !rx_clear && since_take >= 7) begin
            sample_take = 1'b1;
            since_take = 0;
        end
    end

    drx_adc_fifo u_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .core_rst_n     (core_rst_n),
        .adc_clk        (adc_clk),
        .adc_rst_n      (adc_rst_n),
        .test_mode      (test_mode),
        .scan_en        (1'b0),
        .rx_clear       (rx_clear),
        .adc_i          (adc_i),
        .adc_q          (adc_q),
        .sample_take    (sample_take),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .overflow_event (overflow_event)
    );

    integer errors = 0;

    task check(input condition, input [1023:0] text);
        begin
            if (!condition) begin
                $display("FAIL %0s at %t", text, $time);
                errors = errors + 1;
            end
        end
    endtask

    // write-side reset for every input: rst_n AND (adc_rst_n OR NOT rx_clear), and rst_n AND adc_rst_n in test mode
    integer code;
    reg     expected;

    task reset_table;
        begin
            clear_held = 1'b1;
            for (code = 0; code < 16; code = code + 1) begin
                test_mode = code[3];
                rst_n = code[2];
                adc_rst_n = code[1];
                clear_value = code[0];
                #0.5;
                expected = rst_n & (adc_rst_n | (~clear_value & ~test_mode));
                check(u_fifo.write_reset_in === expected, "write-side reset input against the reset table");
                if (test_mode)
                    check(u_fifo.write_rst_n === expected, "write-side reset not direct in test mode");
                else if (!expected)
                    check(u_fifo.write_rst_n === 1'b0, "write-side reset not asserted at once");
                #0.5;
            end
            clear_held = 1'b0;
        end
    endtask

    // test mode, out of the core reset with the ADC reset still low and no receive clear: the write side stays in
    // reset, so no sample is ever offered, until the ADC reset rises
    integer cycle;

    task held_by_pin;
        begin
            @(negedge clk);
            test_mode = 1'b1;
            clear_held = 1'b1;
            clear_value = 1'b0;
            rst_n = 1'b0;
            adc_rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
                @(negedge clk);
                check(sample_valid === 1'b0, "sample offered while the ADC reset holds the write side in test mode");
                check(overflow_event === 1'b0, "overflow while the ADC reset holds the write side in test mode");
            end
            adc_rst_n = 1'b1;
            repeat (8) @(negedge clk);
            check(sample_valid === 1'b1, "no sample after the ADC reset rose in test mode");
            check(sample_q === ~sample_i, "sample with a foreign quadrature after the ADC reset in test mode");
            clear_held = 1'b0;
        end
    endtask

    // test mode in traffic, with the receive clear made from the pin: the ADC reset's fall resets the write side
    // before the next clk edge, at every offset within the period
    integer offset;

    task fall_in_traffic;
        begin
            test_mode = 1'b1;
            rst_n = 1'b1;
            adc_rst_n = 1'b1;
            for (offset = 1; offset < 8; offset = offset + 1) begin
                repeat (30) @(posedge clk);
                check(u_fifo.write_rst_n === 1'b1 && rx_clear === 1'b0, "write side not running before the ADC reset");
                #(offset);
                adc_rst_n = 1'b0;
                #0.2;
                check(u_fifo.write_rst_n === 1'b0, "ADC reset's fall waits for the receive clear in test mode");
                repeat (6) @(posedge clk);
                #(offset * 0.5);
                adc_rst_n = 1'b1;
                #0.2;
                check(u_fifo.write_rst_n === 1'b1, "ADC reset's release not direct in test mode");
            end
        end
    endtask

    initial begin
        repeat (8) @(posedge clk);
        reset_table;
        held_by_pin;
        fall_in_traffic;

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
