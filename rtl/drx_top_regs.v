module drx_top_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_write,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_strb,
    input  wire [7:0]  read_addr,
    output reg  [31:0] read_data,

    output reg         enable,
    output reg         no_wait,
    output reg  [11:0] hold_time,
    output reg  [95:0] crc_init_table,
    output reg  [47:0] chan_index_table,

    input  wire        record_event,
    input  wire        crc_fail_event,
    input  wire        late_copy_event,
    input  wire [8:0]  combine_cycles,
    input  wire [3:0]  groups_open,
    input  wire [3:0]  groups_waiting,
    input  wire        buffer_full
);

    localparam TOP_ID = 32'h4452_5854;

    reg [31:0] record_count;
    reg [31:0] crc_fail_count;
    reg [8:0]  combine_cycles_last;
    reg [31:0] late_copy_count;

    // the write level lasts two core cycles; writing the same value twice is harmless
    wire [5:0] write_word = write_addr[7:2];
    wire [5:0] read_word  = read_addr[7:2];

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable           <= 1'b0;
            no_wait          <= 1'b0;
            hold_time        <= 12'h0C0;
            crc_init_table   <= {4{24'h55_5555}};
            chan_index_table <= 48'd0;
        end else if (reg_write) begin
            if (write_word == 6'h01 && write_strb[0]) begin
                enable  <= write_data[0];
                no_wait <= write_data[1];
            end

            if (write_word == 6'h02) begin
                if (write_strb[0]) begin
                    hold_time[7:0] <= write_data[7:0];
                end
                if (write_strb[1]) begin
                    hold_time[11:8] <= write_data[11:8];
                end
            end

            for (k = 0; k < 4; k = k + 1) begin
                if (write_word == 6'h04 + k) begin
                    if (write_strb[0]) begin
                        crc_init_table[24*k +: 8] <= write_data[7:0];
                    end
                    if (write_strb[1]) begin
                        crc_init_table[24*k + 8 +: 8] <= write_data[15:8];
                    end
                    if (write_strb[2]) begin
                        crc_init_table[24*k + 16 +: 8] <= write_data[23:16];
                    end
                end
            end

            for (k = 0; k < 8; k = k + 1) begin
                if (write_word == 6'h08 + k && write_strb[0]) begin
                    chan_index_table[6*k +: 6] <= write_data[5:0];
                end
            end
        end
    end

    // counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_count        <= 32'd0;
            crc_fail_count      <= 32'd0;
            combine_cycles_last <= 9'd0;
            late_copy_count     <= 32'd0;
        end else begin
            if (record_event) begin
                record_count        <= record_count + 32'd1;
                combine_cycles_last <= combine_cycles;
            end
            if (crc_fail_event) begin
                crc_fail_count <= crc_fail_count + 32'd1;
            end
            if (late_copy_event) begin
                late_copy_count <= late_copy_count + 32'd1;
            end
        end
    end

    // read multiplexer
    always @(*) begin
        read_data = 32'd0;
        case (read_word)
            6'h00: read_data = TOP_ID;
            6'h01: read_data = {30'd0, no_wait, enable};
            6'h02: read_data = {20'd0, hold_time};
            6'h04: read_data = {8'd0, crc_init_table[23:0]};
            6'h05: read_data = {8'd0, crc_init_table[47:24]};
            6'h06: read_data = {8'd0, crc_init_table[71:48]};
            6'h07: read_data = {8'd0, crc_init_table[95:72]};
            6'h08: read_data = {26'd0, chan_index_table[5:0]};
            6'h09: read_data = {26'd0, chan_index_table[11:6]};
            6'h0A: read_data = {26'd0, chan_index_table[17:12]};
            6'h0B: read_data = {26'd0, chan_index_table[23:18]};
            6'h0C: read_data = {26'd0, chan_index_table[29:24]};
            6'h0D: read_data = {26'd0, chan_index_table[35:30]};
            6'h0E: read_data = {26'd0, chan_index_table[41:36]};
            6'h0F: read_data = {26'd0, chan_index_table[47:42]};
            6'h10: read_data = record_count;
            6'h11: read_data = crc_fail_count;
            6'h12: read_data = {23'd0, combine_cycles_last};
            6'h13: read_data = {23'd0, buffer_full, groups_waiting, groups_open};
            6'h14: read_data = late_copy_count;
            default: read_data = 32'd0;
        endcase
    end

endmodule
