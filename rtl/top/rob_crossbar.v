module rob_crossbar (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [3:0]   lane_valid,
    input  wire [299:0] lane_data,
    output wire [3:0]   lane_pop,
    input  wire [3:0]   command_valid,
    input  wire [75:0]  command_word,
    output wire         command_taken,
    output wire [3:0]   req_valid,
    input  wire [3:0]   req_ready,
    output wire [303:0] req_data
);

    wire [3:0]  lane_request [0:3];
    wire [3:0]  lane_taken [0:3];
    wire [3:0]  command_done;
    wire [72:0] lane_word [0:3];
    wire [1:0]  lane_bank [0:3];

    // lane request words
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [74:0] record = lane_data[75 * lane +: 75];
            assign lane_word[lane] = {record[72:66], record[74:73], record[63:0]};
            assign lane_bank[lane] = record[65:64];
        end
    endgenerate

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] NUMBER = bank;

            assign lane_request[bank][0] = lane_valid[0] & (lane_bank[0] == NUMBER);
            assign lane_request[bank][1] = lane_valid[1] & (lane_bank[1] == NUMBER);
            assign lane_request[bank][2] = lane_valid[2] & (lane_bank[2] == NUMBER);
            assign lane_request[bank][3] = lane_valid[3] & (lane_bank[3] == NUMBER);

            rob_crossbar_port u_port (
                .clock           (clock),
                .reset_n         (reset_n),
                .lane_request    (lane_request[bank]),
                .lane0_word      (lane_word[0]),
                .lane1_word      (lane_word[1]),
                .lane2_word      (lane_word[2]),
                .lane3_word      (lane_word[3]),
                .lane_taken      (lane_taken[bank]),
                .command_request (command_valid[bank]),
                .command_word    (command_word),
                .command_taken   (command_done[bank]),
                .req_valid       (req_valid[bank]),
                .req_ready       (req_ready[bank]),
                .req_data        (req_data[76 * bank +: 76])
            );
        end
    endgenerate

    assign lane_pop = lane_taken[0] | lane_taken[1] | lane_taken[2] | lane_taken[3];
    assign command_taken = |command_done;

endmodule
