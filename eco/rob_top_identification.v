module rob_top_identification (
    input  wire [11:0] address,
    input  wire        select,
    input  wire        write,
    input  wire [1:0]  word_low,
    output wire [1:0]  word
);

    wire read_id;

    // ID moves from 0x524F4201 to 0x524F4202
    assign read_id = select & ~write & (address == 12'h000);
    assign word[0] = word_low[0] & ~read_id;
    assign word[1] = word_low[1] | read_id;

endmodule
