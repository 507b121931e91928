module rob_bank_execute (
    input  wire         clock,
    input  wire         reset,

    input  wire         x_valid,
    input  wire         x_report,
    input  wire [2:0]   x_op,
    input  wire [6:0]   x_row,
    input  wire [1:0]   x_path,
    input  wire [31:0]  x_arg0,
    input  wire [255:0] x_segment_bit,
    input  wire [31:0]  x_arg1,
    input  wire [31:0]  x_arg1_next,
    input  wire [23:0]  x_arg0_high_less,
    input  wire [23:0]  x_base_high_next,
    input  wire         x_from_result,
    input  wire [255:0] x_window,
    input  wire [38:0]  x_context,
    input  wire [127:0] x_paths,
    input  wire         x_below,
    input  wire         x_in_window,
    input  wire         x_completion_pending,
    input  wire [3:0]   x_acknowledge_pending,

    input  wire         clear_active,
    input  wire [6:0]   clear_row,

    output reg          w_valid,
    output reg  [6:0]   w_row,

    output reg  [6:0]   copy_row,
    output reg          copy_window_write,
    output reg          copy_context_write,
    output reg          copy_path_write,
    output reg  [255:0] copy_window,
    output reg  [38:0]  copy_context,
    output reg  [127:0] copy_paths,

    output reg          event_completion,
    output reg          event_acknowledge,
    output reg          event_report,
    output reg          event_purge,
    output reg  [6:0]   event_row,
    output reg  [1:0]   event_path,
    output reg  [1:0]   event_generation,
    output reg  [31:0]  event_base,
    output reg  [31:0]  event_next_sequence,

    output reg          count_record,
    output reg          count_duplicate,
    output reg          count_out_of_window,
    output reg          count_dropped,
    output reg          count_gap,
    output reg          count_path_duplicate,

    output reg          w_command,
    output reg  [2:0]   w_op,
    output reg  [1:0]   w_path,
    output reg  [2:0]   w_select,
    output reg          w_was_open
);

    reg  [255:0] w_window;
    reg  [38:0]  w_context;
    reg  [127:0] w_paths;
    reg  [23:0]  w_base_high_next;

    wire [255:0] state_window;
    wire [38:0]  state_context;
    wire [127:0] state_paths;

    wire [31:0]  base;
    wire         open;
    wire [1:0]   generation;
    wire [3:0]   path_mask;

    wire         below_result;
    wire         below;
    wire         in_window;
    wire         in_window_result;
    wire         above;

    wire         record;
    wire         command;
    wire         report;
    wire         path_enabled;
    wire         accepted;
    wire         set_bit;
    wire [255:0] marked;
    wire         already_set;

    wire [255:0] searched_window;
    wire [7:0]   searched_head;
    wire         searched_wrap;
    wire         searched_advance;

    wire [255:0] cleared;
    wire [7:0]   new_head;
    wire         wrapped;
    wire         advanced;
    wire [31:0]  new_base;
    wire [23:0]  base_high_next;
    wire [23:0]  base_high_after;
    wire [23:0]  new_base_high_next;

    wire         open_command;
    wire         set_path_command;
    wire         close_command;
    wire         opening;

    wire [127:0] new_paths;
    wire         path_advanced;
    wire         path_gap;
    wire         path_duplicate;

    reg  [1:0]   report_path;

    wire [255:0] next_window;
    wire [38:0]  next_context;

    // previous result or merged read
    assign state_window = x_from_result ? w_window : x_window;
    assign state_context = x_from_result ? w_context : x_context;
    assign state_paths = x_from_result ? w_paths : x_paths;

    assign base = state_context[31:0];
    assign path_mask = state_context[35:32];
    assign generation = state_context[37:36];
    assign open = state_context[38];

    // window test, selected late
    // against the previous result it is two equality compares, with the high part less one from R1
    assign in_window_result = (x_arg0[7:0] < w_context[7:0]) ? (x_arg0_high_less == w_context[31:8]) : (x_arg0[31:8] == w_context[31:8]);
    assign below_result = x_arg0[31] ^ w_context[31] ^ (x_arg0[30:0] < w_context[30:0]);
    assign below = x_from_result ? below_result : x_below;
    assign in_window = x_from_result ? in_window_result : x_in_window;
    assign above = ~below & ~in_window;

    // operation decode
    assign report = x_valid & x_report;
    assign record = x_valid & ~x_report & (x_op == 3'd0);
    assign command = x_valid & ~x_report & (x_op != 3'd0);
    assign open_command = command & (x_op == 3'd1);
    assign set_path_command = command & (x_op == 3'd2);
    assign close_command = command & (x_op == 3'd3);
    assign opening = open_command & ~open;

    assign path_enabled = path_mask[x_path];
    assign accepted = record & open & path_enabled;
    assign set_bit = accepted & in_window;

    // delivered run, searched as if the bit were set
    assign marked = state_window | x_segment_bit;
    assign already_set = |(state_window & x_segment_bit);

    rob_bank_first_zero u_first_zero (
        .window   (marked),
        .head     (base[7:0]),
        .cleared  (searched_window),
        .new_head (searched_head),
        .wrapped  (searched_wrap),
        .advanced (searched_advance)
    );

    // the bit at the head is clear after every operation, so an operation that sets no bit
    // keeps its window and base and the late window test only picks the result
    assign cleared = set_bit ? searched_window : state_window;
    assign new_head = set_bit ? searched_head : base[7:0];
    assign wrapped = set_bit & searched_wrap;
    assign advanced = set_bit & searched_advance;

    // base increments are prepared off the loop
    assign base_high_next = x_from_result ? w_base_high_next : x_base_high_next;
    assign base_high_after = base[31:8] + 24'd2;
    assign new_base = {wrapped ? base_high_next : base[31:8], new_head};
    assign new_base_high_next = opening ? x_arg0[31:8] + 24'd1 : (wrapped ? base_high_after : base_high_next);

    // path state
    rob_bank_path_update u_path_update (
        .paths         (state_paths),
        .path          (x_path),
        .path_sequence (x_arg1),
        .sequence_next (x_arg1_next),
        .check         (accepted & ~above),
        .load          (set_path_command),
        .load_value    (x_arg0),
        .clear         (opening),
        .new_paths     (new_paths),
        .advanced      (path_advanced),
        .gap           (path_gap),
        .duplicate     (path_duplicate)
    );

    assign next_window = opening ? 256'd0 : cleared;
    assign next_context = opening ? {1'b1, generation + 2'd1, x_arg1[3:0], x_arg0} : {open & ~close_command, generation, path_mask, new_base};

    // W register
    always @(posedge clock) begin
        if (reset) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= x_valid;
        end
    end

    always @(posedge clock) begin
        w_row <= x_row;
        w_window <= next_window;
        w_context <= next_context;
        w_paths <= new_paths;
        w_base_high_next <= new_base_high_next;
    end

    // SRAM write copy, also used by the row clear
    always @(posedge clock) begin
        if (reset) begin
            copy_window_write <= 1'b0;
            copy_context_write <= 1'b0;
            copy_path_write <= 1'b0;
        end else if (clear_active) begin
            copy_window_write <= 1'b1;
            copy_context_write <= 1'b1;
            copy_path_write <= 1'b1;
        end else begin
            copy_window_write <= set_bit | opening;
            copy_context_write <= advanced | opening | (close_command & open);
            copy_path_write <= path_advanced | set_path_command | opening;
        end
    end

    always @(posedge clock) begin
        if (clear_active) begin
            copy_row <= clear_row;
            copy_window <= 256'd0;
            copy_context <= 39'd0;
            copy_paths <= 128'd0;
        end else begin
            copy_row <= x_row;
            copy_window <= next_window;
            copy_context <= next_context;
            copy_paths <= new_paths;
        end
    end

    // events
    always @(*) begin
        casez (x_acknowledge_pending)
            4'b???1: report_path = 2'd0;
            4'b??10: report_path = 2'd1;
            4'b?100: report_path = 2'd2;
            default: report_path = 2'd3;
        endcase
    end

    always @(posedge clock) begin
        if (reset) begin
            event_completion <= 1'b0;
            event_acknowledge <= 1'b0;
            event_report <= 1'b0;
            event_purge <= 1'b0;
        end else begin
            event_completion <= advanced | (report & open & x_completion_pending);
            event_acknowledge <= path_advanced | (report & open & (|x_acknowledge_pending));
            event_report <= report;
            event_purge <= close_command;
        end
    end

    always @(posedge clock) begin
        event_row <= x_row;
        event_path <= report ? report_path : x_path;
        event_generation <= generation;
        event_base <= new_base;
        event_next_sequence <= report ? state_paths[32 * report_path +: 32] : x_arg1_next;
    end

    // counter flags
    always @(posedge clock) begin
        if (reset) begin
            count_record <= 1'b0;
            count_duplicate <= 1'b0;
            count_out_of_window <= 1'b0;
            count_dropped <= 1'b0;
            count_gap <= 1'b0;
            count_path_duplicate <= 1'b0;
            w_command <= 1'b0;
        end else begin
            count_record <= record;
            count_duplicate <= accepted & (below | (in_window & already_set));
            count_out_of_window <= accepted & above;
            count_dropped <= record & ~(open & path_enabled);
            count_gap <= path_gap;
            count_path_duplicate <= path_duplicate;
            w_command <= command;
        end
    end

    // command result fields
    always @(posedge clock) begin
        w_op <= x_op;
        w_path <= x_path;
        w_select <= x_arg0[2:0];
        w_was_open <= open;
    end

endmodule
