module drx_snr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [13:0] magnitude_sum,
    input  wire [16:0] square_sum,
    input  wire [11:0] count,
    output wire        idle,
    output reg         done,
    output wire [7:0]  snr
);

    localparam IDLE     = 3'd0;
    localparam PRODUCT  = 3'd1;
    localparam SQUARE   = 3'd2;
    localparam VARIANCE = 3'd3;
    localparam LIMIT    = 3'd4;
    localparam DIVIDE   = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [13:0] magnitude;
    reg  [16:0] multiplicand;
    reg  [30:0] product;
    reg  [27:0] divisor;

    // shift-add multiplier, multiplier bits consumed from the low end of the product
    wire [17:0] partial;

    assign partial = {1'b0, product[30:14]} + (product[0] ? {1'b0, multiplicand} : 18'd0);

    // n B - A^2, at least 1
    wire [28:0] variance;
    wire        variance_zero;

    assign variance = {1'b0, divisor} - {1'b0, product[27:0]};
    assign variance_zero = (variance[27:0] == 28'd0);

    // long division of 4 A^2 by the variance; the first step only tests for a quotient of 256 or more
    wire [28:0] remainder;
    wire [29:0] difference;

    assign remainder = (state == LIMIT) ? {7'd0, product[27:6]} : {product[27:0], magnitude[7]};
    assign difference = {1'b0, remainder} - {2'b0, divisor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            step         <= 4'd0;
            magnitude    <= 14'd0;
            multiplicand <= 17'd0;
            product      <= 31'd0;
            divisor      <= 28'd0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state        <= PRODUCT;
                        step         <= 4'd0;
                        magnitude    <= magnitude_sum;
                        multiplicand <= square_sum;
                        product      <= {19'd0, count};
                    end
                end

                PRODUCT: begin
                    product <= {partial, product[13:1]};
                    step    <= step + 4'd1;
                    if (step == 4'd13) begin
                        state <= SQUARE;
                        step  <= 4'd0;
                    end
                end

                // keep n B in the divisor register while A^2 forms
                SQUARE: begin
                    if (step == 4'd0) begin
                        divisor      <= product[27:0];
                        multiplicand <= {3'd0, magnitude};
                        product      <= {17'd0, magnitude};
                        step         <= 4'd1;
                    end else begin
                        product <= {partial, product[13:1]};
                        step    <= step + 4'd1;
                        if (step == 4'd14)
                            state <= VARIANCE;
                    end
                end

                // 4 A^2 is product shifted left by 2; its low 8 bits feed the division from magnitude
                VARIANCE: begin
                    state     <= LIMIT;
                    magnitude <= {6'd0, product[5:0], 2'd0};
                    if (variance_zero)
                        divisor <= 28'd1;
                    else
                        divisor <= variance[27:0];
                end

                LIMIT: begin
                    step <= 4'd0;
                    if (!difference[29]) begin
                        state     <= IDLE;
                        done      <= 1'b1;
                        magnitude <= 14'h00FF;
                    end else begin
                        state   <= DIVIDE;
                        product <= {9'd0, product[27:6]};
                    end
                end

                DIVIDE: begin
                    step <= step + 4'd1;
                    if (!difference[29])
                        product[27:0] <= difference[27:0];
                    else
                        product[27:0] <= remainder[27:0];
                    magnitude <= {6'd0, magnitude[6:0], ~difference[29]};
                    if (step == 4'd7) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign idle = (state == IDLE);
    assign snr = magnitude[7:0];

endmodule
