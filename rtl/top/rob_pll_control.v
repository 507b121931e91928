module rob_pll_control (
    input  wire       reference_clock,
    input  wire       core_rst_n,
    input  wire       test_mode,
    input  wire       pll_reset,
    input  wire [7:0] multiplier,
    output wire       bypass,
    output wire       reset,
    output wire [7:0] configuration
);

    localparam [7:0] RESET_MULTIPLIER = 8'd8;

    wire       reference_reset_n;
    wire       test_mode_synced;
    wire       pll_reset_synced;
    reg        test_mode_seen;
    reg        reset_pin;
    reg  [7:0] configuration_pin;

    // These registers stay off the scan chains, so they may use the asynchronous set and clear that the
    // scan flop lacks. Only core_rst_n resets them.
    rob_async_reset_sync u_reset_sync (
        .clock         (reference_clock),
        .reset_n_async (core_rst_n),
        .reset_n       (reference_reset_n)
    );

    rob_sync_clear u_bypass_sync (
        .clock   (reference_clock),
        .clear_n (reference_reset_n),
        .d       (test_mode),
        .q       (test_mode_synced)
    );

    rob_sync_clear u_reset_request_sync (
        .clock   (reference_clock),
        .clear_n (reference_reset_n),
        .d       (pll_reset),
        .q       (pll_reset_synced)
    );

    // RESET is set at once by core_rst_n, so CFG never changes under a running PLL, and is then released
    // to pll_reset on ref_clk. After test mode the PLL stays in reset until the next core_rst_n, because the
    // APB registers then hold shifted data. CFG is loaded only while RESET is already high.
    always @(posedge reference_clock or negedge reference_reset_n) begin
        if (!reference_reset_n) begin
            test_mode_seen <= 1'b0;
            reset_pin <= 1'b1;
            configuration_pin <= RESET_MULTIPLIER;
        end else begin
            test_mode_seen <= test_mode_seen | test_mode_synced;
            reset_pin <= test_mode_synced | test_mode_seen | pll_reset_synced;
            if (reset_pin) begin
                configuration_pin <= test_mode_synced ? RESET_MULTIPLIER : multiplier;
            end
        end
    end

    assign bypass = test_mode_synced;
    assign reset = reset_pin;
    assign configuration = configuration_pin;

endmodule
