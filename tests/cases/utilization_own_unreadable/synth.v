module rob_bank (a, y);
    input a;
    output y;

    inverter first (.in(a), .out(y));
endmodule
