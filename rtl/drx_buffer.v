module drx_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_en,
    input  wire [10:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [10:0] rd_addr,
    output reg  [31:0] rd_data
);

    // request registers, one copy for each SRAM row
    // the upper row's pins face north and the lower row's face south, so each row gets its own copy placed
    // beside its pins, and each bus crosses the SRAM rows once, in the channel
    reg [1:0]  row_read_enable;
    reg [17:0] row_read_address;
    reg [1:0]  row_write_enable;
    reg [19:0] row_write_address;
    reg [63:0] row_write_data;
    reg        read_enable;
    reg [1:0]  read_bank;

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : row
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    row_read_enable[r]            <= 1'b0;
                    row_read_address[9*r +: 9]    <= 9'd0;
                    row_write_enable[r]           <= 1'b0;
                    row_write_address[10*r +: 10] <= 10'd0;
                    row_write_data[32*r +: 32]    <= 32'd0;
                end else begin
                    row_read_enable[r]            <= rd_en & (rd_addr[10] == r);
                    row_read_address[9*r +: 9]    <= rd_addr[8:0];
                    row_write_enable[r]           <= wr_en & (wr_addr[10] == r);
                    row_write_address[10*r +: 10] <= {wr_addr[9], wr_addr[8:0]};
                    row_write_data[32*r +: 32]    <= wr_data;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_bank   <= 2'd0;
        end else begin
            read_enable <= rd_en;
            read_bank   <= rd_addr[10:9];
        end
    end

    // select follows the data through the SRAM and its output register
    reg       sram_read;
    reg [1:0] sram_select;
    reg       held_read;
    reg [1:0] held_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_read   <= 1'b0;
            sram_select <= 2'd0;
            held_read   <= 1'b0;
            held_select <= 2'd0;
        end else begin
            sram_read   <= read_enable;
            sram_select <= read_bank;
            held_read   <= sram_read;
            held_select <= sram_select;
        end
    end

    // SRAM k holds slots 2k and 2k+1
    wire [127:0] held_data;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : bank
            wire [31:0] sram_data;
            reg  [31:0] sram_data_held;

            drx_sram_2p u_sram (
                .clk     (clk),
                .wr_en   (row_write_enable[k / 2] & (row_write_address[10*(k / 2) + 9] == k % 2)),
                .wr_addr (row_write_address[10*(k / 2) +: 9]),
                .wr_data (row_write_data[32*(k / 2) +: 32]),
                .rd_en   (row_read_enable[k / 2] & (read_bank[0] == k % 2)),
                .rd_addr (row_read_address[9*(k / 2) +: 9]),
                .rd_data (sram_data)
            );

            // placed beside the SRAM pins; B_DOUT arrives late, so this register loads every cycle without an enable
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    sram_data_held <= 32'd0;
                else
                    sram_data_held <= sram_data;
            end

            assign held_data[32*k +: 32] = sram_data_held;
        end
    endgenerate

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_data <= 32'd0;
        else if (held_read)
            rd_data <= held_data[32*held_select +: 32];
        else
            rd_data <= 32'd0;
    end

endmodule
