module rob_bank_input (
    input  wire        clock,
    input  wire        rst_n,
    output wire        reset,

    input  wire        req_valid,
    output reg         req_ready,
    input  wire [75:0] req_data,

    input  wire        any_pending,
    input  wire [6:0]  candidate_row,
    input  wire        report_later,

    output reg         r0_valid,
    output reg         r0_report,
    output reg  [2:0]  r0_op,
    output reg  [6:0]  r0_row,
    output reg  [1:0]  r0_path,
    output reg  [31:0] r0_arg0,
    output reg  [31:0] r0_arg1,

    output reg         clear_active,
    output reg  [6:0]  clear_row
);

    reg       reset_pin;
    reg [3:0] report_wait;

    wire take;
    wire insert;
    wire force_slot;

    // reset pin register
    always @(posedge clock) begin
        reset_pin <= rst_n;
    end

    assign reset = ~reset_pin;

    // row clear after reset
    always @(posedge clock) begin
        if (reset) begin
            clear_active <= 1'b1;
            clear_row <= 7'd0;
        end else if (clear_active) begin
            clear_row <= clear_row + 7'd1;
            if (clear_row == 7'd127) begin
                clear_active <= 1'b0;
            end
        end
    end

    // report slots
    assign take = req_valid & req_ready;
    assign insert = ~take & any_pending & ~r0_report & ~report_later & ~clear_active & ~reset;

    // a forced slot lands 15 cycles after the last report
    always @(posedge clock) begin
        if (reset || !any_pending || insert) begin
            report_wait <= 4'd0;
        end else if (report_wait != 4'd15) begin
            report_wait <= report_wait + 4'd1;
        end
    end

    assign force_slot = any_pending & ~insert & (report_wait == 4'd13);

    always @(posedge clock) begin
        if (reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= ~clear_active & ~force_slot;
        end
    end

    // R0 register
    always @(posedge clock) begin
        if (reset) begin
            r0_valid <= 1'b0;
            r0_report <= 1'b0;
        end else begin
            r0_valid <= take | insert;
            r0_report <= insert;
        end
    end

    always @(posedge clock) begin
        if (take) begin
            r0_op <= req_data[75:73];
            r0_path <= req_data[65:64];
            r0_arg0 <= req_data[31:0];
            r0_arg1 <= req_data[63:32];
        end
        r0_row <= take ? req_data[72:66] : candidate_row;
    end

endmodule
