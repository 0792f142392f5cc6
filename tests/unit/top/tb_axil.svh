    task automatic set_latency(input integer cycles);
        begin
            dut.u_rx0.fixed_latency = cycles;
            dut.u_rx1.fixed_latency = cycles;
            dut.u_rx2.fixed_latency = cycles;
            dut.u_rx3.fixed_latency = cycles;
        end
    endtask

    function automatic integer accepted_requests;
        accepted_requests = dut.u_rx0.accepted + dut.u_rx1.accepted + dut.u_rx2.accepted + dut.u_rx3.accepted;
    endfunction

    task automatic axil_test;
        reg [1:0]  resp, resp_read;
        reg [31:0] data;
        integer    n, order, start, round_trip, worst, accepted_before;
        begin
            // top registers in every order, byte strobes, unused and undecoded addresses
            read_expect(12'h000, 32'h4452_5854, 2'b00);
            read_expect(12'h008, 32'h0000_00C0, 2'b00);
            for (order = 0; order < 3; order = order + 1) begin
                axi_write(12'h008, 32'h0000_0123 + order, 4'hF, order, resp);
                if (resp != 2'b00) fail("top write not OKAY");
                read_expect(12'h008, 32'h0000_0123 + order, 2'b00);
            end
            axi_write(12'h014, 32'hAABB_CCDD, 4'b0101, 0, resp);
            read_expect(12'h014, 32'h00BB_55DD, 2'b00);
            axi_write(12'h008, 32'hFFFF_F7FF, 4'b0010, 1, resp);
            read_expect(12'h008, 32'h0000_0725, 2'b00);
            axi_write(12'h0F0, 32'hFFFF_FFFF, 4'hF, 0, resp);
            if (resp != 2'b00) fail("unused top write not OKAY");
            read_expect(12'h0F0, 32'd0, 2'b00);
            axi_write(12'h500, 32'd1, 4'hF, 2, resp);
            if (resp != 2'b11) fail("write at 0x500 not DECERR");
            read_expect(12'h7FC, 32'd0, 2'b11);
            read_expect(12'hFFC, 32'd0, 2'b11);

            // partial write to a partition window is refused and not forwarded
            accepted_before = accepted_requests();
            axi_write(12'h204, 32'h1234_5678, 4'b0011, 0, resp);
            if (resp != 2'b10) fail("partial partition write not SLVERR");
            if (accepted_requests() != accepted_before) fail("partial partition write was forwarded");

            // forwarding to every partition, worst response latency, round trip in axil_clk cycles
            set_latency(8);
            worst = 0;
            for (n = 0; n < 4; n = n + 1) begin
                fork
                    aw_send(12'h100 * (n + 1) + 12'h10, 0);
                    w_send(32'hC0DE_0000 + n, 4'hF, 0);
                    begin
                        do begin @(posedge axil_clk); #0.1; end while (!aw_fire);
                        start = axil_cycle;
                        do begin @(posedge axil_clk); #0.1; end while (!s_axil_bvalid);
                        round_trip = axil_cycle - start;
                        if (round_trip > worst) worst = round_trip;
                    end
                    b_take(4, resp);
                join
                if (resp != 2'b00) fail("partition write not OKAY");
                fork
                    ar_send(12'h100 * (n + 1) + 12'h10, 0);
                    begin
                        do begin @(posedge axil_clk); #0.1; end while (!ar_fire);
                        start = axil_cycle;
                        do begin @(posedge axil_clk); #0.1; end while (!s_axil_rvalid);
                        round_trip = axil_cycle - start;
                        if (round_trip > worst) worst = round_trip;
                    end
                    r_take(2, data, resp);
                join
                if (resp != 2'b00 || data != 32'hC0DE_0000 + n) fail("partition read back wrong");
            end
            $display("FIGURE config_round_trip_axil_cycles %0d", worst);
            if (worst >= 8) fail("configuration round trip not under 8 axil_clk cycles");
            set_latency(0);

            // write and read complete together on one partition: the write goes first
            fork
                aw_send(12'h304, 0);
                w_send(32'h0000_BEEF, 4'hF, 0);
                ar_send(12'h304, 0);
                b_take(0, resp);
                r_take(0, data, resp_read);
            join
            if (resp != 2'b00 || resp_read != 2'b00 || data != 32'h0000_BEEF) fail("write did not go accepted_before read");

            // a read complete accepted_before the write is served first
            fork
                ar_send(12'h304, 0);
                aw_send(12'h304, 2);
                w_send(32'h0000_F00D, 4'hF, 2);
                b_take(0, resp);
                r_take(0, data, resp_read);
            join
            if (data != 32'h0000_BEEF) fail("read after a later write saw the new value");
            read_expect(12'h304, 32'h0000_F00D, 2'b00);

            // different partitions at once
            fork
                aw_send(12'h108, 0);
                w_send(32'h0000_1111, 4'hF, 0);
                ar_send(12'h408, 0);
                b_take(1, resp);
                r_take(1, data, resp_read);
            join
            if (resp != 2'b00 || resp_read != 2'b00) fail("parallel partition accesses failed");

            // AXI reset in the middle of a forwarded read: no response, the late one is dropped
            set_latency(8);
            ar_send(12'h310, 0);
            repeat (2) @(posedge axil_clk);
            #1;
            s_axil_aresetn = 1'b0;
            s_axil_rready = 1'b1;
            repeat (16) begin
                @(posedge axil_clk);
                #0.1;
                if (s_axil_rvalid) fail("R valid during AXI reset");
            end
            #0.9;
            s_axil_aresetn = 1'b1;
            repeat (20) begin
                @(posedge axil_clk);
                #0.1;
                if (s_axil_rvalid) fail("orphan response reached the host");
            end
            s_axil_rready = 1'b0;
            read_expect(12'h310, 32'hC0DE_0002, 2'b00);

            // access offered in the first cycle after the AXI reset ends
            @(posedge axil_clk);
            #1;
            s_axil_aresetn = 1'b0;
            repeat (16) @(posedge axil_clk);
            #1;
            s_axil_aresetn = 1'b1;
            read_expect(12'h410, 32'hC0DE_0003, 2'b00);

            // core reset cuts off a forwarded read and a forwarded write: SLVERR
            fork
                ar_send(12'h110, 0);
                aw_send(12'h210, 0);
                w_send(32'h5555_0000, 4'hF, 0);
                begin
                    repeat (3) @(posedge axil_clk);
                    #1;
                    rst_n = 1'b0;
                end
                r_take(0, data, resp_read);
                b_take(0, resp);
            join
            if (resp_read != 2'b10) fail("cut-off read not SLVERR");
            if (resp != 2'b10) fail("cut-off write not SLVERR");
            repeat (40) @(posedge clk);

            // access offered in the first cycle after the core reset ends
            fork
                begin
                    #1;
                    rst_n = 1'b1;
                end
                read_expect(12'h008, 32'h0000_00C0, 2'b00);
            join
            read_expect(12'h110, 32'hC0DE_0000, 2'b00);
            set_latency(0);
            for (n = 0; n < 20; n = n + 1) begin
                axi_write(12'h100 * (1 + {$random} % 4) + 12'h20, n, 4'hF, {$random} % 3, resp);
                if (resp != 2'b00) fail("write after resets failed");
            end
        end
    endtask
