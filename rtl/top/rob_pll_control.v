module rob_pll_control (
    input  wire       test_mode,
    input  wire       pll_reset,
    input  wire [7:0] multiplier,
    output wire       bypass,
    output wire       reset,
    output wire [7:0] configuration
);

    // the control registers are on a scan chain, so test mode holds these pins
    assign bypass = test_mode;
    assign reset = pll_reset | test_mode;
    assign configuration = test_mode ? 8'd8 : multiplier;

endmodule
