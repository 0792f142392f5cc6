// the kit clock gate as a black box, so that the flops behind it can be given enables
(* blackbox *)
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;
endmodule
