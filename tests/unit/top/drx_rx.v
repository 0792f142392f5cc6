// behavioural receive partition for the top's unit benches: configuration bus,
// notices, finished descriptors and cancels posted by the bench, slot buffer with the three-cycle read port
module drx_rx #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [9:0]  adc_i,
    input  wire [9:0]  adc_q,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ready,
    output reg         cfg_rvalid,
    output reg  [31:0] cfg_rdata,
    output reg         desc_valid,
    output reg  [49:0] desc_data,
    input  wire        release_valid,
    input  wire [2:0]  release_slot,
    input  wire        rd_en,
    input  wire [10:0] rd_addr,
    output reg  [31:0] rd_data,
    input  wire [19:0] time_count,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    assign scan_out = 4'd0;

    reg [31:0] registers [0:63];
    reg [31:0] buffer [0:2047];
    reg [7:0]  slot_busy;
    reg [7:0]  slot_posted;
    integer    errors;
    integer    accepted;
    integer    reads;
    integer    latency;
    integer    countdown;
    integer    fixed_latency;
    reg        pending_write;
    reg [7:0]  pending_addr;
    reg [1:0]  reset_sync;

    integer k;
    initial begin
        for (k = 0; k < 64; k = k + 1) registers[k] = 32'd0;
        for (k = 0; k < 2048; k = k + 1) buffer[k] = $random;
        slot_busy  = 8'd0;
        slot_posted = 8'd0;
        errors     = 0;
        accepted   = 0;
        reads      = 0;
        countdown  = 0;
        desc_valid = 1'b0;
        desc_data  = 50'd0;
        cfg_rvalid = 1'b0;
        cfg_rdata  = 32'd0;
        cfg_ready  = 1'b0;
        latency    = 2;
        fixed_latency = 0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) reset_sync <= 2'b00;
        else reset_sync <= {reset_sync[0], 1'b1};
    end

    // configuration bus: one request at a time, answered 2 to 8 cycles after the request cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready  <= 1'b0;
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
            countdown  <= 0;
        end else begin
            cfg_ready  <= reset_sync[1];
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
            if (cfg_valid && cfg_ready) begin
                if (countdown != 0) begin
                    $display("BENCH FAIL partition %m: request while one is outstanding");
                    errors = errors + 1;
                end
                accepted      = accepted + 1;
                latency       = (fixed_latency != 0) ? fixed_latency : 2 + {$random} % 7;
                pending_write <= cfg_write;
                pending_addr  <= cfg_addr;
                if (cfg_write) registers[cfg_addr[7:2]] <= cfg_wdata;
                countdown <= latency - 1;
            end else if (countdown > 1) begin
                countdown <= countdown - 1;
            end else if (countdown == 1) begin
                countdown  <= 0;
                cfg_rvalid <= 1'b1;
                cfg_rdata  <= pending_write ? 32'd0 : registers[pending_addr[7:2]];
            end
        end
    end

    // buffer read port: rd_addr taken at edge n, data from n + 3 to n + 4
    reg        stage_en [0:2];
    reg [10:0] stage_addr [0:2];

    always @(posedge clk) begin
        stage_en[0]   <= rd_en;
        stage_addr[0] <= rd_addr;
        stage_en[1]   <= stage_en[0];
        stage_addr[1] <= stage_addr[0];
        stage_en[2]   <= stage_en[1];
        stage_addr[2] <= stage_addr[1];
        rd_data       <= stage_en[2] ? buffer[stage_addr[2]] : 32'd0;
        // the top reads and releases only slots whose finished descriptor has been posted
        if (rd_en) begin
            reads = reads + 1;
            if (!slot_posted[rd_addr[10:8]]) begin
                $display("BENCH FAIL partition %m: read of slot %0d without a finished descriptor", rd_addr[10:8]);
                errors = errors + 1;
            end
        end
        if (release_valid) begin
            if (!slot_posted[release_slot]) begin
                $display("BENCH FAIL partition %m: release of slot %0d without a finished descriptor", release_slot);
                errors = errors + 1;
            end
            slot_busy[release_slot] <= 1'b0;
            slot_posted[release_slot] <= 1'b0;
        end
    end

    // a notice takes a free slot, its finished descriptor follows it, and a cancel frees the slots of its mask
    task post(input [49:0] descriptor);
        begin
            @(posedge clk);
            #1;
            if (descriptor[47:36] != 12'd0) begin
                if (!slot_busy[descriptor[2:0]] || slot_posted[descriptor[2:0]]) begin
                    $display("BENCH FAIL partition %m: finished descriptor of slot %0d without its notice", descriptor[2:0]);
                    errors = errors + 1;
                end
                slot_posted[descriptor[2:0]] = 1'b1;
            end else if (descriptor[48]) begin
                if ((descriptor[35:28] & ~(slot_busy & ~slot_posted)) != 8'd0) begin
                    $display("BENCH FAIL partition %m: cancel of slots %b", descriptor[35:28]);
                    errors = errors + 1;
                end
                slot_busy = slot_busy & ~descriptor[35:28];
            end else begin
                if (slot_busy[descriptor[2:0]]) begin
                    $display("BENCH FAIL partition %m: notice to busy slot");
                    errors = errors + 1;
                end
                slot_busy[descriptor[2:0]] = 1'b1;
            end
            desc_valid = 1'b1;
            desc_data  = descriptor;
            @(posedge clk);
            #1;
            desc_valid = 1'b0;
            desc_data  = 50'd0;
        end
    endtask

endmodule
