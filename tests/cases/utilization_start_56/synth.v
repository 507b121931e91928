module rob_bank (clk, d, q);
    input clk;
    input d;
    output q;
    wire [4:0] state;
    wire [3:0] inverted;

    DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d), .QN(state[0]));
    INVx1_ASAP7_75t_R inverter0 (.A(state[0]), .Y(inverted[0]));
    DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(inverted[0]), .QN(state[1]));
    INVx1_ASAP7_75t_R inverter1 (.A(state[1]), .Y(inverted[1]));
    DFFHQNx1_ASAP7_75t_R flop2 (.CLK(clk), .D(inverted[1]), .QN(state[2]));
    INVx1_ASAP7_75t_R inverter2 (.A(state[2]), .Y(inverted[2]));
    DFFHQNx1_ASAP7_75t_R flop3 (.CLK(clk), .D(inverted[2]), .QN(state[3]));
    INVx1_ASAP7_75t_R inverter3 (.A(state[3]), .Y(inverted[3]));
    DFFHQNx1_ASAP7_75t_R flop4 (.CLK(clk), .D(inverted[3]), .QN(q));
endmodule
