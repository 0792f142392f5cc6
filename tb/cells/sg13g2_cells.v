// behavioural models of the kit cells that the RTL instantiates, for the project's own simulations
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_1 (X, A0, A1, S);
    output X;
    input  A0;
    input  A1;
    input  S;

    assign X = S ? A1 : A0;

endmodule
