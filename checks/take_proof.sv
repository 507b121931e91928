module take_proof (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         req_valid,
    input  wire [75:0]  req_data,
    input  wire         cpl_ready,
    input  wire         ack_ready,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,

    // inputs of the cone, cut from the rest of both banks by the proof script
    input  wire         any_pending,
    input  wire [6:0]   candidate_row,
    input  wire         report_later,
    input  wire [1:0]   w_path,
    input  wire [2:0]   w_word,
    input  wire         w_was_open,
    input  wire [511:0] copy_window,
    input  wire [38:0]  copy_context,
    input  wire [127:0] copy_paths,
    input  wire [47:0]  counter_value,
    input  wire         completion_old,
    input  wire         acknowledge_old
);

    rob_bank original (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .req_valid (req_valid),
        .req_ready (),
        .req_data  (req_data),
        .cpl_valid (),
        .cpl_ready (cpl_ready),
        .cpl_data  (),
        .ack_valid (),
        .ack_ready (ack_ready),
        .ack_data  (),
        .rsp_valid (),
        .rsp_data  (),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  ()
    );

    mutant_rob_bank mutant (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .req_valid (req_valid),
        .req_ready (),
        .req_data  (req_data),
        .cpl_valid (),
        .cpl_ready (cpl_ready),
        .cpl_data  (),
        .ack_valid (),
        .ack_ready (ack_ready),
        .ack_data  (),
        .rsp_valid (),
        .rsp_data  (),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  ()
    );

    // control registers of the cone, read from both copies
    wire [27:0] original_control = {
        original.u_input.reset_pin, original.u_input.clear_active, original.u_input.clear_row,
        original.u_input.report_wait, original.u_input.req_ready, original.u_input.r0_valid,
        original.u_input.r0_report, original.u_read.r1_valid, original.u_read.r1_report,
        original.u_read.x_valid, original.u_read.x_report, original.u_execute.w_command,
        original.u_response.rsp_valid, original.u_response.close_wait
    };
    wire [27:0] mutant_control = {
        mutant.u_input.reset_pin, mutant.u_input.clear_active, mutant.u_input.clear_row,
        mutant.u_input.report_wait, mutant.u_input.req_ready, mutant.u_input.r0_valid,
        mutant.u_input.r0_report, mutant.u_read.r1_valid, mutant.u_read.r1_report,
        mutant.u_read.x_valid, mutant.u_read.x_report, mutant.u_execute.w_command,
        mutant.u_response.rsp_valid, mutant.u_response.close_wait
    };

    // Both banks start in one common state, which may be any state. A register outside the cone
    // then stays equal in both as long as the signals asserted below are equal.
    reg first = 1'b1;

    always @(posedge core_clk) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (original_control == mutant_control);
            assume (original.u_input.r0_op == mutant.u_input.r0_op);
            assume (original.u_read.r1_op == mutant.u_read.r1_op);
            assume (original.u_read.x_op == mutant.u_read.x_op);
            assume (original.u_execute.w_op == mutant.u_execute.w_op);
            assume (original.u_response.rsp_data == mutant.u_response.rsp_data);
        end

        // the op registers may differ only where no stage uses them
        control: assert (original_control == mutant_control);
        r0_op: assert (!(original.u_input.r0_valid && !original.u_input.r0_report)
            || original.u_input.r0_op == mutant.u_input.r0_op);
        r1_op: assert (!(original.u_read.r1_valid && !original.u_read.r1_report)
            || original.u_read.r1_op == mutant.u_read.r1_op);
        x_op: assert (!(original.u_read.x_valid && !original.u_read.x_report)
            || original.u_read.x_op == mutant.u_read.x_op);
        w_op: assert (!original.u_execute.w_command || original.u_execute.w_op == mutant.u_execute.w_op);
        decodes: assert ({original.u_execute.record, original.u_execute.command, original.u_execute.open_command,
            original.u_execute.set_path_command, original.u_execute.close_command}
            == {mutant.u_execute.record, mutant.u_execute.command, mutant.u_execute.open_command,
            mutant.u_execute.set_path_command, mutant.u_execute.close_command});
        response: assert (original.u_response.rsp_data == mutant.u_response.rsp_data);
    end

endmodule
