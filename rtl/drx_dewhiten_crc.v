module drx_dewhiten_crc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [5:0]  channel_index,
    input  wire [23:0] crc_init,
    input  wire        byte_valid,
    input  wire [7:0]  byte_in,
    output reg         byte_out_valid,
    output reg  [7:0]  byte_out,
    output wire        crc_zero
);

    // eight steps of the whitening register: position 0 is bit 6, the output is bit 0
    function [14:0] whiten_step8;
        input [6:0] state_in;
        reg   [6:0] state;
        reg   [7:0] pattern;
        integer j;
        begin
            state = state_in;
            for (j = 0; j < 8; j = j + 1) begin
                pattern[j] = state[0];
                state = {1'b0, state[6:1]} ^ (state[0] ? 7'h44 : 7'h00);
            end
            whiten_step8 = {state, pattern};
        end
    endfunction

    // eight steps of CRC-24, bit 0 of the byte first
    function [23:0] crc_step8;
        input [23:0] state_in;
        input [7:0]  data;
        reg   [23:0] state;
        reg          feedback;
        integer j;
        begin
            state = state_in;
            for (j = 0; j < 8; j = j + 1) begin
                feedback = state[23] ^ data[j];
                state = {state[22:0], 1'b0} ^ (feedback ? 24'h00065B : 24'h000000);
            end
            crc_step8 = state;
        end
    endfunction

    reg  [6:0]  whitening;
    reg  [23:0] crc;

    wire [14:0] whiten_next = whiten_step8(whitening);
    wire [23:0] crc_next    = crc_step8(crc, byte_out);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whitening      <= 7'd0;
            byte_out_valid <= 1'b0;
            byte_out       <= 8'd0;
        end else begin
            byte_out_valid <= byte_valid;
            if (start) begin
                whitening <= {1'b1, channel_index};
            end else if (byte_valid) begin
                whitening <= whiten_next[14:8];
                byte_out  <= byte_in ^ whiten_next[7:0];
            end
        end
    end

    // the CRC runs on over the received CRC bytes, so a match leaves zero
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= 24'd0;
        end else if (start) begin
            crc <= crc_init;
        end else if (byte_out_valid) begin
            crc <= crc_next;
        end
    end

    assign crc_zero = crc == 24'd0;

endmodule
