--- a/rtl/drx_aa_compare.v
+++ b/rtl/drx_aa_compare.v
@@ -6,8 +6,48 @@
     output wire [1:0]  errors
 );
 
-    // exact match; threshold is reserved for the bit-error option
-    assign match = (history == address);
-    assign errors = 2'd0;
+    // Differing bits are counted as thermometer codes that saturate at 4 (bit k set for a count above k),
+    // so each level of the tree is one AND-OR and the threshold only selects a bit.
+    function [3:0] merge;
+        input [3:0] a;
+        input [3:0] b;
+        begin
+            merge[0] = a[0] | b[0];
+            merge[1] = a[1] | b[1] | (a[0] & b[0]);
+            merge[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
+            merge[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
+        end
+    endfunction
+
+    wire [31:0] differ = history ^ address;
+
+    // pairs, fours, eights, sixteens
+    wire [63:0] pairs;
+    wire [31:0] fours;
+    wire [15:0] eights;
+    wire [7:0]  sixteens;
+    wire [3:0]  count;
+
+    genvar i;
+    generate
+        for (i = 0; i < 16; i = i + 1) begin : pair
+            assign pairs[4*i +: 4] = merge({3'd0, differ[2*i]}, {3'd0, differ[2*i+1]});
+        end
+        for (i = 0; i < 8; i = i + 1) begin : four
+            assign fours[4*i +: 4] = merge(pairs[8*i +: 4], pairs[8*i+4 +: 4]);
+        end
+        for (i = 0; i < 4; i = i + 1) begin : eight
+            assign eights[4*i +: 4] = merge(fours[8*i +: 4], fours[8*i+4 +: 4]);
+        end
+        for (i = 0; i < 2; i = i + 1) begin : sixteen
+            assign sixteens[4*i +: 4] = merge(eights[8*i +: 4], eights[8*i+4 +: 4]);
+        end
+    endgenerate
+
+    assign count = merge(sixteens[3:0], sixteens[7:4]);
+
+    // errors saturate at 3; a count of 4 or more never matches
+    assign match = ~count[threshold];
+    assign errors = {count[1], (count[0] & ~count[1]) | count[2]};
 
 endmodule
--- a/rtl/drx_aa_detect.v
+++ b/rtl/drx_aa_detect.v
@@ -85,6 +85,19 @@
         end
     endgenerate
 
+    // The threshold is taken with each frame's channel 0 symbol, as the open mask is below, so that a
+    // write applies from a frame edge and every symbol of one frame is compared under one value.
+    reg  [1:0] threshold_held;
+    wire       take_threshold = sym_valid & (sym_channel == 3'd0);
+    wire [1:0] threshold_now = take_threshold ? threshold : threshold_held;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            threshold_held <= 2'd0;
+        else if (take_threshold)
+            threshold_held <= threshold;
+    end
+
     // one comparator per address
     wire [3:0] hits;
     wire [7:0] hit_errors;
@@ -97,7 +110,7 @@
             drx_aa_compare u_compare (
                 .history   (history),
                 .address   (aa_table[32*k +: 32]),
-                .threshold (threshold),
+                .threshold (threshold_now),
                 .match     (equal),
                 .errors    (hit_errors[2*k +: 2])
             );
--- a/rtl/drx_rx.v
+++ b/rtl/drx_rx.v
@@ -168,8 +168,8 @@
     wire [1:0]   match_phase;
     wire [1:0]   match_aa_index;
     wire [19:0]  match_timestamp;
+    wire [1:0]   aa_threshold;
 
-    // the bit-error threshold is reserved in the base design, so a match needs all 32 bits
     drx_aa_detect #(
         .CHANNELS (CHANNELS)
     ) u_aa_detect (
@@ -186,7 +186,7 @@
         .channel_mask    (channel_mask),
         .aa_enable       (aa_enable),
         .aa_table        (aa_table),
-        .threshold       (2'b00),
+        .threshold       (aa_threshold),
         .open_mask       (open_mask),
         .time_count      (time_value),
         .freeze_mask     (freeze_mask),
@@ -271,7 +271,8 @@
         .channel_mask     (channel_mask),
         .aa_enable        (aa_enable),
         .aa_table         (aa_table),
-        .chan_index_table (chan_index_table)
+        .chan_index_table (chan_index_table),
+        .aa_threshold     (aa_threshold)
     );
 
 endmodule
--- a/rtl/drx_rx_regs.v
+++ b/rtl/drx_rx_regs.v
@@ -19,7 +19,8 @@
     output wire [7:0]   channel_mask,
     output wire [3:0]   aa_enable,
     output wire [127:0] aa_table,
-    output wire [47:0]  chan_index_table
+    output wire [47:0]  chan_index_table,
+    output wire [1:0]   aa_threshold
 );
 
     // word addresses
@@ -28,6 +29,7 @@
     localparam WORD_AA_ENABLE  = 6'h02;
     localparam WORD_AA         = 6'h04;
     localparam WORD_CHAN_INDEX = 6'h08;
+    localparam WORD_THRESHOLD  = 6'h10;
     localparam WORD_STATUS     = 6'h11;
     localparam WORD_OVERFLOW   = 6'h12;
     localparam WORD_DROP       = 6'h13;
@@ -128,6 +130,18 @@
         end
     endgenerate
 
+    // bit-error threshold; a plain enable rather than a clock gate, so the layout change adds no cell to the clock tree
+    reg [1:0] threshold_field;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            threshold_field <= 2'd0;
+        else if (write & (request_word == WORD_THRESHOLD))
+            threshold_field <= request_data[1:0];
+    end
+
+    assign aa_threshold = threshold_field;
+
     // counters
     wire [3:0] count_clear;
     reg [31:0] overflow_count;
@@ -187,6 +201,7 @@
             WORD_CHAN_INDEX + 5: read_value = {26'd0, chan_index_table[35:30]};
             WORD_CHAN_INDEX + 6: read_value = {26'd0, chan_index_table[41:36]};
             WORD_CHAN_INDEX + 7: read_value = {26'd0, chan_index_table[47:42]};
+            WORD_THRESHOLD:      read_value = {30'd0, threshold_field};
             WORD_STATUS:         read_value = {16'd0, open_mask, slots_in_use};
             WORD_OVERFLOW:       read_value = overflow_count;
             WORD_DROP:           read_value = drop_count;
