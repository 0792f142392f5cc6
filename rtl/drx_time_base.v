module drx_time_base (
    input  wire        clk,
    input  wire        rst_n,
    output reg  [19:0] count,
    output wire [79:0] partition_count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 20'd0;
        end else begin
            count <= count + 20'd1;
        end
    end

    // one register per partition, placed beside its pins; keep stops synthesis from merging them
    (* keep *) reg [19:0] count_0;
    (* keep *) reg [19:0] count_1;
    (* keep *) reg [19:0] count_2;
    (* keep *) reg [19:0] count_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_0 <= 20'd0;
            count_1 <= 20'd0;
            count_2 <= 20'd0;
            count_3 <= 20'd0;
        end else begin
            count_0 <= count;
            count_1 <= count;
            count_2 <= count;
            count_3 <= count;
        end
    end

    assign partition_count = {count_3, count_2, count_1, count_0};

endmodule
