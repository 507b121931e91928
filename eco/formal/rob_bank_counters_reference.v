module rob_bank_counters_reference (
    input  wire        clock,
    input  wire        reset,

    input  wire        record,
    input  wire        duplicate,
    input  wire        out_of_window,
    input  wire        dropped,
    input  wire        gap,
    input  wire        path_duplicate,
    input  wire [1:0]  deferred,
    input  wire        command,

    input  wire [2:0]  select,
    output wire [47:0] value
);

    reg  [383:0] counts;
    reg  [1:0]   late;
    wire [383:0] steps;
    integer      index;

    // one 48-bit field per counter index
    assign steps = {
        {47'd0, command},
        {46'd0, late},
        {47'd0, path_duplicate},
        {47'd0, gap},
        {47'd0, dropped},
        {47'd0, out_of_window},
        {47'd0, duplicate},
        {47'd0, record}
    };

    always @(posedge clock) begin
        if (reset) begin
            counts <= 384'd0;
            late <= 2'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1)
                counts[48 * index +: 48] <= counts[48 * index +: 48] + steps[48 * index +: 48];
            late <= deferred;
        end
    end

    // deferred reads its register plus the late term
    wire [383:0] selected = counts >> (48 * select);

    assign value = (select == 3'd6) ? selected[47:0] + {46'd0, late} : selected[47:0];

endmodule
