module drx_axil_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axil_up,
    input  wire        core_up,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg  [11:0] write_addr,
    output reg  [31:0] write_data,
    output reg  [3:0]  write_strb,
    output reg         reg_write,
    output reg  [11:0] read_addr,
    input  wire [31:0] reg_read_data,

    output reg         write_request,
    output wire [1:0]  write_partition,
    output reg         read_request,
    output wire [1:0]  read_partition,
    input  wire        write_done,
    input  wire        read_done,
    input  wire [31:0] read_done_data
);

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;
    localparam DECERR = 2'b11;

    reg aw_held;
    reg w_held;
    reg write_busy;
    reg write_wait;
    reg ar_held;
    reg read_busy;
    reg read_wait;

    // readies from registers of this clock, so that they change only at its edges
    wire accepting = axil_up & core_up;

    assign s_axil_awready = accepting & ~aw_held;
    assign s_axil_wready  = accepting & ~w_held;
    assign s_axil_arready = accepting & ~ar_held;

    wire aw_take = s_axil_awvalid & s_axil_awready;
    wire w_take  = s_axil_wvalid & s_axil_wready;
    wire ar_take = s_axil_arvalid & s_axil_arready;
    wire b_done  = s_axil_bvalid & s_axil_bready;
    wire r_done  = s_axil_rvalid & s_axil_rready;

    // address decode
    wire write_to_top       = write_addr[11:8] == 4'd0;
    wire write_to_partition = (write_addr[11:8] != 4'd0) & (write_addr[11:8] <= 4'd4);
    wire read_to_top        = read_addr[11:8] == 4'd0;
    wire read_to_partition  = (read_addr[11:8] != 4'd0) & (read_addr[11:8] <= 4'd4);

    wire [3:0] write_window = write_addr[11:8] - 4'd1;
    wire [3:0] read_window  = read_addr[11:8] - 4'd1;

    assign write_partition = write_window[1:0];
    assign read_partition  = read_window[1:0];

    wire write_ready = aw_held & w_held & ~write_busy;
    wire read_ready  = ar_held & ~read_busy;

    // forwarding order: one access per partition at a time, the write first on a tie
    wire same_partition  = write_partition == read_partition;
    wire write_forward   = write_ready & write_to_partition & (write_strb == 4'hF) & core_up;
    wire write_issue     = write_forward & ~(read_wait & same_partition);
    wire read_forward    = read_ready & read_to_partition & core_up;
    wire read_issue      = read_forward & ~((write_wait | write_issue) & same_partition);

    // address and data, read only behind the held flags, so they need no reset
    always @(posedge clk) begin
        if (aw_take)
            write_addr <= s_axil_awaddr;
        if (w_take) begin
            write_data <= s_axil_wdata;
            write_strb <= s_axil_wstrb;
        end
        if (ar_take)
            read_addr <= s_axil_araddr;
    end

    // write channel, reset synchronously so that the core_clk units see the reset only at axil_clk edges
    always @(posedge clk) begin
        if (!rst_n) begin
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            write_busy    <= 1'b0;
            write_wait    <= 1'b0;
            write_request <= 1'b0;
            reg_write     <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp  <= OKAY;
        end else begin
            write_request <= 1'b0;
            reg_write     <= 1'b0;

            if (aw_take)
                aw_held <= 1'b1;

            if (w_take)
                w_held <= 1'b1;

            if (write_ready) begin
                if (write_to_top) begin
                    reg_write     <= 1'b1;
                    write_busy    <= 1'b1;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= OKAY;
                end else if (!write_to_partition) begin
                    write_busy    <= 1'b1;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= DECERR;
                end else if (write_strb != 4'hF || !core_up) begin
                    write_busy    <= 1'b1;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= SLVERR;
                end else if (write_issue) begin
                    write_busy    <= 1'b1;
                    write_wait    <= 1'b1;
                    write_request <= 1'b1;
                end
            end

            if (write_wait) begin
                if (write_done) begin
                    write_wait    <= 1'b0;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= OKAY;
                end else if (!core_up) begin
                    write_wait    <= 1'b0;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= SLVERR;
                end
            end

            if (b_done) begin
                s_axil_bvalid <= 1'b0;
                aw_held       <= 1'b0;
                w_held        <= 1'b0;
                write_busy    <= 1'b0;
            end
        end
    end

    // read channel
    always @(posedge clk) begin
        if (!rst_n) begin
            ar_held       <= 1'b0;
            read_busy     <= 1'b0;
            read_wait     <= 1'b0;
            read_request  <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp  <= OKAY;
        end else begin
            read_request <= 1'b0;

            if (ar_take)
                ar_held <= 1'b1;

            if (read_ready) begin
                if (read_to_top) begin
                    read_busy     <= 1'b1;
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp  <= OKAY;
                    s_axil_rdata  <= reg_read_data;
                end else if (!read_to_partition) begin
                    read_busy     <= 1'b1;
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp  <= DECERR;
                    s_axil_rdata  <= 32'd0;
                end else if (!core_up) begin
                    read_busy     <= 1'b1;
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp  <= SLVERR;
                    s_axil_rdata  <= 32'd0;
                end else if (read_issue) begin
                    read_busy    <= 1'b1;
                    read_wait    <= 1'b1;
                    read_request <= 1'b1;
                end
            end

            if (read_wait) begin
                if (read_done) begin
                    read_wait     <= 1'b0;
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp  <= OKAY;
                    s_axil_rdata  <= read_done_data;
                end else if (!core_up) begin
                    read_wait     <= 1'b0;
                    s_axil_rvalid <= 1'b1;
                    s_axil_rresp  <= SLVERR;
                    s_axil_rdata  <= 32'd0;
                end
            end

            if (r_done) begin
                s_axil_rvalid <= 1'b0;
                ar_held       <= 1'b0;
                read_busy     <= 1'b0;
            end
        end
    end

endmodule
