module rob_async_reset_sync (
    input  wire clock,
    input  wire reset_n_async,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // asserted at once, released on the second edge
    always @(posedge clock or negedge reset_n_async) begin
        if (!reset_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign reset_n = stage2;

endmodule
