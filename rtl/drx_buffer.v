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

    // read request register
    reg        read_enable;
    reg [10:0] read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            read_address <= 11'd0;
        end else begin
            read_enable  <= rd_en;
            read_address <= rd_addr;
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
            sram_select <= read_address[10:9];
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
                .wr_en   (wr_en & (wr_addr[10:9] == k)),
                .wr_addr (wr_addr[8:0]),
                .wr_data (wr_data),
                .rd_en   (read_enable & (read_address[10:9] == k)),
                .rd_addr (read_address[8:0]),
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
