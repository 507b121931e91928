`timescale 1ns/1ps

module rob_pll (
    input  wire       REFCLK,
    output wire       CLKOUT,
    output wire       LOCK,
    input  wire       BYPASS,
    input  wire       RESET,
    input  wire [7:0] CFG
);

    localparam integer LOCK_CYCLES = 32;

    integer settings;
    integer counted_settings;
    integer cycles;
    integer pulse;
    real    last_edge;
    real    reference_period;
    reg     oscillator;

    initial begin
        settings = 0;
        counted_settings = -1;
        cycles = 0;
        last_edge = -1.0;
        reference_period = 0.0;
        oscillator = 1'b0;
    end

    // every change of reset or configuration restarts the lock count
    always @(RESET or CFG) begin
        settings = settings + 1;
    end

    always @(posedge REFCLK) begin
        if (last_edge >= 0.0) begin
            reference_period <= $realtime - last_edge;
        end
        last_edge <= $realtime;
        if (RESET || CFG == 8'd0 || counted_settings != settings) begin
            cycles <= 0;
            counted_settings <= settings;
        end else if (cycles < LOCK_CYCLES) begin
            cycles <= cycles + 1;
        end
    end

    assign LOCK = ~RESET && CFG != 8'd0 && cycles == LOCK_CYCLES && counted_settings == settings;

    // the output runs through the lock time, so the core reset acts while lock is low
    wire running = ~RESET && CFG != 8'd0 && reference_period > 0.0 && counted_settings == settings;

    // CFG output cycles start on every reference edge, so the output never drifts from it
    initial begin
        forever begin
            @(posedge REFCLK);
            pulse = 0;
            while (running && pulse < CFG) begin
                oscillator = 1'b1;
                #(reference_period / (2.0 * CFG));
                oscillator = 1'b0;
                pulse = pulse + 1;
                if (pulse < CFG) begin
                    #(reference_period / (2.0 * CFG));
                end
            end
        end
    end

    assign CLKOUT = BYPASS ? REFCLK : oscillator;

endmodule
