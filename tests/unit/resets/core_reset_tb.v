`timescale 1ns/1ps

module core_reset_tb;

`include "axil_host.vh"

    localparam TOP_ID = 32'h4452_5854;
    localparam RX_ID  = 32'h4452_5801;
    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;

    // every AXI4-Lite output of the slave
    reg armed = 1'b0;

    edge_watch #(.WIDTH(1), .NAME("s_axil_arready"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_arready (.clock(axil_clk), .armed(armed), .value(s_axil_arready));
    edge_watch #(.WIDTH(1), .NAME("s_axil_awready"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_awready (.clock(axil_clk), .armed(armed), .value(s_axil_awready));
    edge_watch #(.WIDTH(1), .NAME("s_axil_wready"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_wready (.clock(axil_clk), .armed(armed), .value(s_axil_wready));
    edge_watch #(.WIDTH(3), .NAME("s_axil_bvalid, s_axil_bresp"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_b (.clock(axil_clk), .armed(armed), .value({s_axil_bvalid, s_axil_bresp}));
    edge_watch #(.WIDTH(35), .NAME("s_axil_rvalid, s_axil_rresp, s_axil_rdata"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_r (.clock(axil_clk), .armed(armed), .value({s_axil_rvalid, s_axil_rresp, s_axil_rdata}));

    // from the fourth axil_clk edge after rst_n falls, no transfer is taken until it rises
    integer reset_edges = 0;

    always @(posedge axil_clk) begin
        if (rst_n) begin
            reset_edges = 0;
        end else begin
            reset_edges = reset_edges + 1;
            if (reset_edges >= 4 && (seen_arready || seen_awready || seen_wready))
                fail("a ready is 1 during the core reset");
        end
    end

    function integer watch_faults(input unused);
        watch_faults = watch_arready.faults + watch_awready.faults + watch_wready.faults
                     + watch_b.faults + watch_r.faults;
    endfunction

    integer resets = 0;
    integer faults_before = 0;

    task settle;
        integer edges;
        begin
            repeat (8) @(posedge axil_clk);
            edges = 0;
            while ((s_axil_arready !== 1'b1 || s_axil_awready !== 1'b1) && edges < 400) begin
                @(posedge axil_clk);
                edges = edges + 1;
            end
            if (edges == 400)
                fail("readies still 0 400 axil_clk cycles after the core reset");
            @(posedge axil_clk);
            if (ar_count != r_count)
                fail("reads taken and answered differ");
            if (aw_count != w_count || aw_count != b_count)
                fail("write addresses, data and responses differ");
            if (watch_faults(0) > faults_before)
                $display("RESETS FAIL %0d slave outputs changed between axil_clk edges after this core reset",
                         watch_faults(0) - faults_before);
            faults_before = watch_faults(0);
            #(HOST_HOLD);
            ar_count = 0;
            r_count = 0;
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            resets = resets + 1;
        end
    endtask

    // ARVALID held on TOP_ID while the slave is idle
    task read_case(input real lead);
        begin
            @(posedge axil_clk);
            fork
                host_read(12'h000, 200);
                begin
                    #(AXIL_PERIOD - lead - 0.001);
                    if (s_axil_arvalid !== 1'b1 || s_axil_arready !== 1'b1)
                        fail("ARVALID and ARREADY not both 1 when rst_n falls");
                    #0.001;
                    $display("- rst_n falls at %0.3f ns, %0.2f ns before the axil_clk edge, ARVALID held", $realtime, lead);
                    rst_n = 1'b0;
                    #(40.0 * PERIOD + 0.93);
                    rst_n = 1'b1;
                end
            join
            if (!answered)
                fail("read of TOP_ID unanswered");
            else if (response !== OKAY || read_data !== TOP_ID)
                fail("read of TOP_ID answered with the wrong response or data");
            settle;
        end
    endtask

    // AWVALID and WVALID held on TOP_CHAN_INDEX_7 while the slave is idle
    task write_case(input real lead, input [31:0] data);
        begin
            @(posedge axil_clk);
            fork
                host_write(12'h03C, data, 200);
                begin
                    #(AXIL_PERIOD - lead - 0.001);
                    if (s_axil_awvalid !== 1'b1 || s_axil_awready !== 1'b1
                        || s_axil_wvalid !== 1'b1 || s_axil_wready !== 1'b1)
                        fail("AWVALID, AWREADY, WVALID and WREADY not all 1 when rst_n falls");
                    #0.001;
                    $display("- rst_n falls at %0.3f ns, %0.2f ns before the axil_clk edge, AWVALID and WVALID held", $realtime, lead);
                    rst_n = 1'b0;
                    #(40.0 * PERIOD + 0.93);
                    rst_n = 1'b1;
                end
            join
            if (!answered)
                fail("write of TOP_CHAN_INDEX_7 unanswered");
            else if (response !== OKAY)
                fail("write of TOP_CHAN_INDEX_7 not answered OKAY");
            settle;
        end
    endtask

    // rst_n falls at any point of a forwarded access to partition 0
    task forward_case(input write, input real delay);
        begin
            @(posedge axil_clk);
            fork
                if (write)
                    host_write(12'h110, 32'hC3A5_0F96, 200);
                else
                    host_read(12'h100, 200);
                begin
                    #(delay);
                    $display("- rst_n falls at %0.3f ns, %0.2f ns into a forwarded %0s", $realtime, delay,
                             write ? "write" : "read");
                    rst_n = 1'b0;
                    #(40.0 * PERIOD + 0.93);
                    rst_n = 1'b1;
                end
            join
            if (!answered)
                fail(write ? "forwarded write unanswered" : "forwarded read unanswered");
            else if (response !== OKAY && response !== SLVERR)
                fail("forwarded access answered neither OKAY nor SLVERR");
            else if (!write && response === OKAY && read_data !== RX_ID)
                fail("forwarded read of RX_ID answered OKAY with the wrong data");
            settle;
        end
    endtask

    real leads [0:11];
    integer k;

    initial begin
        leads[0] = 0.2;
        leads[1] = 0.4;
        leads[2] = 1.0;
        leads[3] = 2.0;
        leads[4] = 3.0;
        leads[5] = 4.0;
        leads[6] = 6.0;
        leads[7] = 8.0;
        leads[8] = 9.0;
        leads[9] = 11.0;
        leads[10] = 13.0;
        leads[11] = 15.0;

        #400.3;
        rst_n = 1'b1;
        @(posedge axil_clk);
        @(posedge axil_clk);
        #(HOST_HOLD) s_axil_aresetn = 1'b1;
        repeat (8) @(posedge axil_clk);
        armed = 1'b1;
        settle;
        resets = 0;

        for (k = 0; k < 12; k = k + 1)
            read_case(leads[k]);
        for (k = 0; k < 12; k = k + 1)
            write_case(leads[k], k);
        for (k = 0; k < 24; k = k + 1) begin
            forward_case(1'b0, 1.3 + 4.3 * k);
            forward_case(1'b1, 1.3 + 4.3 * k);
        end

        #1 armed = 1'b0;
        #1;
        errors = errors + watch_faults(0);
        if (errors == 0 && resets == 72)
            $display("RESETS PASS core reset: %0d resets during AXI4-Lite transfers", resets);
        else
            $display("RESETS FAIL core reset: %0d errors in %0d of 72 resets", errors, resets);
        $finish;
    end

    initial begin
        #400000;
        $display("RESETS FAIL core reset: time-out");
        $finish;
    end

endmodule
