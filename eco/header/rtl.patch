--- a/rtl/drx_capture.v
+++ b/rtl/drx_capture.v
@@ -27,7 +27,7 @@
     output reg  [31:0]  wr_data,
     output reg          desc_valid,
     output reg  [49:0]  desc_data,
-    output wire         packet_event
+    output reg          packet_event
 );
 
     function [2:0] lowest_set;
@@ -404,21 +404,53 @@
         end
     end
 
+    // notices and cancels. A cancel lists the aborted slots whose notice has gone out and carries the lowest of
+    // them as its slot, so that its store write in the top lands on a slot that holds nothing.
+    reg  [7:0] notice_pending;
+    reg  [7:0] cancel_mask;
+    wire       cancel_post;
+    wire       notice_post;
+    wire [2:0] notice_slot;
+    wire [7:0] notice_select;
+    wire [2:0] bank_slot;
+
+    assign cancel_post = ~snr_done & (|cancel_mask);
+    assign notice_post = ~snr_done & ~(|cancel_mask) & (|notice_pending);
+    assign notice_slot = lowest_set(notice_pending);
+    assign notice_select = notice_post ? (8'd1 << notice_slot) : 8'd0;
+    assign bank_slot = snr_done ? post_slot : notice_slot;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            notice_pending <= 8'd0;
+            cancel_mask    <= 8'd0;
+        end else begin
+            notice_pending <= open_select | (notice_pending & ~notice_select & ~abort_select);
+            cancel_mask    <= (cancel_post ? 8'd0 : cancel_mask) | (abort_select & ~(notice_pending & ~notice_select));
+        end
+    end
+
+    // descriptor port, finished descriptors first
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            desc_valid <= 1'b0;
-            desc_data  <= 50'd0;
+            desc_valid   <= 1'b0;
+            desc_data    <= 50'd0;
+            packet_event <= 1'b0;
         end else begin
-            desc_valid <= snr_done;
+            desc_valid   <= snr_done | cancel_post | notice_post;
+            packet_event <= snr_done;
             if (snr_done)
                 desc_data <= {slot_overflow[post_slot], post_truncated, post_length, snr,
-                              bank_timestamp[20*post_slot +: 20], bank_channel[3*post_slot +: 3],
-                              bank_aa_index[2*post_slot +: 2], post_slot};
+                              bank_timestamp[20*bank_slot +: 20], bank_channel[3*bank_slot +: 3],
+                              bank_aa_index[2*bank_slot +: 2], post_slot};
+            else if (cancel_post)
+                desc_data <= {2'b01, 12'd0, cancel_mask, 25'd0, lowest_set(cancel_mask)};
+            else if (notice_post)
+                desc_data <= {2'b00, 12'd0, 8'd0, bank_timestamp[20*bank_slot +: 20], bank_channel[3*bank_slot +: 3],
+                              bank_aa_index[2*bank_slot +: 2], notice_slot};
             else
                 desc_data <= 50'd0;
         end
     end
 
-    assign packet_event = desc_valid;
-
 endmodule
--- a/rtl/drx_combiner.v
+++ b/rtl/drx_combiner.v
@@ -10,7 +10,6 @@
     input  wire [19:0]  head_timestamp,
     input  wire [31:0]  head_snr,
     input  wire [47:0]  head_length,
-    input  wire [3:0]   head_truncated,
     input  wire [3:0]   head_overflow,
     output wire         group_done,
     output wire         busy,
@@ -21,6 +20,10 @@
     output reg  [3:0]   rd_en,
     output reg  [43:0]  rd_addr,
     input  wire [127:0] rd_data,
+    input  wire         late_valid,
+    input  wire [1:0]   late_partition,
+    input  wire [2:0]   late_slot,
+    output wire         late_taken,
     output reg  [3:0]   release_valid,
     output reg  [11:0]  release_slot,
 
@@ -76,6 +79,7 @@
     integer k;
     integer a;
     integer p;
+    integer lane;
 
     reg [2:0] state;
 
@@ -243,6 +247,7 @@
 
     reg  [11:0] length;
     reg         clamped;
+    reg         length_over;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -256,6 +261,7 @@
             words_total  <= 9'd0;
             length       <= 12'd0;
             clamped      <= 1'b0;
+            length_over  <= 1'b0;
         end else begin
             if (setup) begin
                 weight      <= weight_present;
@@ -282,6 +288,7 @@
                 words_total <= header_fits ? {1'b0, out_byte} + 9'd5 : words_limit;
                 length      <= header_fits ? header_length : length_limit;
                 clamped     <= ~header_fits;
+                length_over <= out_byte > 8'd251;
             end
         end
     end
@@ -306,7 +313,7 @@
     wire        crc_ok      = ~clamped & crc_zero;
     wire [11:0] length_up   = length + 12'd31;
     wire [7:0]  payload     = {1'b0, length_up[11:5]};
-    wire        truncated   = |(head_truncated & head_copies);
+    wire        truncated   = length_over;
     wire        overflow    = |(head_overflow & head_copies);
 
     wire [31:0] snr_word;
@@ -392,9 +399,22 @@
                     state <= IDLE;
                 end
             endcase
+
+            // constant selects, as the matcher's copy lengths
+            if (late_taken) begin
+                release_valid <= 4'd1 << late_partition;
+                for (lane = 0; lane < 4; lane = lane + 1) begin
+                    if (late_partition == lane) begin
+                        release_slot[3*lane +: 3] <= late_slot;
+                    end
+                end
+            end
         end
     end
 
+    // a late copy's release goes in any cycle but the one that releases a group
+    assign late_taken = late_valid & (state != HEAD2);
+
     assign group_done = state == FINISH;
     assign busy       = state != IDLE;
 
--- a/rtl/drx_matcher.v
+++ b/rtl/drx_matcher.v
@@ -2,8 +2,9 @@
     input  wire         clk,
     input  wire         rst_n,
     input  wire         enable,
+    input  wire         no_wait,
     input  wire [11:0]  hold_time,
-    input  wire [15:0]  time_low,
+    input  wire [19:0]  time_count,
 
     input  wire [3:0]   desc_valid,
     input  wire [199:0] desc_data,
@@ -16,11 +17,14 @@
     output wire [19:0]  head_timestamp,
     output wire [31:0]  head_snr,
     output wire [47:0]  head_length,
-    output wire [3:0]   head_truncated,
     output wire [3:0]   head_overflow,
     input  wire         group_done,
     input  wire         combiner_busy,
 
+    output wire         late_release,
+    output wire [1:0]   late_partition,
+    output wire [2:0]   late_slot,
+
     output wire [3:0]   groups_open,
     output wire [3:0]   groups_waiting
 );
@@ -31,12 +35,25 @@
     localparam COMPARE = 3'd3;
     localparam UPDATE  = 3'd4;
 
+    localparam SCAN_SEEK       = 3'd0;
+    localparam SCAN_PASS       = 3'd1;
+    localparam SCAN_DRAIN      = 3'd2;
+    localparam SCAN_DECIDE     = 3'd3;
+    localparam SCAN_MARK       = 3'd4;
+    localparam SCAN_MARK_DRAIN = 3'd5;
+    localparam SCAN_CLOSE      = 3'd6;
+    localparam SCAN_NEXT       = 3'd7;
+
     // window of 470 cycles either side, tested as (a - b + 470) mod 2^20 <= 940
     localparam [19:0] WINDOW = 20'd470;
 
+    // 118 x (32 + B) + 1,536 is 118 x B + 5,312
+    localparam [18:0] CAPTURE_MARGIN = 19'd5312;
+
     integer n;
     integer i;
     integer x;
+    integer part;
 
     // descriptor port registers
     reg [3:0]   desc_valid_in;
@@ -52,9 +69,36 @@
         end
     end
 
+    // descriptor kinds
+    wire [3:0] desc_finished;
+    wire [3:0] desc_notice;
+    wire [3:0] desc_cancel;
+
+    genvar kind;
+    generate
+        for (kind = 0; kind < 4; kind = kind + 1) begin : desc_kind
+            wire empty = ~(|desc_in[50*kind + 36 +: 12]);
+
+            assign desc_finished[kind] = desc_valid_in[kind] & ~empty;
+            assign desc_notice[kind]   = desc_valid_in[kind] & empty & ~desc_in[50*kind + 48];
+            assign desc_cancel[kind]   = desc_valid_in[kind] & empty & desc_in[50*kind + 48];
+        end
+    endgenerate
+
+    reg [2:0]  state;
+    reg [1:0]  current_partition;
+    reg [2:0]  current_slot;
+    wire       taken;
+
+    wire       mark_valid;
+    wire [4:0] mark_index;
+
     // copy store, one entry per partition and slot: descriptor bits 49:3
     // each entry is its own register with a single write, since a memory with four write ports in one block is read differently by the simulators and synthesis
+    // every descriptor writes the entry of its slot; a cancel names an aborted slot, whose entry holds nothing
     wire [1503:0] store;
+    wire [31:0]   entry_pending;
+    wire [31:0]   entry_late;
 
     genvar store_partition;
     genvar store_slot;
@@ -76,7 +120,42 @@
         end
     endgenerate
 
-    // queues of slot numbers, eight per partition
+    // pending and late flags beside the store
+    genvar flag_partition;
+    genvar flag_slot;
+    generate
+        for (flag_partition = 0; flag_partition < 4; flag_partition = flag_partition + 1) begin : flag_bank
+            for (flag_slot = 0; flag_slot < 8; flag_slot = flag_slot + 1) begin : flag_entry
+                localparam [4:0] INDEX = 8*flag_partition + flag_slot;
+
+                wire slot_hit = desc_in[50*flag_partition +: 3] == flag_slot;
+                wire noticed  = desc_notice[flag_partition] & slot_hit & ~no_wait;
+                wire canceled = desc_cancel[flag_partition] & desc_in[50*flag_partition + 28 + flag_slot];
+                wire cleared  = canceled | (taken & ({current_partition, current_slot} == INDEX));
+                wire marked   = mark_valid & (mark_index == INDEX);
+
+                reg pending;
+                reg late;
+
+                always @(posedge clk or negedge rst_n) begin
+                    if (!rst_n) begin
+                        pending <= 1'b0;
+                        late    <= 1'b0;
+                    end else begin
+                        pending <= noticed | (pending & ~cleared);
+                        late    <= (late | (marked & pending)) & ~cleared;
+                    end
+                end
+
+                assign entry_pending[INDEX] = pending;
+                assign entry_late[INDEX]    = late;
+            end
+        end
+    endgenerate
+
+    // queues of slot numbers, eight per partition. Every descriptor writes the entry at the write pointer, but
+    // only a finished one moves the pointer, so notices and cancels are overwritten. A queue is never full
+    // while its partition has a slot open, so they never land on a waiting entry.
     wire [95:0] queue;
     reg [15:0] queue_write;
     reg [15:0] queue_read;
@@ -89,7 +168,9 @@
         end
     endgenerate
 
-    // group table, a ring in opening order: head to close are closed, close to tail are open
+    // group table, a ring in opening order. Groups close in any order into the order queue, and an entry is
+    // free again once the combiner is done with its group. close and tail keep their ring roles for the hold
+    // time: close to tail are the groups whose hold has not passed.
     // entries are flat registers, one set per entry, for the same reason as the copy store
     wire [31:0]  group_aa;
     wire [47:0]  group_channel;
@@ -97,20 +178,22 @@
     wire [255:0] group_stamp;
     wire [63:0]  group_copies;
     wire [191:0] group_slots;
+    wire [63:0]  order;
+    wire [15:0]  hold_passed;
     reg  [15:0]  group_open;
-    reg [4:0]  head;
+    reg  [15:0]  group_used;
+    reg [3:0]  head;
     reg [4:0]  close;
     reg [4:0]  tail;
+    reg [4:0]  order_write;
+    reg [4:0]  order_read;
+    reg        group_close;
 
-    wire [4:0] open_count   = tail - close;
-    wire [4:0] closed_count = close - head;
-    wire [4:0] used_count   = tail - head;
-    wire       table_full   = used_count[4];
+    wire [4:0] open_count   = tail - order_write;
+    wire [4:0] closed_count = order_write - order_read;
 
-    // fetch
-    reg [2:0]  state;
-    reg [1:0]  current_partition;
-    reg [2:0]  current_slot;
+    // fetch, from the queues in turn; the close scan borrows the store read while it owns the port
+    reg [1:0]  turn;
     reg [1:0]  current_aa;
     reg [2:0]  current_channel;
     reg [19:0] current_timestamp;
@@ -118,14 +201,22 @@
     reg [15:0] match;
 
     reg [1:0]  fetch_partition;
+    reg [1:0]  candidate;
     reg [2:0]  fetch_slot;
     reg [46:0] fetch_entry;
 
+    reg  [2:0] scan_state;
+    reg  [3:0] scan_group;
+    reg  [4:0] scan_entry;
+    wire       scan_owns = (scan_state == SCAN_PASS) | (scan_state == SCAN_MARK);
+    wire       scan_step;
+
     always @(*) begin
-        fetch_partition = 2'd0;
+        fetch_partition = turn;
         for (n = 3; n >= 0; n = n - 1) begin
-            if (queue_busy[n]) begin
-                fetch_partition = n;
+            candidate = turn + n[1:0];
+            if (queue_busy[candidate]) begin
+                fetch_partition = candidate;
             end
         end
         fetch_slot  = queue[3*{fetch_partition, queue_read[4*fetch_partition +: 3]} +: 3];
@@ -136,7 +227,9 @@
         fetch_entry = store[47*{current_partition, current_slot} +: 47];
     end
 
-    wire fetch = (state == IDLE) & enable & ~table_full & (|queue_busy);
+    reg  late_step;
+    reg  retry;
+    wire fetch = (state == IDLE) & enable & (|queue_busy) & ~scan_owns & ~late_step & ~retry;
 
     // compare against every open group
     reg [15:0] match_next;
@@ -153,19 +246,20 @@
         end
     end
 
-    // closing of the oldest open group, decided a cycle ahead and never in two cycles running, so that the
-    // decision always refers to the group that close still points at. The stamp of that group is held in a
-    // register, loaded with a new group's own stamp when the group opens there.
+    // hold time of the oldest group still in its hold, decided a cycle ahead and never in two cycles running,
+    // so that the decision always refers to the group that close still points at. The stamp of that group is
+    // held in a register, loaded with a new group's own stamp when the group opens there. It is never decided
+    // in the cycle before an update, so that an update sees no group leave its hold.
     reg         closing;
     reg  [15:0] close_stamp;
     wire [4:0]  close_next = close + {4'd0, closing};
-    wire [15:0] elapsed = time_low - close_stamp;
+    wire [15:0] elapsed = time_count[15:0] - close_stamp;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             closing <= 1'b0;
         else
-            closing <= ~closing & (close != tail) & (elapsed >= {hold_time, 4'd0});
+            closing <= ~closing & (close != tail) & (elapsed >= {hold_time, 4'd0}) & (state != COMPARE) & ~retry;
     end
 
     wire [15:0] closing_mask = closing ? (16'd1 << close[3:0]) : 16'd0;
@@ -197,11 +291,14 @@
     wire join_group = (state == UPDATE) & (|live);
     wire open_group = (state == UPDATE) & ~(|live);
 
+    assign taken     = (state == UPDATE) | late_step;
+    assign scan_step = scan_owns & (state == IDLE) & ~late_step & ~retry;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             close_stamp <= 16'd0;
         else if (open_group && tail[3:0] == close_next[3:0])
-            close_stamp <= time_low;
+            close_stamp <= time_count[15:0];
         else
             close_stamp <= group_stamp[16*close_next[3:0] +: 16];
     end
@@ -229,10 +326,10 @@
                     queue_write[4*queue_partition +: 4] <= 4'd0;
                     queue_read[4*queue_partition +: 4]  <= 4'd0;
                 end else begin
-                    if (desc_valid_in[queue_partition]) begin
+                    if (desc_finished[queue_partition]) begin
                         queue_write[4*queue_partition +: 4] <= queue_write[4*queue_partition +: 4] + 4'd1;
                     end
-                    if (fetch && fetch_partition == queue_partition) begin
+                    if (taken && current_partition == queue_partition) begin
                         queue_read[4*queue_partition +: 4] <= queue_read[4*queue_partition +: 4] + 4'd1;
                     end
                 end
@@ -240,9 +337,25 @@
         end
     endgenerate
 
+    // a late copy goes back to idle and is released in the cycle after the compare. With the entry at tail
+    // still in use, the compare also goes back to idle, and the registered match decides in the next cycle
+    // whether the descriptor joins a group; otherwise it stays in its queue and the next queue is served.
+    wire late_entry = entry_late[{current_partition, current_slot}];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            late_step <= 1'b0;
+            retry     <= 1'b0;
+        end else begin
+            late_step <= (state == COMPARE) & late_entry;
+            retry     <= (state == COMPARE) & ~late_entry & group_used[tail[3:0]];
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state             <= IDLE;
+            turn              <= 2'd0;
             current_partition <= 2'd0;
             current_slot      <= 3'd0;
             current_aa        <= 2'd0;
@@ -253,10 +366,17 @@
         end else begin
             case (state)
                 IDLE: begin
-                    if (fetch) begin
+                    if (retry) begin
+                        if (|(match & group_open))
+                            state <= UPDATE;
+                    end else if (fetch) begin
                         state             <= LOAD;
+                        turn              <= fetch_partition + 2'd1;
                         current_partition <= fetch_partition;
                         current_slot      <= fetch_slot;
+                    end else if (scan_step) begin
+                        current_partition <= scan_entry[4:3];
+                        current_slot      <= scan_entry[2:0];
                     end
                 end
                 LOAD: begin
@@ -270,8 +390,11 @@
                     current_window <= current_timestamp + WINDOW;
                 end
                 COMPARE: begin
-                    state <= UPDATE;
                     match <= match_next;
+                    if (!late_entry && !group_used[tail[3:0]])
+                        state <= UPDATE;
+                    else
+                        state <= IDLE;
                 end
                 default: begin
                     state <= IDLE;
@@ -280,6 +403,11 @@
         end
     end
 
+    // the release fields are gated so that the top's nets do not give their names to the fetch registers
+    assign late_release   = late_step;
+    assign late_partition = current_partition & {2{late_release}};
+    assign late_slot      = current_slot & {3{late_release}};
+
     wire [3:0]  partition_bit = 4'd1 << current_partition;
     wire [11:0] slot_mask     = 12'd7 << (3 * current_partition);
     wire [11:0] slot_value    = {9'd0, current_slot} << (3 * current_partition);
@@ -309,7 +437,7 @@
                     aa        <= current_aa;
                     channel   <= current_channel;
                     timestamp <= current_timestamp;
-                    stamp     <= time_low;
+                    stamp     <= time_count[15:0];
                     copies    <= partition_bit;
                     slots     <= slot_value;
                 end else if (joining) begin
@@ -318,19 +446,40 @@
                 end
             end
 
+            // order queue position and sticky hold flag
+            reg [3:0] order_entry;
+            reg       hold;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    order_entry <= 4'd0;
+                end else if (group_close && order_write[3:0] == entry) begin
+                    order_entry <= scan_group;
+                end
+            end
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    hold <= 1'b0;
+                end else begin
+                    hold <= ~opening & (hold | (closing & close[3:0] == entry));
+                end
+            end
+
             assign group_aa[2*entry +: 2]          = aa;
             assign group_channel[3*entry +: 3]     = channel;
             assign group_timestamp[20*entry +: 20] = timestamp;
             assign group_stamp[16*entry +: 16]     = stamp;
             assign group_copies[4*entry +: 4]      = copies;
             assign group_slots[12*entry +: 12]     = slots;
+            assign order[4*entry +: 4]             = order_entry;
+            assign hold_passed[entry]              = hold;
         end
     endgenerate
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             group_open <= 16'd0;
-            head       <= 5'd0;
             close      <= 5'd0;
             tail       <= 5'd0;
         end else begin
@@ -340,22 +489,50 @@
             end
 
             if (closing) begin
-                group_open[close[3:0]] <= 1'b0;
-                close                  <= close + 5'd1;
+                close <= close + 5'd1;
+            end
+
+            if (group_close) begin
+                group_open[scan_group] <= 1'b0;
+            end
+        end
+    end
+
+    // head is the entry of the group at the front of the order queue
+    wire [4:0] order_read_next = order_read + {4'd0, group_done};
+    reg        head_valid;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            group_used  <= 16'd0;
+            order_write <= 5'd0;
+            order_read  <= 5'd0;
+            head        <= 4'd0;
+            head_valid  <= 1'b0;
+        end else begin
+            if (open_group) begin
+                group_used[tail[3:0]] <= 1'b1;
+            end
+
+            if (group_close) begin
+                order_write <= order_write + 5'd1;
             end
 
             if (group_done) begin
-                head <= head + 5'd1;
+                group_used[head] <= 1'b0;
+                order_read       <= order_read + 5'd1;
             end
+
+            head       <= order[4*order_read_next[3:0] +: 4];
+            head_valid <= order_write != order_read_next;
         end
     end
 
     // head group for the combiner, registered because its fields come through the 16-way table selection and
     // the copy store; ready drops for a cycle after each group is done, while the next head's fields load
-    wire [11:0]  next_slots = group_slots[12*head[3:0] +: 12];
+    wire [11:0]  next_slots = group_slots[12*head +: 12];
     wire [31:0]  next_snr;
     wire [47:0]  next_length;
-    wire [3:0]   next_truncated;
     wire [3:0]   next_overflow;
 
     genvar p;
@@ -364,11 +541,191 @@
             wire [46:0] entry = store[47*(8*p + next_slots[3*p +: 3]) +: 47];
             assign next_snr[8*p +: 8]      = entry[32:25];
             assign next_length[12*p +: 12] = entry[44:33];
-            assign next_truncated[p]       = entry[45];
             assign next_overflow[p]        = entry[46];
         end
     endgenerate
 
+    // close scan: the group visited is compared with the 32 store entries, one a cycle through the fetch's
+    // store read, and a second pass marks its late copies. The lengths of its copies are taken on the way.
+    wire [1:0]  scan_aa        = group_aa[2*scan_group +: 2];
+    wire [2:0]  scan_channel   = group_channel[3*scan_group +: 3];
+    wire [19:0] scan_timestamp = group_timestamp[20*scan_group +: 20];
+    wire [3:0]  scan_copies    = group_copies[4*scan_group +: 4];
+    wire [11:0] scan_slots     = group_slots[12*scan_group +: 12];
+
+    reg  [3:0]  awaited;
+    reg  [2:0]  drain;
+    reg         probe_valid;
+    reg         probe_mark;
+    reg         stage_valid;
+    reg         stage_mark;
+    reg         stage_key;
+    reg         stage_free;
+    reg  [4:0]  stage_index;
+    reg  [19:0] stage_distance;
+    reg  [47:0] copy_length;
+
+    wire stage_hit = stage_valid
+                   & stage_key
+                   & (stage_distance <= 20'd940)
+                   & stage_free
+                   & entry_pending[stage_index];
+
+    wire own_copy = scan_copies[current_partition] & (scan_slots[3*current_partition +: 3] == current_slot);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            probe_valid    <= 1'b0;
+            probe_mark     <= 1'b0;
+            stage_valid    <= 1'b0;
+            stage_mark     <= 1'b0;
+            stage_key      <= 1'b0;
+            stage_free     <= 1'b0;
+            stage_index    <= 5'd0;
+            stage_distance <= 20'd0;
+            copy_length    <= 48'd0;
+        end else begin
+            probe_valid    <= scan_step;
+            probe_mark     <= scan_state == SCAN_MARK;
+            stage_valid    <= probe_valid;
+            stage_mark     <= probe_mark;
+            stage_key      <= (fetch_entry[1:0] == scan_aa) & (fetch_entry[4:2] == scan_channel);
+            stage_free     <= ~scan_copies[current_partition];
+            stage_index    <= {current_partition, current_slot};
+            stage_distance <= fetch_entry[24:5] - (scan_timestamp - WINDOW);
+            // constant selects: Verilator reads Yosys' form of a write at a variable offset as zero beyond the
+            // first field, so a variable select here would fail the sign-off's runs on the RTL as Yosys reads it
+            for (part = 0; part < 4; part = part + 1) begin
+                if (probe_valid && own_copy && current_partition == part) begin
+                    copy_length[12*part +: 12] <= fetch_entry[44:33];
+                end
+            end
+        end
+    end
+
+    assign mark_valid = stage_hit & stage_mark;
+    assign mark_index = stage_index;
+
+    // early close. Copies and awaited partitions are at most four together, so the agreeing copies outnumber
+    // the awaited ones, where any are awaited, exactly when one partition is awaited and two copies agree.
+    wire agree_01 = scan_copies[0] & scan_copies[1] & (copy_length[11:0] == copy_length[23:12]);
+    wire agree_02 = scan_copies[0] & scan_copies[2] & (copy_length[11:0] == copy_length[35:24]);
+    wire agree_03 = scan_copies[0] & scan_copies[3] & (copy_length[11:0] == copy_length[47:36]);
+    wire agree_12 = scan_copies[1] & scan_copies[2] & (copy_length[23:12] == copy_length[35:24]);
+    wire agree_13 = scan_copies[1] & scan_copies[3] & (copy_length[23:12] == copy_length[47:36]);
+    wire agree_23 = scan_copies[2] & scan_copies[3] & (copy_length[35:24] == copy_length[47:36]);
+
+    reg         agreed;
+    reg  [11:0] agreed_length;
+    reg  [18:0] agreed_end;
+    reg         early_ready;
+    reg         cap_reached;
+    wire [19:0] age = time_count - scan_timestamp;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            agreed        <= 1'b0;
+            agreed_length <= 12'd0;
+            agreed_end    <= 19'd0;
+            early_ready   <= 1'b0;
+            cap_reached   <= 1'b0;
+        end else begin
+            agreed <= agree_01 | agree_02 | agree_03 | agree_12 | agree_13 | agree_23;
+            if (agree_01 | agree_02 | agree_03)
+                agreed_length <= copy_length[11:0];
+            else if (agree_12 | agree_13)
+                agreed_length <= copy_length[23:12];
+            else
+                agreed_length <= copy_length[35:24];
+            agreed_end  <= {agreed_length, 7'd0} - {4'd0, agreed_length, 3'd0} - {6'd0, agreed_length, 1'd0} + CAPTURE_MARGIN;
+            early_ready <= agreed & (age >= {1'b0, agreed_end});
+            cap_reached <= |age[19:18];
+        end
+    end
+
+    wire awaited_one = (awaited != 4'd0) & ((awaited & (awaited - 4'd1)) == 4'd0);
+    wire close_now   = ~(|awaited) | cap_reached | (awaited_one & early_ready);
+
+    // a group never closes in a compare or an update, so that the update joins the groups that the compare saw
+    wire close_allowed = (state != WINDOW_STEP) & (state != COMPARE) & ~retry;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            scan_state  <= SCAN_SEEK;
+            scan_group  <= 4'd0;
+            scan_entry  <= 5'd0;
+            awaited     <= 4'd0;
+            drain       <= 3'd0;
+            group_close <= 1'b0;
+        end else begin
+            group_close <= 1'b0;
+            drain       <= drain + 3'd1;
+            if (stage_hit && !stage_mark) begin
+                awaited[stage_index[4:3]] <= 1'b1;
+            end
+            if (scan_step) begin
+                scan_entry <= scan_entry + 5'd1;
+            end
+
+            case (scan_state)
+                SCAN_SEEK: begin
+                    awaited    <= 4'd0;
+                    scan_entry <= 5'd0;
+                    if (group_open[scan_group] && hold_passed[scan_group]) begin
+                        if (no_wait || !(|entry_pending)) begin
+                            scan_state <= SCAN_CLOSE;
+                        end else begin
+                            scan_state <= SCAN_PASS;
+                        end
+                    end else begin
+                        scan_group <= scan_group + 4'd1;
+                    end
+                end
+                SCAN_PASS: begin
+                    drain <= 3'd0;
+                    if (scan_step && scan_entry == 5'd31) begin
+                        scan_state <= SCAN_DRAIN;
+                    end
+                end
+                SCAN_DRAIN: begin
+                    if (drain == 3'd5) begin
+                        scan_state <= SCAN_DECIDE;
+                    end
+                end
+                SCAN_DECIDE: begin
+                    if (close_now && (|awaited)) begin
+                        scan_state <= SCAN_MARK;
+                    end else if (close_now) begin
+                        scan_state <= SCAN_CLOSE;
+                    end else begin
+                        scan_state <= SCAN_NEXT;
+                    end
+                end
+                SCAN_MARK: begin
+                    drain <= 3'd0;
+                    if (scan_step && scan_entry == 5'd31) begin
+                        scan_state <= SCAN_MARK_DRAIN;
+                    end
+                end
+                SCAN_MARK_DRAIN: begin
+                    if (drain == 3'd3) begin
+                        scan_state <= SCAN_CLOSE;
+                    end
+                end
+                SCAN_CLOSE: begin
+                    if (close_allowed) begin
+                        group_close <= 1'b1;
+                        scan_state  <= SCAN_NEXT;
+                    end
+                end
+                default: begin
+                    scan_state <= SCAN_SEEK;
+                    scan_group <= scan_group + 4'd1;
+                end
+            endcase
+        end
+    end
+
     reg         head_ready;
     reg [3:0]   head_copies_held;
     reg [11:0]  head_slots_held;
@@ -377,7 +734,6 @@
     reg [19:0]  head_timestamp_held;
     reg [31:0]  head_snr_held;
     reg [47:0]  head_length_held;
-    reg [3:0]   head_truncated_held;
     reg [3:0]   head_overflow_held;
 
     always @(posedge clk or negedge rst_n) begin
@@ -390,18 +746,16 @@
             head_timestamp_held <= 20'd0;
             head_snr_held       <= 32'd0;
             head_length_held    <= 48'd0;
-            head_truncated_held <= 4'd0;
             head_overflow_held  <= 4'd0;
         end else begin
-            head_ready          <= (head != close) & ~group_done;
-            head_copies_held    <= group_copies[4*head[3:0] +: 4];
+            head_ready          <= head_valid & ~group_done;
+            head_copies_held    <= group_copies[4*head +: 4];
             head_slots_held     <= next_slots;
-            head_aa_held        <= group_aa[2*head[3:0] +: 2];
-            head_channel_held   <= group_channel[3*head[3:0] +: 3];
-            head_timestamp_held <= group_timestamp[20*head[3:0] +: 20];
+            head_aa_held        <= group_aa[2*head +: 2];
+            head_channel_held   <= group_channel[3*head +: 3];
+            head_timestamp_held <= group_timestamp[20*head +: 20];
             head_snr_held       <= next_snr;
             head_length_held    <= next_length;
-            head_truncated_held <= next_truncated;
             head_overflow_held  <= next_overflow;
         end
     end
@@ -414,7 +768,6 @@
     assign head_timestamp = head_timestamp_held;
     assign head_snr       = head_snr_held;
     assign head_length    = head_length_held;
-    assign head_truncated = head_truncated_held;
     assign head_overflow  = head_overflow_held;
 
     // status, saturating at 15
--- a/rtl/drx_top.v
+++ b/rtl/drx_top.v
@@ -164,6 +164,7 @@
 
     // top registers
     wire        enable;
+    wire        no_wait;
     wire [11:0] hold_time;
     wire [95:0] crc_init_table;
     wire [47:0] chan_index_table;
@@ -173,6 +174,7 @@
     wire [3:0]  groups_open;
     wire [3:0]  groups_waiting;
     wire        buffer_full;
+    wire        late_release;
 
     drx_top_regs u_top_regs (
         .clk              (clk),
@@ -184,11 +186,13 @@
         .read_addr        (read_addr[7:0]),
         .read_data        (reg_read_data),
         .enable           (enable),
+        .no_wait          (no_wait),
         .hold_time        (hold_time),
         .crc_init_table   (crc_init_table),
         .chan_index_table (chan_index_table),
         .record_event     (record_done),
         .crc_fail_event   (crc_fail),
+        .late_copy_event  (late_release),
         .combine_cycles   (combine_cycles),
         .groups_open      (groups_open),
         .groups_waiting   (groups_waiting),
@@ -206,17 +210,19 @@
     wire [19:0]  head_timestamp;
     wire [31:0]  head_snr;
     wire [47:0]  head_length;
-    wire [3:0]   head_truncated;
     wire [3:0]   head_overflow;
     wire         group_done;
     wire         combiner_busy;
+    wire [1:0]   late_partition;
+    wire [2:0]   late_slot;
 
     drx_matcher u_matcher (
         .clk            (clk),
         .rst_n          (core_rst_n),
         .enable         (enable),
+        .no_wait        (no_wait),
         .hold_time      (hold_time),
-        .time_low       (time_count[15:0]),
+        .time_count     (time_count),
         .desc_valid     (desc_valid),
         .desc_data      (desc_data),
         .group_ready    (group_ready),
@@ -227,14 +233,36 @@
         .head_timestamp (head_timestamp),
         .head_snr       (head_snr),
         .head_length    (head_length),
-        .head_truncated (head_truncated),
         .head_overflow  (head_overflow),
         .group_done     (group_done),
         .combiner_busy  (combiner_busy),
+        .late_release   (late_release),
+        .late_partition (late_partition),
+        .late_slot      (late_slot),
         .groups_open    (groups_open),
         .groups_waiting (groups_waiting)
     );
 
+    // a late copy's slot release waits while the combiner releases a group
+    reg        late_waiting;
+    reg [1:0]  late_waiting_partition;
+    reg [2:0]  late_waiting_slot;
+    wire       late_taken;
+
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            late_waiting           <= 1'b0;
+            late_waiting_partition <= 2'd0;
+            late_waiting_slot      <= 3'd0;
+        end else begin
+            late_waiting <= late_release | (late_waiting & ~late_taken);
+            if (late_release) begin
+                late_waiting_partition <= late_partition;
+                late_waiting_slot      <= late_slot;
+            end
+        end
+    end
+
     // combiner
     wire [3:0]   rd_en;
     wire [43:0]  rd_addr;
@@ -257,7 +285,6 @@
         .head_timestamp   (head_timestamp),
         .head_snr         (head_snr),
         .head_length      (head_length),
-        .head_truncated   (head_truncated),
         .head_overflow    (head_overflow),
         .group_done       (group_done),
         .busy             (combiner_busy),
@@ -266,6 +293,10 @@
         .rd_en            (rd_en),
         .rd_addr          (rd_addr),
         .rd_data          (rd_data),
+        .late_valid       (late_waiting),
+        .late_partition   (late_waiting_partition),
+        .late_slot        (late_waiting_slot),
+        .late_taken       (late_taken),
         .release_valid    (release_valid),
         .release_slot     (release_slot),
         .space_ready      (space_ready),
--- a/rtl/drx_top_regs.v
+++ b/rtl/drx_top_regs.v
@@ -10,12 +10,14 @@
     output reg  [31:0] read_data,
 
     output reg         enable,
+    output reg         no_wait,
     output reg  [11:0] hold_time,
     output reg  [95:0] crc_init_table,
     output reg  [47:0] chan_index_table,
 
     input  wire        record_event,
     input  wire        crc_fail_event,
+    input  wire        late_copy_event,
     input  wire [8:0]  combine_cycles,
     input  wire [3:0]  groups_open,
     input  wire [3:0]  groups_waiting,
@@ -27,6 +29,7 @@
     reg [31:0] record_count;
     reg [31:0] crc_fail_count;
     reg [8:0]  combine_cycles_last;
+    reg [31:0] late_copy_count;
 
     // the write level lasts two core cycles; writing the same value twice is harmless
     wire [5:0] write_word = write_addr[7:2];
@@ -37,12 +40,14 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable           <= 1'b0;
+            no_wait          <= 1'b0;
             hold_time        <= 12'h0C0;
             crc_init_table   <= {4{24'h55_5555}};
             chan_index_table <= 48'd0;
         end else if (reg_write) begin
             if (write_word == 6'h01 && write_strb[0]) begin
-                enable <= write_data[0];
+                enable  <= write_data[0];
+                no_wait <= write_data[1];
             end
 
             if (write_word == 6'h02) begin
@@ -82,6 +87,7 @@
             record_count        <= 32'd0;
             crc_fail_count      <= 32'd0;
             combine_cycles_last <= 9'd0;
+            late_copy_count     <= 32'd0;
         end else begin
             if (record_event) begin
                 record_count        <= record_count + 32'd1;
@@ -90,6 +96,9 @@
             if (crc_fail_event) begin
                 crc_fail_count <= crc_fail_count + 32'd1;
             end
+            if (late_copy_event) begin
+                late_copy_count <= late_copy_count + 32'd1;
+            end
         end
     end
 
@@ -98,7 +107,7 @@
         read_data = 32'd0;
         case (read_word)
             6'h00: read_data = TOP_ID;
-            6'h01: read_data = {31'd0, enable};
+            6'h01: read_data = {30'd0, no_wait, enable};
             6'h02: read_data = {20'd0, hold_time};
             6'h04: read_data = {8'd0, crc_init_table[23:0]};
             6'h05: read_data = {8'd0, crc_init_table[47:24]};
@@ -116,6 +125,7 @@
             6'h11: read_data = crc_fail_count;
             6'h12: read_data = {23'd0, combine_cycles_last};
             6'h13: read_data = {23'd0, buffer_full, groups_waiting, groups_open};
+            6'h14: read_data = late_copy_count;
             default: read_data = 32'd0;
         endcase
     end
