module rob_reset_control (
    input  wire       core_clock,
    input  wire       apb_clock,
    input  wire       test_mode,
    input  wire       core_rst_n,
    input  wire       pll_lock,
    input  wire       apb_presetn,
    input  wire [3:0] bank_ready,
    output wire       core_reset_n,
    output wire       core_active,
    output wire       core_ready,
    output wire       apb_reset_n,
    output wire       apb_active,
    output wire       pll_registers_reset_n
);

    reg [3:0] bank_cleared;
    reg       ready;

    // the pll is held in reset in test mode, so lock does not gate the core reset there
    wire core_async_n = core_rst_n & (pll_lock | test_mode);

    rob_reset_sync u_core_sync (
        .clock         (core_clock),
        .reset_n_async (core_async_n),
        .test_mode     (test_mode),
        .reset_n       (core_reset_n)
    );

    rob_reset_sync u_apb_sync (
        .clock         (apb_clock),
        .reset_n_async (apb_presetn),
        .test_mode     (test_mode),
        .reset_n       (apb_reset_n)
    );

    rob_reset_sync u_pll_registers_sync (
        .clock         (apb_clock),
        .reset_n_async (core_rst_n),
        .test_mode     (test_mode),
        .reset_n       (pll_registers_reset_n)
    );

    // a bank raises req_ready only once its rows are written closed
    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            bank_cleared <= 4'b0000;
            ready <= 1'b0;
        end else begin
            bank_cleared <= bank_cleared | bank_ready;
            ready <= &bank_cleared;
        end
    end

    // forced inactive by the reset input itself while the clock may be stopped, and by the
    // synchronized reset until the first edges after release have cleared the registers
    assign core_active = core_async_n & core_reset_n;
    assign apb_active = apb_presetn & apb_reset_n;
    assign core_ready = ready;

endmodule
