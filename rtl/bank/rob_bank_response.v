module rob_bank_response (
    input  wire         clock,
    input  wire         reset,

    input  wire         w_command,
    input  wire [2:0]   w_op,
    input  wire [1:0]   w_path,
    input  wire [1:0]   w_word,
    input  wire         w_was_open,
    input  wire [255:0] copy_window,
    input  wire [38:0]  copy_context,
    input  wire [127:0] copy_paths,
    input  wire [31:0]  counter_value,

    input  wire         completion_old,
    input  wire         acknowledge_old,

    output reg          rsp_valid,
    output reg  [63:0]  rsp_data
);

    reg  [63:0] result;
    reg         close_wait;

    wire        close_command;
    wire        outputs_clear;

    always @(*) begin
        case (w_op)
            3'd1: result = {63'd0, w_was_open};
            3'd3: result = {63'd0, ~w_was_open};
            3'd4: result = {25'd0, copy_context};
            3'd5: result = {32'd0, copy_paths[32 * w_path +: 32]};
            3'd6: result = copy_window[64 * w_word +: 64];
            3'd7: result = {32'd0, counter_value};
            default: result = 64'd0;
        endcase
    end

    assign close_command = w_command & (w_op == 3'd3);
    assign outputs_clear = ~completion_old & ~acknowledge_old;

    // a close answers once the output registers hold no older word
    always @(posedge clock) begin
        if (reset) begin
            rsp_valid <= 1'b0;
            close_wait <= 1'b0;
        end else begin
            rsp_valid <= (w_command & ~close_command) | (close_wait & outputs_clear);
            close_wait <= close_command | (close_wait & ~outputs_clear);
        end
    end

    always @(posedge clock) begin
        if (w_command) begin
            rsp_data <= result;
        end
    end

endmodule
