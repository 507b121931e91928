module rob_bank_first_zero (
    input  wire [255:0] window,
    input  wire [7:0]   head,
    output wire [255:0] cleared,
    output reg  [7:0]   new_head,
    output wire         wrapped,
    output wire         advanced
);

    wire [255:0] head_bit;
    wire [255:0] from_head;
    wire [255:0] from_zero;
    wire         full_circle;
    wire [255:0] zero_above;
    wire [255:0] zero_below;
    wire [255:0] place_mask [0:7];
    wire [7:0]   head_above;
    wire [7:0]   head_below;

    genvar place;
    genvar index;

    assign head_bit = {255'd0, 1'b1} << head;

    // the carry runs through the ones from the head and stops at the first zero
    assign {wrapped, from_head} = {1'b0, window} + {1'b0, head_bit};

    // past bit 255 the run continues from bit 0
    assign {full_circle, from_zero} = {1'b0, window} + 257'd1;

    assign cleared = window & from_head & (from_zero | {256{~wrapped}});

    assign advanced = |(window & head_bit);

    // both candidates are encoded before the late select
    assign zero_above = from_head & ~window;
    assign zero_below = from_zero & ~window;

    generate
        for (place = 0; place < 8; place = place + 1) begin : g_encode
            for (index = 0; index < 256; index = index + 1) begin : g_index
                assign place_mask[place][index] = ((index >> place) % 2) == 1;
            end
            assign head_above[place] = |(zero_above & place_mask[place]);
            assign head_below[place] = |(zero_below & place_mask[place]);
        end
    endgenerate

    always @(*) begin
        if (!wrapped) begin
            new_head = head_above;
        end else if (full_circle) begin
            new_head = head;
        end else begin
            new_head = head_below;
        end
    end

endmodule
