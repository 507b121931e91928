module rob_bank (a, y);
    input a;
    output y;
    wire b;

    INVx1_ASAP7_75t_R first (.A(a), .Y(b));
    INVx1_ASAP7_75t_R second (.A(b), .Y(y));
endmodule
