module first_zero_proof (
    input  wire [511:0] window,
    input  wire [8:0]   head
);

    wire [511:0] head_bit;
    wire [511:0] cleared;
    wire [511:0] new_head_bit;
    wire [8:0]   new_head;
    wire         wrapped;
    wire         advanced;
    wire [511:0] expected_cleared;
    wire [511:0] expected_new_head_bit;
    wire [8:0]   expected_new_head;
    wire         expected_wrapped;
    wire         expected_advanced;

    // the bank keeps the head in both forms, one-hot and binary
    assign head_bit = 512'd1 << head;

    rob_bank_first_zero unit (
        .window       (window),
        .head_bit     (head_bit),
        .head         (head),
        .cleared      (cleared),
        .new_head_bit (new_head_bit),
        .new_head     (new_head),
        .wrapped      (wrapped),
        .advanced     (advanced)
    );

    first_zero_reference reference (
        .window       (window),
        .head         (head),
        .cleared      (expected_cleared),
        .new_head_bit (expected_new_head_bit),
        .new_head     (expected_new_head),
        .wrapped      (expected_wrapped),
        .advanced     (expected_advanced)
    );

    always @(*) begin
        cleared_window: assert (cleared == expected_cleared);
        one_hot_head: assert (new_head_bit == expected_new_head_bit);
        binary_head: assert (new_head == expected_new_head);
        wrap: assert (wrapped == expected_wrapped);
        advance: assert (advanced == expected_advanced);
    end

endmodule
