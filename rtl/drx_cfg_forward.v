module drx_cfg_forward (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axil_up,

    input  wire         write_request,
    input  wire [1:0]   write_partition,
    input  wire [7:0]   write_addr,
    input  wire [31:0]  write_data,
    input  wire         read_request,
    input  wire [1:0]   read_partition,
    input  wire [7:0]   read_addr,
    output wire         write_done,
    output wire         read_done,
    output wire [31:0]  read_done_data,

    output reg  [3:0]   cfg_valid,
    output reg  [3:0]   cfg_write,
    output reg  [31:0]  cfg_addr,
    output reg  [127:0] cfg_wdata,
    input  wire [3:0]   cfg_ready,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata
);

    // a request is a level of one axil_clk cycle, two core cycles, so only its first core cycle starts a request
    reg write_seen;
    reg read_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            read_seen  <= 1'b0;
        end else begin
            write_seen <= write_request;
            read_seen  <= read_request;
        end
    end

    wire write_new = write_request & ~write_seen;
    wire read_new  = read_request & ~read_seen;

    // partition port registers
    reg [3:0]   ready_in;
    reg [3:0]   rvalid_in;
    reg [127:0] rdata_in;

    integer m;
    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_in  <= 4'd0;
            rvalid_in <= 4'd0;
        end else begin
            ready_in  <= cfg_ready;
            rvalid_in <= cfg_rvalid;
        end
    end

    // read data has no reset, so that a core reset cannot change it while the slave takes it
    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (cfg_rvalid[m]) begin
                rdata_in[32*m +: 32] <= cfg_rdata[32*m +: 32];
            end
        end
    end

    // requests per partition
    reg [3:0] pending;
    reg [3:0] outstanding;

    wire [3:0] write_here = {4{write_new}} & (4'd1 << write_partition);
    wire [3:0] read_here  = {4{read_new}} & (4'd1 << read_partition);
    wire [3:0] waiting    = pending | write_here | read_here;
    wire [3:0] send       = waiting & ready_in & {4{axil_up}};
    wire [3:0] response   = rvalid_in & outstanding & {4{axil_up}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 4'd0;
            outstanding <= 4'd0;
            cfg_valid   <= 4'd0;
            cfg_write   <= 4'd0;
            cfg_addr    <= 32'd0;
            cfg_wdata   <= 128'd0;
        end else begin
            pending     <= waiting & ~ready_in & {4{axil_up}};
            outstanding <= (outstanding & ~rvalid_in | send) & {4{axil_up}};
            cfg_valid   <= send;
            for (n = 0; n < 4; n = n + 1) begin
                if (write_here[n]) begin
                    cfg_write[n]         <= 1'b1;
                    cfg_addr[8*n +: 8]   <= write_addr;
                    cfg_wdata[32*n +: 32] <= write_data;
                end else if (read_here[n]) begin
                    cfg_write[n]       <= 1'b0;
                    cfg_addr[8*n +: 8] <= read_addr;
                end
            end
        end
    end

    // responses are held for two core cycles, so the slave sees each at exactly one axil_clk edge. They have no
    // reset, so a core reset changes them only at clock edges, and they are 0 from the second edge after it.
    reg       write_done_0;
    reg       write_done_1;
    reg       read_done_0;
    reg       read_done_1;

    always @(posedge clk) begin
        write_done_0 <= |(response & cfg_write);
        write_done_1 <= write_done_0;
        read_done_0  <= |(response & ~cfg_write);
        read_done_1  <= read_done_0;
    end

    assign write_done     = write_done_0 | write_done_1;
    assign read_done      = read_done_0 | read_done_1;
    assign read_done_data = rdata_in[32*read_partition +: 32];

endmodule
