module rob_bank_path_update (
    input  wire [127:0] paths,
    input  wire [1:0]   path,
    input  wire [31:0]  path_sequence,
    input  wire [31:0]  sequence_next,
    input  wire         check,
    input  wire         load,
    input  wire [31:0]  load_value,
    input  wire         clear,
    output reg  [127:0] new_paths,
    output wire         advanced,
    output wire         gap,
    output wire         duplicate
);

    wire [31:0] expected;
    wire        behind;
    wire        equal;
    wire [31:0] value;
    integer     slot;

    assign expected = paths[32 * path +: 32];
    assign equal = path_sequence == expected;

    // sign of the sequence distance
    assign behind = path_sequence[31] ^ expected[31] ^ (path_sequence[30:0] < expected[30:0]);

    assign advanced = check & equal;
    assign gap = check & ~equal & ~behind;
    assign duplicate = check & ~equal & behind;

    assign value = load ? load_value : sequence_next;

    // each path has its own select, so the write needs no shifter
    always @(*) begin
        new_paths = paths;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if ((advanced || load) && path == slot) begin
                new_paths[32 * slot +: 32] = value;
            end
        end
        if (clear) begin
            new_paths = 128'd0;
        end
    end

endmodule
