module rob_crossbar_port (
    input  wire        clock,
    input  wire        reset_n,
    input  wire [3:0]  lane_request,
    input  wire [72:0] lane0_word,
    input  wire [72:0] lane1_word,
    input  wire [72:0] lane2_word,
    input  wire [72:0] lane3_word,
    output wire [3:0]  lane_taken,
    input  wire        command_request,
    input  wire [75:0] command_word,
    output wire        command_taken,
    output wire        req_valid,
    input  wire        req_ready,
    output wire [75:0] req_data
);

    reg        request_full;
    reg [75:0] request_word;
    reg [3:1]  after_last;

    // round-robin arbiter
    wire [3:0] masked = lane_request & {after_last, 1'b0};
    wire [3:0] candidates = (|masked) ? masked : lane_request;
    wire [3:0] lane_pick = candidates & (~candidates + 4'd1);

    // the command goes first
    wire [3:0] lane_grant = command_request ? 4'b0000 : lane_pick;
    wire load = ~request_full | req_ready;

    wire [72:0] record_word = ({73{lane_grant[0]}} & lane0_word)
                            | ({73{lane_grant[1]}} & lane1_word)
                            | ({73{lane_grant[2]}} & lane2_word)
                            | ({73{lane_grant[3]}} & lane3_word);
    wire [75:0] next_word = command_request ? command_word : {3'b000, record_word};

    always @(posedge clock) begin
        if (!reset_n) begin
            request_full <= 1'b0;
            after_last <= 3'b000;
        end else if (load) begin
            request_full <= command_request | (|lane_request);
            if (|lane_grant) begin
                after_last <= {lane_grant[2] | lane_grant[1] | lane_grant[0], lane_grant[1] | lane_grant[0], lane_grant[0]};
            end
        end
    end

    always @(posedge clock) begin
        if (load) begin
            request_word <= next_word;
        end
    end

    assign lane_taken = lane_grant & {4{load}};
    assign command_taken = command_request & load;
    assign req_valid = request_full;
    assign req_data = request_word;

endmodule
