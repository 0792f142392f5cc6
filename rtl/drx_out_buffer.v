module drx_out_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [6:0]  write_offset,
    input  wire [31:0] write_data,
    input  wire        record_done,
    output wire        space_ready,
    output wire        buffer_full,

    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast
);

    // record n is held in SRAM n mod 2, space (n / 2) mod 4
    reg  [2:0] write_record;
    reg  [2:0] read_record;
    reg  [3:0] stored;
    reg  [6:0] read_offset;
    reg  [6:0] read_last;
    reg  [1:0] occupancy;

    wire       read_last_word = read_offset == read_last;
    wire       issue = (stored != 4'd0) & ~occupancy[1];

    // the writer wins: a read of the SRAM being written waits a cycle
    wire [1:0] write_sram = write_valid ? (2'b01 << write_record[0]) : 2'b00;
    wire       read_go    = issue & ~write_sram[read_record[0]];
    wire [1:0] read_sram  = read_go ? (2'b01 << read_record[0]) : 2'b00;

    wire [8:0]  write_address = {write_record[2:1], write_offset};
    wire [8:0]  read_address  = {read_record[2:1], read_offset};
    wire [31:0] sram_data_0;
    wire [31:0] sram_data_1;

    // each SRAM's controls, address and data come from registers beside its pins, since the combiner's
    // write_valid reaches both SRAMs, a millimetre apart, and missed A_ADDR setup through the address mux
    reg  [1:0]  sram_write;
    reg  [1:0]  sram_read;
    reg  [8:0]  sram_addr_0;
    reg  [8:0]  sram_addr_1;
    reg  [31:0] sram_wdata_0;
    reg  [31:0] sram_wdata_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write   <= 2'b00;
            sram_read    <= 2'b00;
            sram_addr_0  <= 9'd0;
            sram_addr_1  <= 9'd0;
            sram_wdata_0 <= 32'd0;
            sram_wdata_1 <= 32'd0;
        end else begin
            sram_write  <= write_sram;
            sram_read   <= read_sram;
            sram_addr_0 <= write_sram[0] ? write_address : read_address;
            sram_addr_1 <= write_sram[1] ? write_address : read_address;
            if (write_sram[0]) begin
                sram_wdata_0 <= write_data;
            end
            if (write_sram[1]) begin
                sram_wdata_1 <= write_data;
            end
        end
    end

    drx_sram_1p u_sram_0 (
        .clk   (clk),
        .write (sram_write[0]),
        .read  (sram_read[0]),
        .addr  (sram_addr_0),
        .wdata (sram_wdata_0),
        .rdata (sram_data_0)
    );

    drx_sram_1p u_sram_1 (
        .clk   (clk),
        .write (sram_write[1]),
        .read  (sram_read[1]),
        .addr  (sram_addr_1),
        .wdata (sram_wdata_1),
        .rdata (sram_data_1)
    );

    wire take = m_axis_tvalid & m_axis_tready;

    // record spaces
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_record <= 3'd0;
            read_record  <= 3'd0;
            stored       <= 4'd0;
            read_offset  <= 7'd0;
            occupancy    <= 2'd0;
        end else begin
            if (record_done) begin
                write_record <= write_record + 3'd1;
            end

            // a space is free again once its last word has been read
            stored    <= stored + {3'd0, record_done} - {3'd0, read_go & read_last_word};
            occupancy <= occupancy + {1'b0, read_go} - {1'b0, take};

            if (read_go) begin
                if (read_last_word) begin
                    read_record <= read_record + 3'd1;
                    read_offset <= 7'd0;
                end else begin
                    read_offset <= read_offset + 7'd1;
                end
            end
        end
    end

    // SRAM output registers, one beside each macro
    reg [31:0] dout_0;
    reg [31:0] dout_1;
    reg        dout_valid;
    reg        dout_sram;
    reg        dout_first;
    reg        dout_last;
    reg        issue_valid;
    reg        issue_sram_1;
    reg        issue_first;
    reg        issue_final;
    reg        read_sram_1;
    reg        read_first;
    reg        read_final;
    reg        read_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_0      <= 32'd0;
            dout_1      <= 32'd0;
            issue_valid  <= 1'b0;
            issue_sram_1 <= 1'b0;
            issue_first  <= 1'b0;
            issue_final  <= 1'b0;
            read_valid  <= 1'b0;
            read_sram_1 <= 1'b0;
            read_first  <= 1'b0;
            read_final  <= 1'b0;
            dout_valid  <= 1'b0;
            dout_sram   <= 1'b0;
            dout_first  <= 1'b0;
            dout_last   <= 1'b0;
        end else begin
            dout_0      <= sram_data_0;
            dout_1      <= sram_data_1;
            issue_valid  <= read_go;
            issue_sram_1 <= read_record[0];
            issue_first  <= read_offset == 7'd0;
            issue_final  <= read_last_word;
            read_valid  <= issue_valid;
            read_sram_1 <= issue_sram_1;
            read_first  <= issue_first;
            read_final  <= issue_final;
            dout_valid  <= read_valid;
            dout_sram   <= read_sram_1;
            dout_first  <= read_first;
            dout_last   <= read_final;
        end
    end

    wire [31:0] dout = dout_sram ? dout_1 : dout_0;

    // P from header word 0 gives the last offset, 2 + P; it is known before offset 2 is read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 7'd127;
        end else if (dout_valid && dout_first) begin
            read_last <= dout[30:24] + 7'd2;
        end
    end

    // stream output register and one skid register
    reg [31:0] skid_data;
    reg        skid_last;
    reg        skid_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata  <= 32'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            skid_data     <= 32'd0;
            skid_last     <= 1'b0;
            skid_valid    <= 1'b0;
        end else if (take || !m_axis_tvalid) begin
            if (skid_valid) begin
                m_axis_tdata  <= skid_data;
                m_axis_tlast  <= skid_last;
                m_axis_tvalid <= 1'b1;
                skid_valid    <= dout_valid;
                if (dout_valid) begin
                    skid_data <= dout;
                    skid_last <= dout_last;
                end
            end else begin
                m_axis_tvalid <= dout_valid;
                if (dout_valid) begin
                    m_axis_tdata <= dout;
                    m_axis_tlast <= dout_last;
                end
            end
        end else if (dout_valid) begin
            skid_valid <= 1'b1;
            skid_data  <= dout;
            skid_last  <= dout_last;
        end
    end

    assign space_ready = ~stored[3];
    assign buffer_full = stored[3];

endmodule
