module drx_matcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         no_wait,
    input  wire [11:0]  hold_time,
    input  wire [19:0]  time_count,

    input  wire [3:0]   desc_valid,
    input  wire [199:0] desc_data,

    output wire         group_ready,
    output wire [3:0]   head_copies,
    output wire [11:0]  head_slots,
    output wire [1:0]   head_aa_index,
    output wire [2:0]   head_channel,
    output wire [19:0]  head_timestamp,
    output wire [31:0]  head_snr,
    output wire [47:0]  head_length,
    output wire [3:0]   head_overflow,
    input  wire         group_done,
    input  wire         combiner_busy,

    output wire         late_release,
    output wire [1:0]   late_partition,
    output wire [2:0]   late_slot,

    output wire [3:0]   groups_open,
    output wire [3:0]   groups_waiting
);

    localparam IDLE    = 3'd0;
    localparam LOAD    = 3'd1;
    localparam WINDOW_STEP = 3'd2;
    localparam COMPARE = 3'd3;
    localparam UPDATE  = 3'd4;

    localparam SCAN_SEEK       = 3'd0;
    localparam SCAN_PASS       = 3'd1;
    localparam SCAN_DRAIN      = 3'd2;
    localparam SCAN_DECIDE     = 3'd3;
    localparam SCAN_MARK       = 3'd4;
    localparam SCAN_MARK_DRAIN = 3'd5;
    localparam SCAN_CLOSE      = 3'd6;
    localparam SCAN_NEXT       = 3'd7;

    // window of 470 cycles either side, tested as (a - b + 470) mod 2^20 <= 940
    localparam [19:0] WINDOW = 20'd470;

    // 118 x (32 + B) + 1,536 is 118 x B + 5,312
    localparam [18:0] CAPTURE_MARGIN = 19'd5312;

    integer n;
    integer i;
    integer x;
    integer part;

    // descriptor port registers
    reg [3:0]   desc_valid_in;
    reg [199:0] desc_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid_in <= 4'd0;
            desc_in       <= 200'd0;
        end else begin
            desc_valid_in <= desc_valid;
            desc_in       <= desc_data;
        end
    end

    // descriptor kinds
    wire [3:0] desc_finished;
    wire [3:0] desc_notice;
    wire [3:0] desc_cancel;

    genvar kind;
    generate
        for (kind = 0; kind < 4; kind = kind + 1) begin : desc_kind
            wire empty = ~(|desc_in[50*kind + 36 +: 12]);

            assign desc_finished[kind] = desc_valid_in[kind] & ~empty;
            assign desc_notice[kind]   = desc_valid_in[kind] & empty & ~desc_in[50*kind + 48];
            assign desc_cancel[kind]   = desc_valid_in[kind] & empty & desc_in[50*kind + 48];
        end
    endgenerate

    reg [2:0]  state;
    reg [1:0]  current_partition;
    reg [2:0]  current_slot;
    wire       taken;

    wire       mark_valid;
    wire [4:0] mark_index;

    // copy store, one entry per partition and slot: descriptor bits 49:3
    // each entry is its own register with a single write, since a memory with four write ports in one block is read differently by the simulators and synthesis
    // every descriptor writes the entry of its slot; a cancel names an aborted slot, whose entry holds nothing
    wire [1503:0] store;
    wire [31:0]   entry_pending;
    wire [31:0]   entry_late;

    genvar store_partition;
    genvar store_slot;
    generate
        for (store_partition = 0; store_partition < 4; store_partition = store_partition + 1) begin : store_bank
            for (store_slot = 0; store_slot < 8; store_slot = store_slot + 1) begin : store_entry
                reg [46:0] value;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 47'd0;
                    end else if (desc_valid_in[store_partition] && desc_in[50*store_partition +: 3] == store_slot) begin
                        value <= desc_in[50*store_partition + 3 +: 47];
                    end
                end

                assign store[47*(8*store_partition + store_slot) +: 47] = value;
            end
        end
    endgenerate

    // pending and late flags beside the store
    genvar flag_partition;
    genvar flag_slot;
    generate
        for (flag_partition = 0; flag_partition < 4; flag_partition = flag_partition + 1) begin : flag_bank
            for (flag_slot = 0; flag_slot < 8; flag_slot = flag_slot + 1) begin : flag_entry
                localparam [4:0] INDEX = 8*flag_partition + flag_slot;

                wire slot_hit = desc_in[50*flag_partition +: 3] == flag_slot;
                wire noticed  = desc_notice[flag_partition] & slot_hit & ~no_wait;
                wire canceled = desc_cancel[flag_partition] & desc_in[50*flag_partition + 28 + flag_slot];
                wire cleared  = canceled | (taken & ({current_partition, current_slot} == INDEX));
                wire marked   = mark_valid & (mark_index == INDEX);

                reg pending;
                reg late;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pending <= 1'b0;
                        late    <= 1'b0;
                    end else begin
                        pending <= noticed | (pending & ~cleared);
                        late    <= (late | (marked & pending)) & ~cleared;
                    end
                end

                assign entry_pending[INDEX] = pending;
                assign entry_late[INDEX]    = late;
            end
        end
    endgenerate

    // queues of slot numbers, eight per partition. Every descriptor writes the entry at the write pointer, but
    // only a finished one moves the pointer, so notices and cancels are overwritten. A queue is never full
    // while its partition has a slot open, so they never land on a waiting entry.
    wire [95:0] queue;
    reg [15:0] queue_write;
    reg [15:0] queue_read;
    wire [3:0] queue_busy;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : queue_state
            assign queue_busy[q] = queue_write[4*q +: 4] != queue_read[4*q +: 4];
        end
    endgenerate

    // group table, a ring in opening order. Groups close in any order into the order queue, and an entry is
    // free again once the combiner is done with its group. close and tail keep their ring roles for the hold
    // time: close to tail are the groups whose hold has not passed.
    // entries are flat registers, one set per entry, for the same reason as the copy store
    wire [31:0]  group_aa;
    wire [47:0]  group_channel;
    wire [319:0] group_timestamp;
    wire [255:0] group_stamp;
    wire [63:0]  group_copies;
    wire [191:0] group_slots;
    wire [63:0]  order;
    wire [15:0]  hold_passed;
    reg  [15:0]  group_open;
    reg  [15:0]  group_used;
    reg [3:0]  head;
    reg [4:0]  close;
    reg [4:0]  tail;
    reg [4:0]  order_write;
    reg [4:0]  order_read;
    reg        group_close;

    wire [4:0] open_count   = tail - order_write;
    wire [4:0] closed_count = order_write - order_read;

    // fetch, from the queues in turn; the close scan borrows the store read while it owns the port
    reg [1:0]  turn;
    reg [1:0]  current_aa;
    reg [2:0]  current_channel;
    reg [19:0] current_timestamp;
    reg [19:0] current_window;
    reg [15:0] match;

    reg [1:0]  fetch_partition;
    reg [1:0]  candidate;
    reg [2:0]  fetch_slot;
    reg [46:0] fetch_entry;

    reg  [2:0] scan_state;
    reg  [3:0] scan_group;
    reg  [4:0] scan_entry;
    wire       scan_owns = (scan_state == SCAN_PASS) | (scan_state == SCAN_MARK);
    wire       scan_step;

    always @(*) begin
        fetch_partition = turn;
        for (n = 3; n >= 0; n = n - 1) begin
            candidate = turn + n[1:0];
            if (queue_busy[candidate]) begin
                fetch_partition = candidate;
            end
        end
        fetch_slot  = queue[3*{fetch_partition, queue_read[4*fetch_partition +: 3]} +: 3];
    end

    // the store is read a cycle after the queue, which keeps the two 32-way selections apart
    always @(*) begin
        fetch_entry = store[47*{current_partition, current_slot} +: 47];
    end

    reg  late_step;
    reg  retry;
    wire fetch = (state == IDLE) & enable & (|queue_busy) & ~scan_owns & ~late_step & ~retry;

    // compare against every open group
    reg [15:0] match_next;
    reg [19:0] distance;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            distance      = current_window - group_timestamp[20*i +: 20];
            match_next[i] = group_open[i]
                          & (group_aa[2*i +: 2] == current_aa)
                          & (group_channel[3*i +: 3] == current_channel)
                          & ~group_copies[4*i + current_partition]
                          & (distance <= 20'd940);
        end
    end

    // hold time of the oldest group still in its hold, decided a cycle ahead and never in two cycles running,
    // so that the decision always refers to the group that close still points at. The stamp of that group is
    // held in a register, loaded with a new group's own stamp when the group opens there. It is never decided
    // in the cycle before an update, so that an update sees no group leave its hold.
    reg         closing;
    reg  [15:0] close_stamp;
    wire [4:0]  close_next = close + {4'd0, closing};
    wire [15:0] elapsed = time_count[15:0] - close_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            closing <= 1'b0;
        else
            closing <= ~closing & (close != tail) & (elapsed >= {hold_time, 4'd0}) & (state != COMPARE) & ~retry;
    end

    wire [15:0] closing_mask = closing ? (16'd1 << close[3:0]) : 16'd0;

    // update: join the oldest live match, else open a group
    wire [15:0] live  = match & group_open & ~closing_mask;
    reg  [15:0] older;
    reg  [3:0]  pick;
    reg  [3:0]  pick_any;
    reg  [3:0]  pick_older;

    always @(*) begin
        for (x = 0; x < 16; x = x + 1) begin
            older[x] = live[x] & (x >= close[3:0]);
        end
        pick_any   = 4'd0;
        pick_older = 4'd0;
        for (x = 15; x >= 0; x = x - 1) begin
            if (live[x]) begin
                pick_any = x;
            end
            if (older[x]) begin
                pick_older = x;
            end
        end
        pick = (|older) ? pick_older : pick_any;
    end

    wire join_group = (state == UPDATE) & (|live);
    wire open_group = (state == UPDATE) & ~(|live);

    assign taken     = (state == UPDATE) | late_step;
    assign scan_step = scan_owns & (state == IDLE) & ~late_step & ~retry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            close_stamp <= 16'd0;
        else if (open_group && tail[3:0] == close_next[3:0])
            close_stamp <= time_count[15:0];
        else
            close_stamp <= group_stamp[16*close_next[3:0] +: 16];
    end

    genvar queue_partition;
    genvar queue_index;
    generate
        for (queue_partition = 0; queue_partition < 4; queue_partition = queue_partition + 1) begin : queue_bank
            for (queue_index = 0; queue_index < 8; queue_index = queue_index + 1) begin : queue_entry
                reg [2:0] slot;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        slot <= 3'd0;
                    end else if (desc_valid_in[queue_partition] && queue_write[4*queue_partition +: 3] == queue_index) begin
                        slot <= desc_in[50*queue_partition +: 3];
                    end
                end

                assign queue[3*(8*queue_partition + queue_index) +: 3] = slot;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_write[4*queue_partition +: 4] <= 4'd0;
                    queue_read[4*queue_partition +: 4]  <= 4'd0;
                end else begin
                    if (desc_finished[queue_partition]) begin
                        queue_write[4*queue_partition +: 4] <= queue_write[4*queue_partition +: 4] + 4'd1;
                    end
                    if (taken && current_partition == queue_partition) begin
                        queue_read[4*queue_partition +: 4] <= queue_read[4*queue_partition +: 4] + 4'd1;
                    end
                end
            end
        end
    endgenerate

    // a late copy goes back to idle and is released in the cycle after the compare. A descriptor that may not
    // open a group also goes back to idle, and the registered match decides in the next cycle whether it joins
    // one. Otherwise it stays in its queue and the next queue is served.
    // the first partition that waits for an entry is owed the next one, so freed entries go to the waiting
    // partitions in turn. Without the debt the fetch rotation can fall into step with the combiner's period and
    // hand every freed entry to one queue.
    wire       late_entry = entry_late[{current_partition, current_slot}];
    reg        owed_valid;
    reg  [1:0] owed_partition;
    wire       may_open = ~group_used[tail[3:0]] & (~owed_valid | (owed_partition == current_partition));
    wire       waits    = retry & ~(|(match & group_open));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_step      <= 1'b0;
            retry          <= 1'b0;
            owed_valid     <= 1'b0;
            owed_partition <= 2'd0;
        end else begin
            late_step <= (state == COMPARE) & late_entry;
            retry     <= (state == COMPARE) & ~late_entry & ~may_open;
            if (taken && current_partition == owed_partition) begin
                owed_valid <= 1'b0;
            end else if (waits && !owed_valid) begin
                owed_valid     <= 1'b1;
                owed_partition <= current_partition;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            turn              <= 2'd0;
            current_partition <= 2'd0;
            current_slot      <= 3'd0;
            current_aa        <= 2'd0;
            current_channel   <= 3'd0;
            current_timestamp <= 20'd0;
            current_window    <= 20'd0;
            match             <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (retry) begin
                        if (|(match & group_open))
                            state <= UPDATE;
                    end else if (fetch) begin
                        state             <= LOAD;
                        turn              <= fetch_partition + 2'd1;
                        current_partition <= fetch_partition;
                        current_slot      <= fetch_slot;
                    end else if (scan_step) begin
                        current_partition <= scan_entry[4:3];
                        current_slot      <= scan_entry[2:0];
                    end
                end
                LOAD: begin
                    state             <= WINDOW_STEP;
                    current_aa        <= fetch_entry[1:0];
                    current_channel   <= fetch_entry[4:2];
                    current_timestamp <= fetch_entry[24:5];
                end
                WINDOW_STEP: begin
                    state          <= COMPARE;
                    current_window <= current_timestamp + WINDOW;
                end
                COMPARE: begin
                    match <= match_next;
                    if (!late_entry && may_open)
                        state <= UPDATE;
                    else
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // the release fields are gated so that the top's nets do not give their names to the fetch registers
    assign late_release   = late_step;
    assign late_partition = current_partition & {2{late_release}};
    assign late_slot      = current_slot & {3{late_release}};

    wire [3:0]  partition_bit = 4'd1 << current_partition;
    wire [11:0] slot_mask     = 12'd7 << (3 * current_partition);
    wire [11:0] slot_value    = {9'd0, current_slot} << (3 * current_partition);

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : group_entry
            wire opening = open_group & (tail[3:0] == entry);
            wire joining = join_group & (pick == entry);

            reg [1:0]  aa;
            reg [2:0]  channel;
            reg [19:0] timestamp;
            reg [15:0] stamp;
            reg [3:0]  copies;
            reg [11:0] slots;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    aa        <= 2'd0;
                    channel   <= 3'd0;
                    timestamp <= 20'd0;
                    stamp     <= 16'd0;
                    copies    <= 4'd0;
                    slots     <= 12'd0;
                end else if (opening) begin
                    aa        <= current_aa;
                    channel   <= current_channel;
                    timestamp <= current_timestamp;
                    stamp     <= time_count[15:0];
                    copies    <= partition_bit;
                    slots     <= slot_value;
                end else if (joining) begin
                    copies    <= copies | partition_bit;
                    slots     <= (slots & ~slot_mask) | slot_value;
                end
            end

            // order queue position and sticky hold flag
            reg [3:0] order_entry;
            reg       hold;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    order_entry <= 4'd0;
                end else if (group_close && order_write[3:0] == entry) begin
                    order_entry <= scan_group;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hold <= 1'b0;
                end else begin
                    hold <= ~opening & (hold | (closing & close[3:0] == entry));
                end
            end

            assign group_aa[2*entry +: 2]          = aa;
            assign group_channel[3*entry +: 3]     = channel;
            assign group_timestamp[20*entry +: 20] = timestamp;
            assign group_stamp[16*entry +: 16]     = stamp;
            assign group_copies[4*entry +: 4]      = copies;
            assign group_slots[12*entry +: 12]     = slots;
            assign order[4*entry +: 4]             = order_entry;
            assign hold_passed[entry]              = hold;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open <= 16'd0;
            close      <= 5'd0;
            tail       <= 5'd0;
        end else begin
            if (open_group) begin
                group_open[tail[3:0]] <= 1'b1;
                tail                  <= tail + 5'd1;
            end

            if (closing) begin
                close <= close + 5'd1;
            end

            if (group_close) begin
                group_open[scan_group] <= 1'b0;
            end
        end
    end

    // head is the entry of the group at the front of the order queue
    wire [4:0] order_read_next = order_read + {4'd0, group_done};
    reg        head_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_used  <= 16'd0;
            order_write <= 5'd0;
            order_read  <= 5'd0;
            head        <= 4'd0;
            head_valid  <= 1'b0;
        end else begin
            if (open_group) begin
                group_used[tail[3:0]] <= 1'b1;
            end

            if (group_close) begin
                order_write <= order_write + 5'd1;
            end

            if (group_done) begin
                group_used[head] <= 1'b0;
                order_read       <= order_read + 5'd1;
            end

            head       <= order[4*order_read_next[3:0] +: 4];
            head_valid <= order_write != order_read_next;
        end
    end

    // head group for the combiner, registered because its fields come through the 16-way table selection and
    // the copy store; ready drops for a cycle after each group is done, while the next head's fields load
    wire [11:0]  next_slots = group_slots[12*head +: 12];
    wire [31:0]  next_snr;
    wire [47:0]  next_length;
    wire [3:0]   next_overflow;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : copy
            wire [46:0] entry = store[47*(8*p + next_slots[3*p +: 3]) +: 47];
            assign next_snr[8*p +: 8]      = entry[32:25];
            assign next_length[12*p +: 12] = entry[44:33];
            assign next_overflow[p]        = entry[46];
        end
    endgenerate

    // close scan: the group visited is compared with the 32 store entries, one a cycle through the fetch's
    // store read, and a second pass marks its late copies. The lengths of its copies are taken on the way.
    wire [1:0]  scan_aa        = group_aa[2*scan_group +: 2];
    wire [2:0]  scan_channel   = group_channel[3*scan_group +: 3];
    wire [19:0] scan_timestamp = group_timestamp[20*scan_group +: 20];
    wire [3:0]  scan_copies    = group_copies[4*scan_group +: 4];
    wire [11:0] scan_slots     = group_slots[12*scan_group +: 12];

    reg  [3:0]  awaited;
    reg  [2:0]  drain;
    reg         probe_valid;
    reg         probe_mark;
    reg         stage_valid;
    reg         stage_mark;
    reg         stage_key;
    reg         stage_free;
    reg  [4:0]  stage_index;
    reg  [19:0] stage_distance;
    reg  [47:0] copy_length;

    wire stage_hit = stage_valid
                   & stage_key
                   & (stage_distance <= 20'd940)
                   & stage_free
                   & entry_pending[stage_index];

    wire own_copy = scan_copies[current_partition] & (scan_slots[3*current_partition +: 3] == current_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_valid    <= 1'b0;
            probe_mark     <= 1'b0;
            stage_valid    <= 1'b0;
            stage_mark     <= 1'b0;
            stage_key      <= 1'b0;
            stage_free     <= 1'b0;
            stage_index    <= 5'd0;
            stage_distance <= 20'd0;
            copy_length    <= 48'd0;
        end else begin
            probe_valid    <= scan_step;
            probe_mark     <= scan_state == SCAN_MARK;
            stage_valid    <= probe_valid;
            stage_mark     <= probe_mark;
            stage_key      <= (fetch_entry[1:0] == scan_aa) & (fetch_entry[4:2] == scan_channel);
            stage_free     <= ~scan_copies[current_partition];
            stage_index    <= {current_partition, current_slot};
            stage_distance <= fetch_entry[24:5] - (scan_timestamp - WINDOW);
            // constant selects: Verilator reads Yosys' form of a write at a variable offset as zero beyond the
            // first field, so a variable select here would fail the sign-off's runs on the RTL as Yosys reads it
            for (part = 0; part < 4; part = part + 1) begin
                if (probe_valid && own_copy && current_partition == part) begin
                    copy_length[12*part +: 12] <= fetch_entry[44:33];
                end
            end
        end
    end

    assign mark_valid = stage_hit & stage_mark;
    assign mark_index = stage_index;

    // early close. Copies and awaited partitions are at most four together, so the agreeing copies outnumber
    // the awaited ones, where any are awaited, exactly when one partition is awaited and two copies agree.
    wire agree_01 = scan_copies[0] & scan_copies[1] & (copy_length[11:0] == copy_length[23:12]);
    wire agree_02 = scan_copies[0] & scan_copies[2] & (copy_length[11:0] == copy_length[35:24]);
    wire agree_03 = scan_copies[0] & scan_copies[3] & (copy_length[11:0] == copy_length[47:36]);
    wire agree_12 = scan_copies[1] & scan_copies[2] & (copy_length[23:12] == copy_length[35:24]);
    wire agree_13 = scan_copies[1] & scan_copies[3] & (copy_length[23:12] == copy_length[47:36]);
    wire agree_23 = scan_copies[2] & scan_copies[3] & (copy_length[35:24] == copy_length[47:36]);

    reg         agreed;
    reg  [11:0] agreed_length;
    reg  [18:0] agreed_end;
    reg         early_ready;
    reg         cap_reached;
    wire [19:0] age = time_count - scan_timestamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            agreed        <= 1'b0;
            agreed_length <= 12'd0;
            agreed_end    <= 19'd0;
            early_ready   <= 1'b0;
            cap_reached   <= 1'b0;
        end else begin
            agreed <= agree_01 | agree_02 | agree_03 | agree_12 | agree_13 | agree_23;
            if (agree_01 | agree_02 | agree_03)
                agreed_length <= copy_length[11:0];
            else if (agree_12 | agree_13)
                agreed_length <= copy_length[23:12];
            else
                agreed_length <= copy_length[35:24];
            agreed_end  <= {agreed_length, 7'd0} - {4'd0, agreed_length, 3'd0} - {6'd0, agreed_length, 1'd0} + CAPTURE_MARGIN;
            early_ready <= agreed & (age >= {1'b0, agreed_end});
            cap_reached <= |age[19:18];
        end
    end

    wire awaited_one = (awaited != 4'd0) & ((awaited & (awaited - 4'd1)) == 4'd0);
    wire close_now   = ~(|awaited) | cap_reached | (awaited_one & early_ready);

    // a group never closes in a compare or an update, so that the update joins the groups that the compare saw
    wire close_allowed = (state != WINDOW_STEP) & (state != COMPARE) & ~retry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state  <= SCAN_SEEK;
            scan_group  <= 4'd0;
            scan_entry  <= 5'd0;
            awaited     <= 4'd0;
            drain       <= 3'd0;
            group_close <= 1'b0;
        end else begin
            group_close <= 1'b0;
            drain       <= drain + 3'd1;
            if (stage_hit && !stage_mark) begin
                awaited[stage_index[4:3]] <= 1'b1;
            end
            if (scan_step) begin
                scan_entry <= scan_entry + 5'd1;
            end

            case (scan_state)
                SCAN_SEEK: begin
                    awaited    <= 4'd0;
                    scan_entry <= 5'd0;
                    if (group_open[scan_group] && hold_passed[scan_group]) begin
                        if (no_wait || !(|entry_pending)) begin
                            scan_state <= SCAN_CLOSE;
                        end else begin
                            scan_state <= SCAN_PASS;
                        end
                    end else begin
                        scan_group <= scan_group + 4'd1;
                    end
                end
                SCAN_PASS: begin
                    drain <= 3'd0;
                    if (scan_step && scan_entry == 5'd31) begin
                        scan_state <= SCAN_DRAIN;
                    end
                end
                SCAN_DRAIN: begin
                    if (drain == 3'd5) begin
                        scan_state <= SCAN_DECIDE;
                    end
                end
                SCAN_DECIDE: begin
                    if (close_now && (|awaited)) begin
                        scan_state <= SCAN_MARK;
                    end else if (close_now) begin
                        scan_state <= SCAN_CLOSE;
                    end else begin
                        scan_state <= SCAN_NEXT;
                    end
                end
                SCAN_MARK: begin
                    drain <= 3'd0;
                    if (scan_step && scan_entry == 5'd31) begin
                        scan_state <= SCAN_MARK_DRAIN;
                    end
                end
                SCAN_MARK_DRAIN: begin
                    if (drain == 3'd3) begin
                        scan_state <= SCAN_CLOSE;
                    end
                end
                SCAN_CLOSE: begin
                    if (close_allowed) begin
                        group_close <= 1'b1;
                        scan_state  <= SCAN_NEXT;
                    end
                end
                default: begin
                    scan_state <= SCAN_SEEK;
                    scan_group <= scan_group + 4'd1;
                end
            endcase
        end
    end

    reg         head_ready;
    reg [3:0]   head_copies_held;
    reg [11:0]  head_slots_held;
    reg [1:0]   head_aa_held;
    reg [2:0]   head_channel_held;
    reg [19:0]  head_timestamp_held;
    reg [31:0]  head_snr_held;
    reg [47:0]  head_length_held;
    reg [3:0]   head_overflow_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_ready          <= 1'b0;
            head_copies_held    <= 4'd0;
            head_slots_held     <= 12'd0;
            head_aa_held        <= 2'd0;
            head_channel_held   <= 3'd0;
            head_timestamp_held <= 20'd0;
            head_snr_held       <= 32'd0;
            head_length_held    <= 48'd0;
            head_overflow_held  <= 4'd0;
        end else begin
            head_ready          <= head_valid & ~group_done;
            head_copies_held    <= group_copies[4*head +: 4];
            head_slots_held     <= next_slots;
            head_aa_held        <= group_aa[2*head +: 2];
            head_channel_held   <= group_channel[3*head +: 3];
            head_timestamp_held <= group_timestamp[20*head +: 20];
            head_snr_held       <= next_snr;
            head_length_held    <= next_length;
            head_overflow_held  <= next_overflow;
        end
    end

    assign group_ready    = head_ready;
    assign head_copies    = head_copies_held;
    assign head_slots     = head_slots_held;
    assign head_aa_index  = head_aa_held;
    assign head_channel   = head_channel_held;
    assign head_timestamp = head_timestamp_held;
    assign head_snr       = head_snr_held;
    assign head_length    = head_length_held;
    assign head_overflow  = head_overflow_held;

    // status, saturating at 15
    wire [4:0] waiting_count = closed_count - {4'd0, combiner_busy};

    assign groups_open    = open_count[4] ? 4'd15 : open_count[3:0];
    assign groups_waiting = waiting_count[4] ? 4'd15 : waiting_count[3:0];

endmodule
