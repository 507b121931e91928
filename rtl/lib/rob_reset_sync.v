module rob_reset_sync (
    input  wire clock,
    input  wire reset_n_async,
    input  wire test_mode,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // the input also clears the second stage, so assertion takes one edge and release two
    always @(posedge clock) begin
        stage1 <= reset_n_async;
        stage2 <= stage1 & reset_n_async;
    end

    assign reset_n = test_mode ? reset_n_async : stage2;

endmodule
