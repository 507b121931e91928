module rob_top (
    input  wire [3:0]   ing_valid,
    output wire [3:0]   ing_ready,
    input  wire [511:0] ing_data,
    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [63:0]  cpl_data,
    output wire         ack_valid,
    input  wire         ack_ready,
    output wire [63:0]  ack_data,
    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         ref_clk,
    output wire         core_clk_out,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [74:0]  scan_in,
    output wire [74:0]  scan_out
);

    wire         core_clk;
    wire         pll_lock;
    wire         pll_bypass;
    wire         pll_reset;
    wire [7:0]   pll_configuration;
    wire         pll_reset_bit;
    wire [7:0]   pll_multiplier;

    wire         core_reset_n;
    wire         core_active;
    wire         core_ready;
    wire         apb_reset_n;
    wire         apb_active;
    wire         pll_registers_reset_n;

    wire [3:0]   lane_ready;
    wire [3:0]   lane_valid;
    wire [299:0] lane_data;
    wire [3:0]   lane_pop;

    wire [3:0]   req_valid;
    wire [3:0]   req_ready;
    wire [303:0] req_data;
    wire [3:0]   bank_cpl_valid;
    wire [3:0]   bank_cpl_ready;
    wire [163:0] bank_cpl_data;
    wire [3:0]   bank_ack_valid;
    wire [3:0]   bank_ack_ready;
    wire [171:0] bank_ack_data;
    wire [3:0]   rsp_valid;
    wire [255:0] rsp_data;

    wire [1:0]   cpl_head_valid;
    wire [83:0]  cpl_head_data;
    wire [1:0]   cpl_head_pop;
    wire [15:0]  cpl_count;
    wire [1:0]   ack_head_valid;
    wire [87:0]  ack_head_data;
    wire [1:0]   ack_head_pop;
    wire [15:0]  ack_count;

    wire         cpl_full;
    wire [42:0]  cpl_word;
    wire         cpl_spare_valid;
    wire         cpl_sent;
    wire         ack_full;
    wire [44:0]  ack_word;
    wire         ack_spare_valid;
    wire         ack_sent;

    wire [3:0]   command_valid;
    wire [75:0]  command_word;
    wire         command_taken;

    wire         apb_request;
    wire [2:0]   request_op;
    wire [8:0]   request_connection;
    wire [1:0]   request_path;
    wire [31:0]  request_argument0;
    wire [31:0]  request_argument1;
    wire         core_request;
    wire         core_acknowledge;
    wire         core_idle;
    wire [63:0]  core_result;
    wire         apb_acknowledge;
    wire         apb_core_idle;
    wire         apb_core_ready;
    wire         apb_pll_lock;

    // clock and resets
    rob_pll u_pll (
        .REFCLK (ref_clk),
        .CLKOUT (core_clk),
        .LOCK   (pll_lock),
        .BYPASS (pll_bypass),
        .RESET  (pll_reset),
        .CFG    (pll_configuration)
    );

    rob_pll_control u_pll_control (
        .reference_clock (ref_clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .pll_reset       (pll_reset_bit),
        .multiplier      (pll_multiplier),
        .bypass          (pll_bypass),
        .reset           (pll_reset),
        .configuration   (pll_configuration)
    );

    rob_reset_control u_reset_control (
        .core_clock            (core_clk),
        .apb_clock             (apb_pclk),
        .test_mode             (test_mode),
        .core_rst_n            (core_rst_n),
        .pll_lock              (pll_lock),
        .apb_presetn           (apb_presetn),
        .bank_ready            (req_ready),
        .core_reset_n          (core_reset_n),
        .core_active           (core_active),
        .core_ready            (core_ready),
        .apb_reset_n           (apb_reset_n),
        .apb_active            (apb_active),
        .pll_registers_reset_n (pll_registers_reset_n)
    );

    // ingress lanes
    rob_lane_buffer u_lane0 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .enable     (core_ready),
        .in_valid   (ing_valid[0]),
        .in_ready   (lane_ready[0]),
        .in_data    (ing_data[74:0]),
        .head_valid (lane_valid[0]),
        .head_data  (lane_data[74:0]),
        .head_pop   (lane_pop[0])
    );

    rob_lane_buffer u_lane1 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .enable     (core_ready),
        .in_valid   (ing_valid[1]),
        .in_ready   (lane_ready[1]),
        .in_data    (ing_data[202:128]),
        .head_valid (lane_valid[1]),
        .head_data  (lane_data[149:75]),
        .head_pop   (lane_pop[1])
    );

    rob_lane_buffer u_lane2 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .enable     (core_ready),
        .in_valid   (ing_valid[2]),
        .in_ready   (lane_ready[2]),
        .in_data    (ing_data[330:256]),
        .head_valid (lane_valid[2]),
        .head_data  (lane_data[224:150]),
        .head_pop   (lane_pop[2])
    );

    rob_lane_buffer u_lane3 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .enable     (core_ready),
        .in_valid   (ing_valid[3]),
        .in_ready   (lane_ready[3]),
        .in_data    (ing_data[458:384]),
        .head_valid (lane_valid[3]),
        .head_data  (lane_data[299:225]),
        .head_pop   (lane_pop[3])
    );

    rob_crossbar u_crossbar (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .lane_valid    (lane_valid),
        .lane_data     (lane_data),
        .lane_pop      (lane_pop),
        .command_valid (command_valid),
        .command_word  (command_word),
        .command_taken (command_taken),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_data      (req_data)
    );

    // banks
    rob_bank u_bank0 (
        .core_clk  (core_clk),
        .rst_n     (core_reset_n),
        .req_valid (req_valid[0]),
        .req_ready (req_ready[0]),
        .req_data  (req_data[75:0]),
        .cpl_valid (bank_cpl_valid[0]),
        .cpl_ready (bank_cpl_ready[0]),
        .cpl_data  (bank_cpl_data[40:0]),
        .ack_valid (bank_ack_valid[0]),
        .ack_ready (bank_ack_ready[0]),
        .ack_data  (bank_ack_data[42:0]),
        .rsp_valid (rsp_valid[0]),
        .rsp_data  (rsp_data[63:0]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:0]),
        .scan_out  (scan_out[15:0])
    );

    rob_bank u_bank1 (
        .core_clk  (core_clk),
        .rst_n     (core_reset_n),
        .req_valid (req_valid[1]),
        .req_ready (req_ready[1]),
        .req_data  (req_data[151:76]),
        .cpl_valid (bank_cpl_valid[1]),
        .cpl_ready (bank_cpl_ready[1]),
        .cpl_data  (bank_cpl_data[81:41]),
        .ack_valid (bank_ack_valid[1]),
        .ack_ready (bank_ack_ready[1]),
        .ack_data  (bank_ack_data[85:43]),
        .rsp_valid (rsp_valid[1]),
        .rsp_data  (rsp_data[127:64]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:16]),
        .scan_out  (scan_out[31:16])
    );

    rob_bank u_bank2 (
        .core_clk  (core_clk),
        .rst_n     (core_reset_n),
        .req_valid (req_valid[2]),
        .req_ready (req_ready[2]),
        .req_data  (req_data[227:152]),
        .cpl_valid (bank_cpl_valid[2]),
        .cpl_ready (bank_cpl_ready[2]),
        .cpl_data  (bank_cpl_data[122:82]),
        .ack_valid (bank_ack_valid[2]),
        .ack_ready (bank_ack_ready[2]),
        .ack_data  (bank_ack_data[128:86]),
        .rsp_valid (rsp_valid[2]),
        .rsp_data  (rsp_data[191:128]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[47:32]),
        .scan_out  (scan_out[47:32])
    );

    rob_bank u_bank3 (
        .core_clk  (core_clk),
        .rst_n     (core_reset_n),
        .req_valid (req_valid[3]),
        .req_ready (req_ready[3]),
        .req_data  (req_data[303:228]),
        .cpl_valid (bank_cpl_valid[3]),
        .cpl_ready (bank_cpl_ready[3]),
        .cpl_data  (bank_cpl_data[163:123]),
        .ack_valid (bank_ack_valid[3]),
        .ack_ready (bank_ack_ready[3]),
        .ack_data  (bank_ack_data[171:129]),
        .rsp_valid (rsp_valid[3]),
        .rsp_data  (rsp_data[255:192]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[63:48]),
        .scan_out  (scan_out[63:48])
    );

    // completion queues and port
    rob_queue #(.WIDTH(42)) u_cpl_queue0 (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .first_valid  (bank_cpl_valid[0]),
        .first_ready  (bank_cpl_ready[0]),
        .first_data   (bank_cpl_data[40:0]),
        .second_valid (bank_cpl_valid[1]),
        .second_ready (bank_cpl_ready[1]),
        .second_data  (bank_cpl_data[81:41]),
        .head_valid   (cpl_head_valid[0]),
        .head_data    (cpl_head_data[41:0]),
        .head_pop     (cpl_head_pop[0]),
        .count        (cpl_count[7:0])
    );

    rob_queue #(.WIDTH(42)) u_cpl_queue1 (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .first_valid  (bank_cpl_valid[2]),
        .first_ready  (bank_cpl_ready[2]),
        .first_data   (bank_cpl_data[122:82]),
        .second_valid (bank_cpl_valid[3]),
        .second_ready (bank_cpl_ready[3]),
        .second_data  (bank_cpl_data[163:123]),
        .head_valid   (cpl_head_valid[1]),
        .head_data    (cpl_head_data[83:42]),
        .head_pop     (cpl_head_pop[1]),
        .count        (cpl_count[15:8])
    );

    rob_output_merge #(.WIDTH(42)) u_cpl_merge (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .first_valid  (cpl_head_valid[0]),
        .first_data   (cpl_head_data[41:0]),
        .first_pop    (cpl_head_pop[0]),
        .second_valid (cpl_head_valid[1]),
        .second_data  (cpl_head_data[83:42]),
        .second_pop   (cpl_head_pop[1]),
        .port_valid   (cpl_full),
        .port_ready   (cpl_ready),
        .port_data    (cpl_word),
        .spare_valid  (cpl_spare_valid),
        .sent         (cpl_sent)
    );

    // acknowledgment queues and port
    rob_queue #(.WIDTH(44)) u_ack_queue0 (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .first_valid  (bank_ack_valid[0]),
        .first_ready  (bank_ack_ready[0]),
        .first_data   (bank_ack_data[42:0]),
        .second_valid (bank_ack_valid[1]),
        .second_ready (bank_ack_ready[1]),
        .second_data  (bank_ack_data[85:43]),
        .head_valid   (ack_head_valid[0]),
        .head_data    (ack_head_data[43:0]),
        .head_pop     (ack_head_pop[0]),
        .count        (ack_count[7:0])
    );

    rob_queue #(.WIDTH(44)) u_ack_queue1 (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .first_valid  (bank_ack_valid[2]),
        .first_ready  (bank_ack_ready[2]),
        .first_data   (bank_ack_data[128:86]),
        .second_valid (bank_ack_valid[3]),
        .second_ready (bank_ack_ready[3]),
        .second_data  (bank_ack_data[171:129]),
        .head_valid   (ack_head_valid[1]),
        .head_data    (ack_head_data[87:44]),
        .head_pop     (ack_head_pop[1]),
        .count        (ack_count[15:8])
    );

    rob_output_merge #(.WIDTH(44)) u_ack_merge (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .first_valid  (ack_head_valid[0]),
        .first_data   (ack_head_data[43:0]),
        .first_pop    (ack_head_pop[0]),
        .second_valid (ack_head_valid[1]),
        .second_data  (ack_head_data[87:44]),
        .second_pop   (ack_head_pop[1]),
        .port_valid   (ack_full),
        .port_ready   (ack_ready),
        .port_data    (ack_word),
        .spare_valid  (ack_spare_valid),
        .sent         (ack_sent)
    );

    // registers and mailbox
    rob_apb_regs u_apb_regs (
        .clock              (apb_pclk),
        .reset_n            (apb_reset_n),
        .pll_reset_n        (pll_registers_reset_n),
        .psel               (apb_psel),
        .penable            (apb_penable),
        .pwrite             (apb_pwrite),
        .paddr              (apb_paddr),
        .pwdata             (apb_pwdata),
        .prdata             (apb_prdata),
        .pslverr            (apb_pslverr),
        .pll_lock           (apb_pll_lock),
        .core_ready         (apb_core_ready),
        .acknowledge        (apb_acknowledge),
        .core_idle          (apb_core_idle),
        .core_result        (core_result),
        .request            (apb_request),
        .request_op         (request_op),
        .request_connection (request_connection),
        .request_path       (request_path),
        .request_argument0  (request_argument0),
        .request_argument1  (request_argument1),
        .pll_reset          (pll_reset_bit),
        .pll_multiplier     (pll_multiplier)
    );

    rob_sync u_request_sync (
        .clock (core_clk),
        .d     (apb_request),
        .q     (core_request)
    );

    rob_sync u_acknowledge_sync (
        .clock (apb_pclk),
        .d     (core_acknowledge & core_active),
        .q     (apb_acknowledge)
    );

    rob_sync u_idle_sync (
        .clock (apb_pclk),
        .d     (core_idle & core_active),
        .q     (apb_core_idle)
    );

    rob_sync u_ready_sync (
        .clock (apb_pclk),
        .d     (core_ready & core_active),
        .q     (apb_core_ready)
    );

    rob_sync u_lock_sync (
        .clock (apb_pclk),
        .d     (pll_lock),
        .q     (apb_pll_lock)
    );

    rob_mailbox u_mailbox (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .request            (core_request),
        .request_op         (request_op),
        .request_connection (request_connection),
        .request_path       (request_path),
        .request_argument0  (request_argument0),
        .request_argument1  (request_argument1),
        .acknowledge        (core_acknowledge),
        .idle               (core_idle),
        .result             (core_result),
        .command_valid      (command_valid),
        .command_word       (command_word),
        .command_taken      (command_taken),
        .rsp_valid          (rsp_valid),
        .rsp_data           (rsp_data),
        .cpl_first_count    (cpl_count[7:0]),
        .cpl_first_pop      (cpl_head_pop[0]),
        .cpl_second_count   (cpl_count[15:8]),
        .cpl_second_pop     (cpl_head_pop[1]),
        .cpl_output_full    (cpl_full),
        .cpl_spare_valid    (cpl_spare_valid),
        .cpl_sent           (cpl_sent),
        .ack_first_count    (ack_count[7:0]),
        .ack_first_pop      (ack_head_pop[0]),
        .ack_second_count   (ack_count[15:8]),
        .ack_second_pop     (ack_head_pop[1]),
        .ack_output_full    (ack_full),
        .ack_spare_valid    (ack_spare_valid),
        .ack_sent           (ack_sent)
    );

    // ports
    assign ing_ready = lane_ready & {4{core_active}};
    assign cpl_valid = cpl_full & core_active;
    assign cpl_data = {21'd0, cpl_word[33:32], cpl_word[40:34], cpl_word[42:41], cpl_word[31:0]};
    assign ack_valid = ack_full & core_active;
    assign ack_data = {19'd0, ack_word[33:32], ack_word[35:34], ack_word[42:36], ack_word[44:43], ack_word[31:0]};
    assign apb_pready = apb_active;
    assign core_clk_out = core_clk;
    assign scan_out[74:64] = 11'd0;

endmodule
