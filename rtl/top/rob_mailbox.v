module rob_mailbox (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         request,
    input  wire [2:0]   request_op,
    input  wire [8:0]   request_connection,
    input  wire [1:0]   request_path,
    input  wire [31:0]  request_argument0,
    input  wire [31:0]  request_argument1,
    output wire         acknowledge,
    output wire         idle,
    output wire [63:0]  result,
    output wire [3:0]   command_valid,
    output wire [75:0]  command_word,
    input  wire         command_taken,
    input  wire [3:0]   rsp_valid,
    input  wire [255:0] rsp_data,
    input  wire [7:0]   cpl_first_count,
    input  wire         cpl_first_pop,
    input  wire [7:0]   cpl_second_count,
    input  wire         cpl_second_pop,
    input  wire         cpl_output_full,
    input  wire         cpl_spare_valid,
    input  wire         cpl_sent,
    input  wire [7:0]   ack_first_count,
    input  wire         ack_first_pop,
    input  wire [7:0]   ack_second_count,
    input  wire         ack_second_pop,
    input  wire         ack_output_full,
    input  wire         ack_spare_valid,
    input  wire         ack_sent
);

    localparam [2:0] OP_CLOSE = 3'd3;

    reg        armed;
    reg [3:0]  pending;
    reg        waiting;
    reg        closing;
    reg        drain_start;
    reg        done;
    reg        idle_flag;
    reg [2:0]  op;
    reg [8:0]  connection;
    reg [1:0]  path;
    reg [31:0] argument0;
    reg [31:0] argument1;
    reg [63:0] result_word;

    wire cpl_busy;
    wire ack_busy;

    // a request seen before a core reset is never taken again
    wire free = ~(|pending) & ~waiting & ~closing & ~done;
    wire take = request & armed & free;

    wire [1:0] bank = connection[1:0];
    wire response = waiting & rsp_valid[bank];
    wire [63:0] response_word = rsp_data[64 * bank +: 64];

    // a drain starts a cycle after the result, which can only add words made after the close
    wire start_drain = response & (op == OP_CLOSE);
    wire drained = closing & ~drain_start & ~cpl_busy & ~ack_busy;

    // command state
    wire [3:0] take_bank = {4{take}} & (4'b0001 << request_connection[1:0]);
    wire [3:0] pending_next = take_bank | (pending & {4{~command_taken}});
    wire waiting_next = (|pending & command_taken) | (waiting & ~response);
    wire closing_next = start_drain | (closing & ~drained);
    wire done_next = (response & ~start_drain) | drained | (done & request);

    always @(posedge clock) begin
        if (!reset_n) begin
            armed <= 1'b0;
            pending <= 4'b0000;
            waiting <= 1'b0;
            closing <= 1'b0;
            drain_start <= 1'b0;
            done <= 1'b0;
            idle_flag <= 1'b1;
        end else begin
            armed <= armed | ~request;
            pending <= pending_next;
            waiting <= waiting_next;
            closing <= closing_next;
            drain_start <= start_drain;
            done <= done_next;
            idle_flag <= ~(|pending_next | waiting_next | closing_next | done_next);
        end
    end

    // command copy and result
    always @(posedge clock) begin
        if (take) begin
            op <= request_op;
            connection <= request_connection;
            path <= request_path;
            argument0 <= request_argument0;
            argument1 <= request_argument1;
        end
        if (response) begin
            result_word <= response_word;
        end
    end

    rob_close_drain u_cpl_drain (
        .clock         (clock),
        .reset_n       (reset_n),
        .start         (drain_start),
        .select_second (connection[1]),
        .first_count   (cpl_first_count),
        .first_pop     (cpl_first_pop),
        .second_count  (cpl_second_count),
        .second_pop    (cpl_second_pop),
        .output_full   (cpl_output_full),
        .spare_valid   (cpl_spare_valid),
        .sent          (cpl_sent),
        .busy          (cpl_busy)
    );

    rob_close_drain u_ack_drain (
        .clock         (clock),
        .reset_n       (reset_n),
        .start         (drain_start),
        .select_second (connection[1]),
        .first_count   (ack_first_count),
        .first_pop     (ack_first_pop),
        .second_count  (ack_second_count),
        .second_pop    (ack_second_pop),
        .output_full   (ack_output_full),
        .spare_valid   (ack_spare_valid),
        .sent          (ack_sent),
        .busy          (ack_busy)
    );

    assign acknowledge = done;
    assign idle = idle_flag;
    assign result = result_word;
    assign command_valid = pending;
    assign command_word = {op, connection[8:2], path, argument1, argument0};

endmodule
