module rob_bank_read (
    input  wire         clock,
    input  wire         reset,

    input  wire         r0_valid,
    input  wire         r0_report,
    input  wire [2:0]   r0_op,
    input  wire [6:0]   r0_row,
    input  wire [1:0]   r0_path,
    input  wire [31:0]  r0_arg0,
    input  wire [31:0]  r0_arg1,

    input  wire [255:0] read_window,
    input  wire [38:0]  read_context,
    input  wire [127:0] read_paths,

    input  wire         w_valid,
    input  wire [6:0]   w_row,
    input  wire [255:0] copy_window,
    input  wire [38:0]  copy_context,
    input  wire [127:0] copy_paths,

    output wire [6:0]   pending_row,
    input  wire         pending_completion,
    input  wire [3:0]   pending_acknowledge,

    output reg          r1_report,

    output reg          x_valid,
    output reg          x_report,
    output reg  [2:0]   x_op,
    output reg  [6:0]   x_row,
    output reg  [1:0]   x_path,
    output reg  [31:0]  x_arg0,
    output reg  [255:0] x_segment_bit,
    output reg  [31:0]  x_arg1,
    output reg  [31:0]  x_arg1_next,
    output reg  [23:0]  x_arg0_high_less,
    output reg  [23:0]  x_base_high_next,
    output reg          x_from_result,
    output reg  [255:0] x_window,
    output reg  [38:0]  x_context,
    output reg  [127:0] x_paths,
    output reg          x_below,
    output reg          x_in_window,
    output reg          x_completion_pending,
    output reg  [3:0]   x_acknowledge_pending
);

    reg         r1_valid;
    reg  [2:0]  r1_op;
    reg  [6:0]  r1_row;
    reg  [1:0]  r1_path;
    reg  [31:0] r1_arg0;
    reg  [31:0] r1_arg1;
    reg         r1_from_copy;
    reg         r1_from_previous;

    reg  [255:0] previous_window;
    reg  [38:0]  previous_context;
    reg  [127:0] previous_paths;

    wire [255:0] merged_window;
    wire [38:0]  merged_context;
    wire [127:0] merged_paths;
    wire [23:0]  distance;

    // R1 stage registers
    always @(posedge clock) begin
        if (reset) begin
            r1_valid <= 1'b0;
            r1_report <= 1'b0;
        end else begin
            r1_valid <= r0_valid;
            r1_report <= r0_valid & r0_report;
        end
    end

    always @(posedge clock) begin
        r1_op <= r0_op;
        r1_row <= r0_row;
        r1_path <= r0_path;
        r1_arg0 <= r0_arg0;
        r1_arg1 <= r0_arg1;
    end

    // forward selects, compared one stage ahead
    always @(posedge clock) begin
        r1_from_copy <= r0_valid & x_valid & (r0_row == x_row);
        r1_from_previous <= r0_valid & w_valid & (r0_row == w_row);
        x_from_result <= r1_valid & x_valid & (r1_row == x_row);
    end

    // write copy held for the read that met its write
    always @(posedge clock) begin
        previous_window <= copy_window;
        previous_context <= copy_context;
        previous_paths <= copy_paths;
    end

    // newest row wins
    assign merged_window = r1_from_copy ? copy_window : (r1_from_previous ? previous_window : read_window);
    assign merged_context = r1_from_copy ? copy_context : (r1_from_previous ? previous_context : read_context);
    assign merged_paths = r1_from_copy ? copy_paths : (r1_from_previous ? previous_paths : read_paths);

    // window test against the stored base
    assign distance = r1_arg0[31:8] - merged_context[31:8] - {23'd0, r1_arg0[7:0] < merged_context[7:0]};

    assign pending_row = r1_row;

    // X stage registers
    always @(posedge clock) begin
        if (reset) begin
            x_valid <= 1'b0;
            x_report <= 1'b0;
        end else begin
            x_valid <= r1_valid;
            x_report <= r1_report;
        end
    end

    always @(posedge clock) begin
        x_op <= r1_op;
        x_row <= r1_row;
        x_path <= r1_path;
        x_arg0 <= r1_arg0;
        x_segment_bit <= {255'd0, 1'b1} << r1_arg0[7:0];
        x_arg1 <= r1_arg1;
        x_arg1_next <= r1_arg1 + 32'd1;
        x_arg0_high_less <= r1_arg0[31:8] - 24'd1;
        x_base_high_next <= merged_context[31:8] + 24'd1;
        x_window <= merged_window;
        x_context <= merged_context;
        x_paths <= merged_paths;
        x_below <= distance[23];
        x_in_window <= distance == 24'd0;
        x_completion_pending <= pending_completion;
        x_acknowledge_pending <= pending_acknowledge;
    end

endmodule
