`timescale 1ns/1ps

module fifo_tb;

    reg  clk = 1'b0;
    reg  adc_clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  adc_rst_n = 1'b0;
    reg  test_mode = 1'b0;
    reg  [9:0] adc_i = 10'd0;
    reg  [9:0] adc_q = 10'd0;
    reg  sample_take = 1'b0;
    wire sample_valid;
    wire [9:0] sample_i;
    wire [9:0] sample_q;
    wire overflow_event;

    always #4.255 clk = ~clk;
    always #31.25 adc_clk = ~adc_clk;

    // receive clear, made as the partition makes it
    wire core_rst_n;
    wire adc_running;
    wire rx_clear = ~adc_running;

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

    // the ADC changes its pins 25 ns after each rising edge, as the port budget allows
    reg [9:0] next_value = 10'd1;

    always @(posedge adc_clk) begin
        #25;
        adc_i = next_value;
        adc_q = ~next_value;
        next_value = next_value + 10'd1;
    end

    // reader: one pop every 7 cycles at most, unless stalled
    reg     stall = 1'b0;
    integer since_take = 7;
    integer pops = 0;
    integer events = 0;
    integer first_value = -1;
    integer last_value = -1;

    always @(negedge clk) begin
        sample_take = 1'b0;
        since_take = since_take + 1;
        if (rst_n && adc_rst_n && (sample_valid !== 1'b0) && (sample_valid !== 1'b1)) begin
            $display("FAIL sample_valid unknown");
            errors = errors + 1;
        end
        if (sample_valid && !rx_clear && !stall && since_take >= 7) begin
            if (sample_q !== ~sample_i) begin
                $display("FAIL sample %03x with quadrature %03x", sample_i, sample_q);
                errors = errors + 1;
            end
            if (!test_mode && last_value >= 0 && sample_i == last_value[9:0]) begin
                $display("FAIL sample %03x read twice", sample_i);
                errors = errors + 1;
            end
            if (first_value < 0)
                first_value = sample_i;
            last_value = sample_i;
            pops = pops + 1;
            sample_take = 1'b1;
            since_take = 0;
        end
    end

    always @(posedge clk) begin
        if (overflow_event === 1'b1)
            events = events + 1;
        if (overflow_event !== 1'b0 && overflow_event !== 1'b1) begin
            $display("FAIL overflow_event unknown");
            errors = errors + 1;
        end
    end

    // No sample is offered during the core reset. An ADC reset holds the read side through rx_clear, and the
    // write pointer's clear has crossed 8 core cycles after adc_rst_n falls.
    integer adc_reset_cycles = 0;
    reg     rx_clear_seen = 1'b0;

    always @(posedge clk) begin
        adc_reset_cycles = adc_rst_n ? 0 : adc_reset_cycles + 1;
        if ((!rst_n || adc_reset_cycles > 8) && sample_valid !== 1'b0) begin
            $display("FAIL sample_valid during reset at %t", $time);
            errors = errors + 1;
        end
        if (rx_clear && overflow_event !== 1'b0) begin
            $display("FAIL overflow_event during the receive clear at %t", $time);
            errors = errors + 1;
        end
        if (rx_clear && rx_clear_seen && u_fifo.read_binary !== 4'd0) begin
            $display("FAIL read pointer %0d during the receive clear at %t", u_fifo.read_binary, $time);
            errors = errors + 1;
        end
        rx_clear_seen = rx_clear;
    end

    task start_window;
        begin
            pops = 0;
            events = 0;
            first_value = -1;
            last_value = -1;
        end
    endtask

    // every value between the first and last sample read was either read or counted lost
    task check_window(input [255:0] name, input integer min_pops, input integer min_events, input integer max_events);
        integer span;
        begin
            stall = 1'b0;
            repeat (200) @(negedge clk);
            span = (last_value - first_value + 1 + 1024) % 1024;
            if (pops < min_pops || events < min_events || events > max_events) begin
                $display("FAIL %0s: %0d samples read, %0d lost", name, pops, events);
                errors = errors + 1;
            end
            if (span != pops + events) begin
                $display("FAIL %0s: samples %03x to %03x, %0d read and %0d lost", name, first_value, last_value, pops, events);
                errors = errors + 1;
            end
            $display("%0s: %0d read, %0d lost", name, pops, events);
        end
    endtask

    // take traffic for a while, stop reading mid-stream, then apply a reset
    task reset_case(input [255:0] name, input integer offset_ns, input core, input adc);
        begin
            start_window;
            repeat (40) @(posedge adc_clk);
            #(offset_ns);
            if (core)
                rst_n = 1'b0;
            if (adc)
                adc_rst_n = 1'b0;
            if (core)
                repeat (32) @(posedge clk);
            repeat (4) @(posedge adc_clk);
            #(offset_ns % 7);
            rst_n = 1'b1;
            adc_rst_n = 1'b1;
            start_window;
            check_window(name, 20, 0, 0);
        end
    endtask

    integer k;

    initial begin
        repeat (40) @(posedge clk);
        if (sample_valid !== 1'b0 || overflow_event !== 1'b0) begin
            $display("FAIL outputs not zero in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        adc_rst_n = 1'b1;

        start_window;
        repeat (200) @(posedge adc_clk);
        check_window("steady traffic", 190, 0, 0);

        start_window;
        repeat (20) @(posedge adc_clk);
        stall = 1'b1;
        repeat (40) @(posedge adc_clk);
        check_window("overflow", 40, 25, 40);

        for (k = 0; k < 8; k = k + 1) begin
            reset_case("adc reset", 3 + 7 * k, 1'b0, 1'b1);
            reset_case("core reset", 5 + 7 * k, 1'b1, 1'b0);
            reset_case("both resets", 2 + 7 * k, 1'b1, 1'b1);
        end

        // reset while the FIFO is full and an overflow toggle is in flight
        start_window;
        stall = 1'b1;
        repeat (30) @(posedge adc_clk);
        #40;
        adc_rst_n = 1'b0;
        repeat (4) @(posedge adc_clk);
        adc_rst_n = 1'b1;
        start_window;
        check_window("adc reset when full", 20, 0, 0);

        // test mode: the write side runs on clk and resets follow their ports
        test_mode = 1'b1;
        rst_n = 1'b0;
        #1;
        if (u_fifo.write_rst_n !== 1'b0 || u_fifo.read_rst_n !== 1'b0) begin
            $display("FAIL test mode reset not direct");
            errors = errors + 1;
        end
        @(negedge clk);
        rst_n = 1'b1;
        #1;
        if (u_fifo.write_rst_n !== 1'b1 || u_fifo.read_rst_n !== 1'b1) begin
            $display("FAIL test mode release not direct");
            errors = errors + 1;
        end
        repeat (20) @(posedge clk);
        if (sample_valid !== 1'b1) begin
            $display("FAIL no sample written on clk in test mode");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
