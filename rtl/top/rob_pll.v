(* blackbox *)
module rob_pll (
    input  wire       REFCLK,
    output wire       CLKOUT,
    output wire       LOCK,
    input  wire       BYPASS,
    input  wire       RESET,
    input  wire [7:0] CFG
);

endmodule
