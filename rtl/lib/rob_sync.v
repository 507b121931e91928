module rob_sync (
    input  wire clock,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clock) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
