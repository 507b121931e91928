module first_zero_reference (
    input  wire [511:0] window,
    input  wire [8:0]   head,
    output wire [511:0] cleared,
    output wire [511:0] new_head_bit,
    output reg  [8:0]   new_head,
    output wire         wrapped,
    output wire         advanced
);

    wire [1023:0] doubled;
    wire [1023:0] sum;
    wire [1023:0] run;
    wire [1023:0] stop;
    integer       position;

    // window twice over, so that a run past bit 511 goes on at bit 512
    assign doubled = {window, window};

    // the add turns the run of ones from the head into zeros and the first zero above it into a one
    assign sum = doubled + (1024'd1 << head);
    assign run = doubled & ~sum;
    assign stop = ~doubled & sum;

    // run cleared, head bit set, run through bit 511
    assign cleared = window & ~(run[511:0] | run[1023:512]);
    assign advanced = window[head];
    assign wrapped = run[511];

    // first zero going round
    // A full window has no zero, so it keeps its head.
    assign new_head_bit = (&window) ? 512'd1 << head : stop[511:0] | stop[1023:512];

    always @(*) begin
        new_head = 9'd0;
        for (position = 0; position < 512; position = position + 1)
            new_head = new_head | (new_head_bit[position] ? position : 9'd0);
    end

endmodule
