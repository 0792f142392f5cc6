--- a/tb/drx_tb.sv
+++ b/tb/drx_tb.sv
@@ -185,6 +185,7 @@
     `include "drx_tb_axil.svh"
     `include "drx_tb_stream.svh"
     `include "drx_tb_runs.svh"
+    `include "drx_tb_threshold.svh"
 
     // watchdog on simulated time, set from the stimulus length
     real watchdog_ns = 1.0e6;
@@ -215,6 +216,10 @@
             "axil": run_axil();
             "phase_channels": run_plain();
             "addresses": run_plain();
+            "threshold": run_threshold();
+            "threshold_resets": run_threshold_resets();
+            "threshold_table": run_threshold();
+            "noise": run_threshold();
             default: fail({"unknown test ", test});
         endcase
         finish_run();
--- a/tb/drx_tb_adc.svh
+++ b/tb/drx_tb_adc.svh
@@ -28,12 +28,17 @@
 real adc_core_ratio = 7.0;
 
 int played [4] = '{0, 0, 0, 0};
+
+// AA_THRESHOLD that configure writes, from +threshold; -1 leaves the reset value
+int run_threshold_value = -1;
 bit adc_stopped = 1'b0;
 real drive_ns [SAMPLES_MAX * 4];
 
 task automatic load_case(string name);
     string directory;
     directory = {"tests/cases/", name, "/"};
+    if ($value$plusargs("threshold=%d", run_threshold_value))
+        directory = {"tests/cases/", name, $sformatf("_t%0d/", run_threshold_value)};
     for (int r = 0; r < 4; r++)
         $readmemh({directory, $sformatf("rx%0d.hex", r)}, samples, r * SAMPLES_MAX);
     $readmemh({directory, "expect.hex"}, expect_words);
--- a/tb/drx_tb_axil.svh
+++ b/tb/drx_tb_axil.svh
@@ -271,6 +271,8 @@
         for (int k = 0; k < 4; k++)
             axil_write(window(n, AA_BASE + 8'(4 * k)), aa_table[k]);
         axil_write(window(n, AA_ENABLE), 32'hF);
+        if (run_threshold_value >= 0)
+            axil_write(window(n, AA_THRESHOLD), 32'(run_threshold_value));
         for (int m = 0; m < 8; m++)
             axil_write(window(n, CHAN_INDEX + 8'(4 * m)), {26'd0, CHANNEL_INDEX[m]});
         axil_write(window(n, RX_CTRL), 32'h0000_FF01);
--- a/tb/drx_tb_runs.svh
+++ b/tb/drx_tb_runs.svh
@@ -402,7 +402,9 @@
             axil_expect(window(n, AA_BASE + 8'(4 * k)), ACCESS_ADDRESS[k] ^ 32'(n));
         axil_expect(window(n, CHAN_INDEX + 8'(4 * n)), 32'd39, 32'h3F);
         axil_expect(window(n, RX_ID), RX_ID_VALUE);
-        axil_expect(window(n, AA_THRESHOLD), 32'd0);
+        axil_expect(window(n, AA_THRESHOLD), 32'd3);
+        axil_write(window(n, AA_THRESHOLD), 32'hFFFF_FFFF);
+        axil_expect(window(n, AA_THRESHOLD), 32'd3);
         axil_expect(window(n, PACKET_COUNT), 32'd0);
         // bits 1:0 of the address are ignored in a partition window
         axil_expect(window(n, AA_BASE + 8'd2), ACCESS_ADDRESS[0] ^ 32'(n));
--- /dev/null
+++ b/tb/drx_tb_threshold.svh
@@ -0,0 +1,117 @@
+// AA_THRESHOLD plan: steps of four thresholds, each written at a sample of receiver 0
+localparam int STEP_MAX = 16;
+localparam real STEP_SPREAD_NS = 8000.0;
+logic [31:0] threshold_plan [1 + 2 * STEP_MAX];
+int step_count = 0;
+
+task automatic load_thresholds();
+    $readmemh({"tests/cases/", test, "/threshold.hex"}, threshold_plan);
+    if ($isunknown(threshold_plan[0]) || threshold_plan[0] > STEP_MAX) begin
+        fail({"threshold plan for ", test, " is missing"});
+        finish_run();
+    end
+    step_count = threshold_plan[0];
+endtask
+
+function automatic logic [31:0] step_value(int k, int n);
+    return {30'd0, threshold_plan[2 + 2 * k][8 * n +: 2]};
+endfunction
+
+// the stimulus was made for steps that take effect within STEP_SPREAD_NS of their sample
+task automatic threshold_step(int k);
+    real due;
+    wait_played(threshold_plan[1 + 2 * k]);
+    due = edge_time(0, threshold_plan[1 + 2 * k]) + STEP_SPREAD_NS;
+    for (int n = 0; n < 4; n++)
+        axil_write(window(n, AA_THRESHOLD), ($urandom() & 32'hFFFF_FFFC) | step_value(k, n));
+    if ($realtime > due)
+        fail($sformatf("threshold step %0d written %0.0f ns after its sample", k, $realtime - due + STEP_SPREAD_NS));
+    for (int n = 0; n < 4; n++)
+        axil_expect(window(n, AA_THRESHOLD), step_value(k, n));
+endtask
+
+// every value in every partition, with bits 31:2 written as ones and read as 0, beside its neighbours
+task automatic threshold_read_back();
+    logic [31:0] status [4];
+
+    for (int n = 0; n < 4; n++)
+        for (int v = 0; v < 4; v++) begin
+            axil_write(window(n, AA_THRESHOLD), 32'hFFFF_FFFC | 32'(v));
+            axil_expect(window(n, AA_THRESHOLD), 32'(v));
+        end
+    for (int n = 0; n < 4; n++)
+        axil_write(window(n, AA_THRESHOLD), 32'(n));
+    read_partition_counts(RX_STATUS, status);
+    for (int n = 0; n < 4; n++) begin
+        axil_write(window(n, CHAN_INDEX + 8'h1C), 32'h3F);
+        axil_write(window(n, RX_STATUS), 32'hFFFF_FFFF);
+        axil_expect(window(n, AA_THRESHOLD), 32'(n));
+        axil_expect(window(n, CHAN_INDEX + 8'h1C), 32'h3F);
+        axil_expect(window(n, RX_STATUS), status[n]);
+    end
+endtask
+
+task automatic run_threshold();
+    load_thresholds();
+    start_run();
+    for (int k = 0; k < step_count; k++)
+        threshold_step(k);
+    finish_traffic();
+    check_counts();
+    threshold_read_back();
+endtask
+
+// the first accesses after a reset: a read of one partition and a write of another, issued together
+task automatic after_reset(int read_partition, logic [31:0] kept, int write_partition, logic [31:0] restore);
+    logic [31:0] data;
+    logic [1:0] read_resp;
+    logic [1:0] write_resp;
+    bit read_got;
+    bit write_got;
+
+    fork
+        axil_read_timed(window(read_partition, AA_THRESHOLD), data, read_resp, read_got);
+        axil_write_timed(window(write_partition, AA_THRESHOLD), 32'hFFFF_FFFF, 4'hF, 0, 0, write_resp, write_got);
+    join
+    if (!read_got || read_resp !== OKAY || data !== kept)
+        fail($sformatf("partition %0d AA_THRESHOLD read first after a reset: got %0b resp %02b data %08x, expected %08x",
+                       read_partition, read_got, read_resp, data, kept));
+    if (!write_got || write_resp !== OKAY)
+        fail($sformatf("partition %0d AA_THRESHOLD write first after a reset: got %0b resp %02b", write_partition, write_got,
+                       write_resp));
+    axil_expect(window(write_partition, AA_THRESHOLD), 32'd3);
+    axil_write(window(write_partition, AA_THRESHOLD), restore);
+    axil_expect(window(write_partition, AA_THRESHOLD), restore);
+endtask
+
+task automatic run_threshold_resets();
+    load_thresholds();
+    start_run();
+    for (int n = 0; n < 4; n++)
+        axil_expect(window(n, AA_THRESHOLD), 32'd0);
+    threshold_step(0);
+
+    // receiver 1's ADC reset inside a packet
+    wait_until(planned_start(next_event) - 100.0);
+    adc_reset_planned(next_event);
+    next_event++;
+    after_reset(1, step_value(0, 1), 2, step_value(0, 2));
+
+    // the AXI4-Lite reset inside the next packet
+    wait_played(marks[0]);
+    axil_reset();
+    after_reset(2, step_value(0, 2), 3, step_value(0, 3));
+
+    // the core reset inside a packet clears every threshold
+    wait_until(planned_start(next_event) - 100.0);
+    core_reset_planned(next_event);
+    next_event++;
+    after_reset(0, 32'd0, 1, 32'd0);
+    configure();
+    for (int n = 0; n < 4; n++)
+        axil_expect(window(n, AA_THRESHOLD), 32'd0);
+
+    threshold_step(1);
+    finish_traffic();
+    threshold_read_back();
+endtask
--- a/tb/xcheck/drx_xcheck_tb.v
+++ b/tb/xcheck/drx_xcheck_tb.v
@@ -120,6 +120,21 @@
         while (s_axil_arready !== 1'b1)
             @(posedge axil_clk);
         #1 s_axil_arvalid = 1'b0;
+
+        // AA_THRESHOLD of partition 0 reads 0, with no unknown bit, right after reset
+        @(posedge axil_clk);
+        #1 s_axil_araddr = 12'h140;
+        s_axil_arvalid = 1'b1;
+        @(posedge axil_clk);
+        while (s_axil_arready !== 1'b1)
+            @(posedge axil_clk);
+        #1 s_axil_arvalid = 1'b0;
+        while (s_axil_rvalid !== 1'b1)
+            @(posedge axil_clk);
+        if (s_axil_rdata !== 32'd0 || s_axil_rresp !== 2'b00) begin
+            $display("XCHECK unknown AA_THRESHOLD %h resp %b after reset", s_axil_rdata, s_axil_rresp);
+            unknown = unknown + 1;
+        end
         #4000;
         if (unknown == 0 && samples > 0)
             $display("XCHECK PASS %0d samples", samples);
