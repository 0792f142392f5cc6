`timescale 1ns/1ps

module axil_reset_tb;

`include "axil_host.vh"

    localparam OKAY = 2'b00;

    reg armed = 1'b0;

    // slave registers and outputs, on axil_clk
    edge_watch #(.WIDTH(1), .NAME("write_request"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_write_request (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.write_request));
    edge_watch #(.WIDTH(12), .NAME("write_addr"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_write_addr (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.write_addr));
    edge_watch #(.WIDTH(32), .NAME("write_data"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_write_data (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.write_data));
    edge_watch #(.WIDTH(4), .NAME("write_strb"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_write_strb (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.write_strb));
    edge_watch #(.WIDTH(1), .NAME("reg_write"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_reg_write (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.reg_write));
    edge_watch #(.WIDTH(1), .NAME("read_request"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_read_request (.clock(axil_clk), .armed(armed), .value(dut.u_axil_slave.read_request));
    edge_watch #(.WIDTH(3), .NAME("s_axil_arready, s_axil_awready, s_axil_wready"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_readies (.clock(axil_clk), .armed(armed), .value({s_axil_arready, s_axil_awready, s_axil_wready}));
    edge_watch #(.WIDTH(38), .NAME("s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata"), .CLOCK("axil_clk"), .MUST_CHANGE(1))
        watch_responses (.clock(axil_clk), .armed(armed),
                         .value({s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata}));

    // what the core_clk units take from the slave, and their registers
    edge_watch #(.WIDTH(1), .NAME("axil_up"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_axil_up (.clock(clk), .armed(armed), .value(dut.u_cfg_forward.axil_up));
    edge_watch #(.WIDTH(43), .NAME("forwarding unit write_request, write_partition, write_addr, write_data"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_forward_request (.clock(clk), .armed(armed),
                               .value({dut.u_cfg_forward.write_request, dut.u_cfg_forward.write_partition,
                                       dut.u_cfg_forward.write_addr, dut.u_cfg_forward.write_data}));
    edge_watch #(.WIDTH(45), .NAME("top registers reg_write, write_addr, write_strb, write_data"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_top_request (.clock(clk), .armed(armed),
                           .value({dut.u_top_regs.reg_write, dut.u_top_regs.write_addr,
                                   dut.u_top_regs.write_strb, dut.u_top_regs.write_data}));
    edge_watch #(.WIDTH(8), .NAME("cfg_valid, cfg_write"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_cfg_valid (.clock(clk), .armed(armed), .value({dut.cfg_valid, dut.cfg_write}));
    edge_watch #(.WIDTH(32), .NAME("cfg_addr"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_cfg_addr (.clock(clk), .armed(armed), .value(dut.cfg_addr));
    edge_watch #(.WIDTH(128), .NAME("cfg_wdata"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_cfg_wdata (.clock(clk), .armed(armed), .value(dut.cfg_wdata));
    edge_watch #(.WIDTH(2), .NAME("ENABLE, no_wait"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_enable (.clock(clk), .armed(armed), .value({dut.enable, dut.no_wait}));
    edge_watch #(.WIDTH(12), .NAME("HOLD_TIME"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_hold_time (.clock(clk), .armed(armed), .value(dut.hold_time));
    edge_watch #(.WIDTH(96), .NAME("CRC_INIT_k"), .CLOCK("core_clk"), .MUST_CHANGE(1))
        watch_crc_init (.clock(clk), .armed(armed), .value(dut.crc_init_table));
    edge_watch #(.WIDTH(48), .NAME("TOP_CHAN_INDEX_m"), .CLOCK("core_clk"), .MUST_CHANGE(0))
        watch_chan_index (.clock(clk), .armed(armed), .value(dut.chan_index_table));

    // writes that a partition accepts at its port
    reg        accepted = 1'b0;
    reg [1:0]  accepted_partition;
    reg [7:0]  accepted_address;
    reg [31:0] accepted_data;
    integer    accepts = 0;
    integer    n;

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (dut.cfg_valid[n] === 1'b1 && dut.cfg_ready[n] === 1'b1 && dut.cfg_write[n] === 1'b1) begin
                accepted = 1'b1;
                accepts = accepts + 1;
                accepted_partition = n;
                accepted_address = dut.cfg_addr[8*n +: 8];
                accepted_data = dut.cfg_wdata[32*n +: 32];
            end
        end
    end

    // read-write registers of the top and the partitions, with the values the host expects
    reg [11:0] address [0:73];
    reg [31:0] mask [0:73];
    reg [31:0] value [0:73];
    integer    p;
    integer    j;

    initial begin
        address[0] = 12'h004; mask[0] = 32'h0000_0003; value[0] = 32'h0000_0000;
        address[1] = 12'h008; mask[1] = 32'h0000_0FFF; value[1] = 32'h0000_00C0;
        for (j = 0; j < 4; j = j + 1) begin
            address[2 + j] = 12'h010 + 4 * j;
            mask[2 + j] = 32'h00FF_FFFF;
            value[2 + j] = 32'h0055_5555;
        end
        for (j = 0; j < 8; j = j + 1) begin
            address[6 + j] = 12'h020 + 4 * j;
            mask[6 + j] = 32'h0000_003F;
            value[6 + j] = 32'h0000_0000;
        end
        for (p = 0; p < 4; p = p + 1) begin
            address[14 + 15 * p] = 12'h104 + 12'h100 * p;
            mask[14 + 15 * p] = 32'h0000_FF01;
            address[15 + 15 * p] = 12'h108 + 12'h100 * p;
            mask[15 + 15 * p] = 32'h0000_000F;
            for (j = 0; j < 4; j = j + 1) begin
                address[16 + 15 * p + j] = 12'h110 + 12'h100 * p + 4 * j;
                mask[16 + 15 * p + j] = 32'hFFFF_FFFF;
            end
            for (j = 0; j < 8; j = j + 1) begin
                address[20 + 15 * p + j] = 12'h120 + 12'h100 * p + 4 * j;
                mask[20 + 15 * p + j] = 32'h0000_003F;
            end
            address[28 + 15 * p] = 12'h140 + 12'h100 * p;
            mask[28 + 15 * p] = 32'h0000_0003;
            for (j = 0; j < 15; j = j + 1)
                value[14 + 15 * p + j] = 32'd0;
        end
    end

    function integer watch_faults(input unused);
        watch_faults = watch_write_request.faults + watch_write_addr.faults + watch_write_data.faults
                     + watch_write_strb.faults + watch_reg_write.faults + watch_read_request.faults
                     + watch_readies.faults + watch_responses.faults + watch_axil_up.faults
                     + watch_forward_request.faults + watch_top_request.faults + watch_cfg_valid.faults
                     + watch_cfg_addr.faults + watch_cfg_wdata.faults + watch_enable.faults
                     + watch_hold_time.faults + watch_crc_init.faults + watch_chan_index.faults;
    endfunction

    integer resets = 0;
    integer faults_before = 0;

    // every register reads its old value, and the target its old or its new value
    task read_back(input integer target, input [31:0] old_value, input [31:0] new_value, input must_complete);
        integer i;
        begin
            for (i = 0; i < 74; i = i + 1) begin
                @(posedge axil_clk);
                host_read(address[i], 100);
                if (!answered || response !== OKAY) begin
                    $display("RESETS FAIL read of 0x%03h after the AXI4-Lite reset unanswered or not OKAY", address[i]);
                    errors = errors + 1;
                end else if (i == target) begin
                    if (read_data !== old_value && read_data !== new_value) begin
                        $display("RESETS FAIL register 0x%03h half written: 0x%08h, old 0x%08h, new 0x%08h",
                                 address[i], read_data, old_value, new_value);
                        errors = errors + 1;
                    end else if (must_complete && read_data !== new_value) begin
                        $display("RESETS FAIL register 0x%03h keeps 0x%08h, though its partition accepted the write of 0x%08h",
                                 address[i], read_data, new_value);
                        errors = errors + 1;
                    end
                    value[i] = read_data;
                end else if (read_data !== value[i]) begin
                    $display("RESETS FAIL register 0x%03h changed from 0x%08h to 0x%08h", address[i], value[i], read_data);
                    errors = errors + 1;
                    value[i] = read_data;
                end
            end
        end
    endtask

    // s_axil_aresetn falls delay ns after the edge at which the slave issues the write
    task write_case(input integer target, input real delay);
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg        forwarded;
        reg        issued;
        reg        must_complete;
        integer    edges;
        integer    accepts_before;
        begin
            old_value = value[target];
            new_value = value[target] ^ mask[target];
            forwarded = address[target][11:8] != 4'd0;
            accepted = 1'b0;
            accepts_before = accepts;
            @(posedge axil_clk);
            fork
                host_write(address[target], new_value, 100);
                begin
                    issued = 1'b0;
                    edges = 0;
                    while (!issued && edges < 20) begin
                        @(posedge axil_clk);
                        #0.001;
                        issued = forwarded ? dut.u_axil_slave.write_request === 1'b1 : dut.u_axil_slave.reg_write === 1'b1;
                        edges = edges + 1;
                    end
                    if (!issued) begin
                        $display("RESETS FAIL the slave issued no write to 0x%03h", address[target]);
                        errors = errors + 1;
                    end
                    #(delay - 0.001);
                    $display("- s_axil_aresetn falls at %0.3f ns, %0.2f ns after the axil_clk edge that issues the %0s write of 0x%08h to 0x%03h",
                             $realtime, delay, forwarded ? "forwarded" : "top-register", new_value, address[target]);
                    s_axil_aresetn = 1'b0;
                end
            join
            repeat (20) @(posedge axil_clk);
            #(HOST_HOLD) s_axil_aresetn = 1'b1;
            repeat (8) @(posedge axil_clk);

            must_complete = 1'b0;
            if (accepts > accepts_before + 1) begin
                $display("RESETS FAIL %0d writes accepted by the partitions for one write of the host", accepts - accepts_before);
                errors = errors + 1;
            end
            if (accepted) begin
                if (forwarded && accepted_partition == address[target][9:8] - 2'd1
                    && accepted_address == address[target][7:0] && accepted_data == new_value) begin
                    must_complete = 1'b1;
                end else begin
                    $display("RESETS FAIL partition %0d accepted a write of 0x%08h to 0x%02h that the host did not make",
                             accepted_partition, accepted_data, accepted_address);
                    errors = errors + 1;
                end
            end
            read_back(target, old_value, new_value, must_complete);
            if (watch_faults(0) > faults_before)
                $display("RESETS FAIL %0d watched registers changed between clock edges after this AXI4-Lite reset",
                         watch_faults(0) - faults_before);
            faults_before = watch_faults(0);
            resets = resets + 1;
        end
    endtask

    real delays [0:10];
    integer top_targets [0:5];
    integer forward_targets [0:6];
    integer k;

    initial begin
        delays[0] = 0.5;
        delays[1] = 2.0;
        delays[2] = 4.0;
        delays[3] = 6.0;
        delays[4] = 8.0;
        delays[5] = 8.5;
        delays[6] = 9.0;
        delays[7] = 11.0;
        delays[8] = 13.0;
        delays[9] = 15.0;
        delays[10] = 16.5;
        top_targets[0] = 0;
        top_targets[1] = 1;
        top_targets[2] = 2;
        top_targets[3] = 3;
        top_targets[4] = 4;
        top_targets[5] = 5;
        forward_targets[0] = 0;
        forward_targets[1] = 2;
        forward_targets[2] = 3;
        forward_targets[3] = 4;
        forward_targets[4] = 5;
        forward_targets[5] = 1;
        forward_targets[6] = 8;

        #400.3;
        rst_n = 1'b1;
        @(posedge axil_clk);
        @(posedge axil_clk);
        #(HOST_HOLD) s_axil_aresetn = 1'b1;
        repeat (8) @(posedge axil_clk);
        armed = 1'b1;

        for (k = 0; k < 11; k = k + 1) begin
            write_case(top_targets[k % 6], delays[k]);
            write_case(14 + 15 * (k % 4) + forward_targets[k % 7], delays[k]);
        end

        #1 armed = 1'b0;
        #1;
        errors = errors + watch_faults(0);
        if (errors == 0 && resets == 22)
            $display("RESETS PASS AXI4-Lite reset: %0d resets during writes, %0d writes accepted by a partition", resets, accepts);
        else
            $display("RESETS FAIL AXI4-Lite reset: %0d errors in %0d of 22 resets", errors, resets);
        $finish;
    end

    initial begin
        #1000000;
        $display("RESETS FAIL AXI4-Lite reset: time-out");
        $finish;
    end

endmodule
