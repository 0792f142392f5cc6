module drx_matcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire [11:0]  hold_time,
    input  wire [15:0]  time_low,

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
    output wire [3:0]   head_truncated,
    output wire [3:0]   head_overflow,
    input  wire         group_done,
    input  wire         combiner_busy,

    output wire [3:0]   groups_open,
    output wire [3:0]   groups_waiting
);

    localparam IDLE    = 3'd0;
    localparam LOAD    = 3'd1;
    localparam WINDOW_STEP = 3'd2;
    localparam COMPARE = 3'd3;
    localparam UPDATE  = 3'd4;

    // window of 470 cycles either side, tested as (a - b + 470) mod 2^20 <= 940
    localparam [19:0] WINDOW = 20'd470;

    integer n;
    integer i;
    integer x;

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

    // copy store, one entry per partition and slot: descriptor bits 49:3
    // each entry is its own register with a single write, since a memory with four write ports in one block is read differently by the simulators and synthesis
    wire [1503:0] store;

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

    // queues of slot numbers, eight per partition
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

    // group table, a ring in opening order: head to close are closed, close to tail are open
    // entries are flat registers, one set per entry, for the same reason as the copy store
    wire [31:0]  group_aa;
    wire [47:0]  group_channel;
    wire [319:0] group_timestamp;
    wire [255:0] group_stamp;
    wire [63:0]  group_copies;
    wire [191:0] group_slots;
    reg  [15:0]  group_open;
    reg [4:0]  head;
    reg [4:0]  close;
    reg [4:0]  tail;

    wire [4:0] open_count   = tail - close;
    wire [4:0] closed_count = close - head;
    wire [4:0] used_count   = tail - head;
    wire       table_full   = used_count[4];

    // fetch
    reg [2:0]  state;
    reg [1:0]  current_partition;
    reg [2:0]  current_slot;
    reg [1:0]  current_aa;
    reg [2:0]  current_channel;
    reg [19:0] current_timestamp;
    reg [19:0] current_window;
    reg [15:0] match;

    reg [1:0]  fetch_partition;
    reg [2:0]  fetch_slot;
    reg [46:0] fetch_entry;

    always @(*) begin
        fetch_partition = 2'd0;
        for (n = 3; n >= 0; n = n - 1) begin
            if (queue_busy[n]) begin
                fetch_partition = n;
            end
        end
        fetch_slot  = queue[3*{fetch_partition, queue_read[4*fetch_partition +: 3]} +: 3];
    end

    // the store is read a cycle after the queue, which keeps the two 32-way selections apart
    always @(*) begin
        fetch_entry = store[47*{current_partition, current_slot} +: 47];
    end

    wire fetch = (state == IDLE) & enable & ~table_full & (|queue_busy);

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

    // closing of the oldest open group, decided a cycle ahead and never in two cycles running, so that the
    // decision always refers to the group that close still points at. The stamp of that group is held in a
    // register, loaded with a new group's own stamp when the group opens there.
    reg         closing;
    reg  [15:0] close_stamp;
    wire [4:0]  close_next = close + {4'd0, closing};
    wire [15:0] elapsed = time_low - close_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            closing <= 1'b0;
        else
            closing <= ~closing & (close != tail) & (elapsed >= {hold_time, 4'd0});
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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            close_stamp <= 16'd0;
        else if (open_group && tail[3:0] == close_next[3:0])
            close_stamp <= time_low;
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
                    if (desc_valid_in[queue_partition]) begin
                        queue_write[4*queue_partition +: 4] <= queue_write[4*queue_partition +: 4] + 4'd1;
                    end
                    if (fetch && fetch_partition == queue_partition) begin
                        queue_read[4*queue_partition +: 4] <= queue_read[4*queue_partition +: 4] + 4'd1;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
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
                    if (fetch) begin
                        state             <= LOAD;
                        current_partition <= fetch_partition;
                        current_slot      <= fetch_slot;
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
                    state <= UPDATE;
                    match <= match_next;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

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
                    stamp     <= time_low;
                    copies    <= partition_bit;
                    slots     <= slot_value;
                end else if (joining) begin
                    copies    <= copies | partition_bit;
                    slots     <= (slots & ~slot_mask) | slot_value;
                end
            end

            assign group_aa[2*entry +: 2]          = aa;
            assign group_channel[3*entry +: 3]     = channel;
            assign group_timestamp[20*entry +: 20] = timestamp;
            assign group_stamp[16*entry +: 16]     = stamp;
            assign group_copies[4*entry +: 4]      = copies;
            assign group_slots[12*entry +: 12]     = slots;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open <= 16'd0;
            head       <= 5'd0;
            close      <= 5'd0;
            tail       <= 5'd0;
        end else begin
            if (open_group) begin
                group_open[tail[3:0]] <= 1'b1;
                tail                  <= tail + 5'd1;
            end

            if (closing) begin
                group_open[close[3:0]] <= 1'b0;
                close                  <= close + 5'd1;
            end

            if (group_done) begin
                head <= head + 5'd1;
            end
        end
    end

    // head group for the combiner, registered because its fields come through the 16-way table selection and
    // the copy store; ready drops for a cycle after each group is done, while the next head's fields load
    wire [11:0]  next_slots = group_slots[12*head[3:0] +: 12];
    wire [31:0]  next_snr;
    wire [47:0]  next_length;
    wire [3:0]   next_truncated;
    wire [3:0]   next_overflow;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : copy
            wire [46:0] entry = store[47*(8*p + next_slots[3*p +: 3]) +: 47];
            assign next_snr[8*p +: 8]      = entry[32:25];
            assign next_length[12*p +: 12] = entry[44:33];
            assign next_truncated[p]       = entry[45];
            assign next_overflow[p]        = entry[46];
        end
    endgenerate

    reg         head_ready;
    reg [3:0]   head_copies_held;
    reg [11:0]  head_slots_held;
    reg [1:0]   head_aa_held;
    reg [2:0]   head_channel_held;
    reg [19:0]  head_timestamp_held;
    reg [31:0]  head_snr_held;
    reg [47:0]  head_length_held;
    reg [3:0]   head_truncated_held;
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
            head_truncated_held <= 4'd0;
            head_overflow_held  <= 4'd0;
        end else begin
            head_ready          <= (head != close) & ~group_done;
            head_copies_held    <= group_copies[4*head[3:0] +: 4];
            head_slots_held     <= next_slots;
            head_aa_held        <= group_aa[2*head[3:0] +: 2];
            head_channel_held   <= group_channel[3*head[3:0] +: 3];
            head_timestamp_held <= group_timestamp[20*head[3:0] +: 20];
            head_snr_held       <= next_snr;
            head_length_held    <= next_length;
            head_truncated_held <= next_truncated;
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
    assign head_truncated = head_truncated_held;
    assign head_overflow  = head_overflow_held;

    // status, saturating at 15
    wire [4:0] waiting_count = closed_count - {4'd0, combiner_busy};

    assign groups_open    = open_count[4] ? 4'd15 : open_count[3:0];
    assign groups_waiting = waiting_count[4] ? 4'd15 : waiting_count[3:0];

endmodule
