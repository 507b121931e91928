module rob_bank (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire        req_valid,
    output wire        req_ready,
    input  wire [75:0] req_data,

    output wire        cpl_valid,
    input  wire        cpl_ready,
    output wire [40:0] cpl_data,

    output wire        ack_valid,
    input  wire        ack_ready,
    output wire [42:0] ack_data,

    output wire        rsp_valid,
    output wire [63:0] rsp_data,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire         reset;

    wire         r0_valid;
    wire         r0_report;
    wire [2:0]   r0_op;
    wire [6:0]   r0_row;
    wire [1:0]   r0_path;
    wire [31:0]  r0_arg0;
    wire [31:0]  r0_arg1;
    wire         clear_active;
    wire [6:0]   clear_row;

    wire [255:0] read_window;
    wire [63:0]  read_context;
    wire [127:0] read_paths;

    wire         r1_report;
    wire         x_valid;
    wire         x_report;
    wire [2:0]   x_op;
    wire [6:0]   x_row;
    wire [1:0]   x_path;
    wire [31:0]  x_arg0;
    wire [255:0] x_segment_bit;
    wire [31:0]  x_arg1;
    wire [31:0]  x_arg1_next;
    wire [23:0]  x_arg0_high_less;
    wire [23:0]  x_base_high_next;
    wire         x_from_result;
    wire [255:0] x_window;
    wire [38:0]  x_context;
    wire [127:0] x_paths;
    wire         x_below;
    wire         x_in_window;
    wire         x_completion_pending;
    wire [3:0]   x_acknowledge_pending;

    wire         w_valid;
    wire [6:0]   w_row;
    wire [6:0]   copy_row;
    wire         copy_window_write;
    wire         copy_context_write;
    wire         copy_path_write;
    wire [255:0] copy_window;
    wire [38:0]  copy_context;
    wire [127:0] copy_paths;

    wire         event_completion;
    wire         event_acknowledge;
    wire         event_report;
    wire         event_purge;
    wire [6:0]   event_row;
    wire [1:0]   event_path;
    wire [1:0]   event_generation;
    wire [31:0]  event_base;
    wire [31:0]  event_next_sequence;
    wire         event_reserve;

    wire         count_record;
    wire         count_duplicate;
    wire         count_out_of_window;
    wire         count_dropped;
    wire         count_gap;
    wire         count_path_duplicate;

    wire         w_command;
    wire [2:0]   w_op;
    wire [1:0]   w_path;
    wire [2:0]   w_select;
    wire         w_was_open;

    wire         completion_taken;
    wire         completion_deferred;
    wire         completion_old;
    wire         acknowledge_taken;
    wire         acknowledge_deferred;
    wire         acknowledge_old;

    wire [6:0]   pending_row;
    wire         pending_completion;
    wire [3:0]   pending_acknowledge;
    wire         any_pending;
    wire [6:0]   candidate_row;

    wire [31:0]  counter_value;

    // input stage
    rob_bank_input u_input (
        .clock         (core_clk),
        .rst_n         (rst_n),
        .reset         (reset),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_data      (req_data),
        .any_pending   (any_pending),
        .candidate_row (candidate_row),
        .report_later  (r1_report | x_report | event_report),
        .r0_valid      (r0_valid),
        .r0_report     (r0_report),
        .r0_op         (r0_op),
        .r0_row        (r0_row),
        .r0_path       (r0_path),
        .r0_arg0       (r0_arg0),
        .r0_arg1       (r0_arg1),
        .clear_active  (clear_active),
        .clear_row     (clear_row)
    );

    // window, context and path SRAMs
    genvar word;

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_window
            rob_sram_128x64 u_window (
                .clock         (core_clk),
                .test_mode     (test_mode),
                .read_enable   (r0_valid),
                .read_address  (r0_row),
                .read_data     (read_window[64 * word +: 64]),
                .write_enable  (copy_window_write),
                .write_address (copy_row),
                .write_data    (copy_window[64 * word +: 64]),
                .write_mask    ({64{1'b1}})
            );
        end
    endgenerate

    rob_sram_128x64 u_context (
        .clock         (core_clk),
        .test_mode     (test_mode),
        .read_enable   (r0_valid),
        .read_address  (r0_row),
        .read_data     (read_context),
        .write_enable  (copy_context_write),
        .write_address (copy_row),
        .write_data    ({25'd0, copy_context}),
        .write_mask    ({64{1'b1}})
    );

    generate
        for (word = 0; word < 2; word = word + 1) begin : g_path
            rob_sram_128x64 u_path (
                .clock         (core_clk),
                .test_mode     (test_mode),
                .read_enable   (r0_valid),
                .read_address  (r0_row),
                .read_data     (read_paths[64 * word +: 64]),
                .write_enable  (copy_path_write),
                .write_address (copy_row),
                .write_data    (copy_paths[64 * word +: 64]),
                .write_mask    ({64{1'b1}})
            );
        end
    endgenerate

    // R1 merge
    rob_bank_read u_read (
        .clock                 (core_clk),
        .reset                 (reset),
        .r0_valid              (r0_valid),
        .r0_report             (r0_report),
        .r0_op                 (r0_op),
        .r0_row                (r0_row),
        .r0_path               (r0_path),
        .r0_arg0               (r0_arg0),
        .r0_arg1               (r0_arg1),
        .read_window           (read_window),
        .read_context          (read_context[38:0]),
        .read_paths            (read_paths),
        .w_valid               (w_valid),
        .w_row                 (w_row),
        .copy_window           (copy_window),
        .copy_context          (copy_context),
        .copy_paths            (copy_paths),
        .pending_row           (pending_row),
        .pending_completion    (pending_completion),
        .pending_acknowledge   (pending_acknowledge),
        .r1_report             (r1_report),
        .x_valid               (x_valid),
        .x_report              (x_report),
        .x_op                  (x_op),
        .x_row                 (x_row),
        .x_path                (x_path),
        .x_arg0                (x_arg0),
        .x_segment_bit         (x_segment_bit),
        .x_arg1                (x_arg1),
        .x_arg1_next           (x_arg1_next),
        .x_arg0_high_less      (x_arg0_high_less),
        .x_base_high_next      (x_base_high_next),
        .x_from_result         (x_from_result),
        .x_window              (x_window),
        .x_context             (x_context),
        .x_paths               (x_paths),
        .x_below               (x_below),
        .x_in_window              (x_in_window),
        .x_completion_pending  (x_completion_pending),
        .x_acknowledge_pending (x_acknowledge_pending)
    );

    // X loop
    rob_bank_execute u_execute (
        .clock                 (core_clk),
        .reset                 (reset),
        .x_valid               (x_valid),
        .x_report              (x_report),
        .x_op                  (x_op),
        .x_row                 (x_row),
        .x_path                (x_path),
        .x_arg0                (x_arg0),
        .x_segment_bit         (x_segment_bit),
        .x_arg1                (x_arg1),
        .x_arg1_next           (x_arg1_next),
        .x_arg0_high_less      (x_arg0_high_less),
        .x_base_high_next      (x_base_high_next),
        .x_from_result         (x_from_result),
        .x_window              (x_window),
        .x_context             (x_context),
        .x_paths               (x_paths),
        .x_below               (x_below),
        .x_in_window              (x_in_window),
        .x_completion_pending  (x_completion_pending),
        .x_acknowledge_pending (x_acknowledge_pending),
        .clear_active          (clear_active),
        .clear_row             (clear_row),
        .w_valid               (w_valid),
        .w_row                 (w_row),
        .copy_row              (copy_row),
        .copy_window_write     (copy_window_write),
        .copy_context_write    (copy_context_write),
        .copy_path_write       (copy_path_write),
        .copy_window           (copy_window),
        .copy_context          (copy_context),
        .copy_paths            (copy_paths),
        .event_completion      (event_completion),
        .event_acknowledge     (event_acknowledge),
        .event_report          (event_report),
        .event_purge           (event_purge),
        .event_row             (event_row),
        .event_path            (event_path),
        .event_generation      (event_generation),
        .event_base            (event_base),
        .event_next_sequence   (event_next_sequence),
        .count_record          (count_record),
        .count_duplicate       (count_duplicate),
        .count_out_of_window   (count_out_of_window),
        .count_dropped         (count_dropped),
        .count_gap             (count_gap),
        .count_path_duplicate  (count_path_duplicate),
        .w_command             (w_command),
        .w_op                  (w_op),
        .w_path                (w_path),
        .w_select              (w_select),
        .w_was_open            (w_was_open)
    );

    // merge buffers
    // a report in flight keeps the last free entry of each buffer for its own events
    assign event_reserve = (r0_report | r1_report | x_report) & ~event_report;

    rob_bank_merge_buffer #(
        .DEPTH       (12),
        .INDEX_WIDTH (4),
        .COUNT_WIDTH (4),
        .KEY_WIDTH   (7),
        .DATA_WIDTH  (34)
    ) u_completion_buffer (
        .clock          (core_clk),
        .reset          (reset),
        .event_valid    (event_completion),
        .event_reserve  (event_reserve),
        .event_key      (event_row),
        .event_data     ({event_generation, event_base}),
        .event_taken    (completion_taken),
        .event_deferred (completion_deferred),
        .purge          (event_purge),
        .purge_row      (event_row),
        .out_valid      (cpl_valid),
        .out_data       (cpl_data),
        .out_ready      (cpl_ready),
        .holds_old      (completion_old)
    );

    rob_bank_merge_buffer #(
        .DEPTH       (24),
        .INDEX_WIDTH (5),
        .COUNT_WIDTH (5),
        .KEY_WIDTH   (9),
        .DATA_WIDTH  (34)
    ) u_acknowledge_buffer (
        .clock          (core_clk),
        .reset          (reset),
        .event_valid    (event_acknowledge),
        .event_reserve  (event_reserve),
        .event_key      ({event_row, event_path}),
        .event_data     ({event_generation, event_next_sequence}),
        .event_taken    (acknowledge_taken),
        .event_deferred (acknowledge_deferred),
        .purge          (event_purge),
        .purge_row      (event_row),
        .out_valid      (ack_valid),
        .out_data       (ack_data),
        .out_ready      (ack_ready),
        .holds_old      (acknowledge_old)
    );

    // pending bits and report rows
    rob_bank_pending u_pending (
        .clock             (core_clk),
        .reset             (reset),
        .completion_row    (event_row),
        .completion_set    (completion_deferred),
        .completion_clear  (completion_taken),
        .acknowledge_key   ({event_row, event_path}),
        .acknowledge_set   (acknowledge_deferred),
        .acknowledge_clear (acknowledge_taken),
        .purge             (event_purge),
        .purge_row         (event_row),
        .read_row          (pending_row),
        .read_completion   (pending_completion),
        .read_acknowledge  (pending_acknowledge),
        .report_started    (r0_report),
        .report_row        (r0_row),
        .any_pending       (any_pending),
        .candidate_row     (candidate_row)
    );

    // counters
    rob_bank_counters u_counters (
        .clock          (core_clk),
        .reset          (reset),
        .record         (count_record),
        .duplicate      (count_duplicate),
        .out_of_window  (count_out_of_window),
        .dropped        (count_dropped),
        .gap            (count_gap),
        .path_duplicate (count_path_duplicate),
        .deferred       ({1'b0, completion_deferred} + {1'b0, acknowledge_deferred}),
        .command        (w_command),
        .select         (w_select),
        .value          (counter_value)
    );

    // command results
    rob_bank_response u_response (
        .clock           (core_clk),
        .reset           (reset),
        .w_command       (w_command),
        .w_op            (w_op),
        .w_path          (w_path),
        .w_word          (w_select[1:0]),
        .w_was_open      (w_was_open),
        .copy_window     (copy_window),
        .copy_context    (copy_context),
        .copy_paths      (copy_paths),
        .counter_value   (counter_value),
        .completion_old  (completion_old),
        .acknowledge_old (acknowledge_old),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data)
    );

    // chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
