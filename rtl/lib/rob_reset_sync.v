module rob_reset_sync (
    input  wire clock,
    input  wire reset_n_async,
    input  wire test_mode,
    output wire reset_n
);

    reg  stage1;
    reg  stage2;
    wire test_mode_n;

    // the input also clears the second stage, so assertion takes one edge and release two
    always @(posedge clock) begin
        stage1 <= reset_n_async;
        stage2 <= stage1 & reset_n_async;
    end

    // test bypass
    // Kept cells form it as a product of sums, so that test_mode held low cuts the raw reset
    // from the output. A synthesized mux carried a consensus term that let it through in function.
    (* keep *)
    INVx1_ASAP7_75t_R u_test_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    (* keep *)
    OA22x2_ASAP7_75t_R u_bypass (
        .A1 (stage2),
        .A2 (test_mode),
        .B1 (reset_n_async),
        .B2 (test_mode_n),
        .Y  (reset_n)
    );

endmodule
