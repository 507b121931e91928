`timescale 1ns/1ps

module reset_bypass_tb;

    localparam real HALF_PERIOD = 5.0;
    localparam real APB_PHASE = 3.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real FALL_OFFSET = 0.4;
    localparam real TEST_FALL_OFFSET = 2.0;
    localparam real SETTLE = 0.2;
    localparam real WATCHDOG = 20000.0;
    localparam integer BYPASS_CYCLES = 10;
    localparam integer FOLLOWED_CYCLES = 4;
    localparam integer RELEASE_EDGES = 2;
    localparam integer READY_LIMIT = 4000;

    reg         ref_clk;
    reg         apb_pclk;
    reg         core_rst_n;
    reg         apb_presetn;
    reg         test_mode;
    wire [3:0]  ing_ready;
    wire        cpl_valid;
    wire [63:0] cpl_data;
    wire        ack_valid;
    wire [63:0] ack_data;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        core_clk_out;
    wire [74:0] scan_out;

    // no traffic, no APB access and outputs always ready
    rob_top dut (
        .ing_valid    (4'd0),
        .ing_ready    (ing_ready),
        .ing_data     (512'd0),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (1'b1),
        .cpl_data     (cpl_data),
        .ack_valid    (ack_valid),
        .ack_ready    (1'b1),
        .ack_data     (ack_data),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .ref_clk      (ref_clk),
        .core_clk_out (core_clk_out),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (1'b0),
        .scan_in      (75'd0),
        .scan_out     (scan_out)
    );

    // clocks
    initial begin
        ref_clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            ref_clk = ~ref_clk;
        end
    end

    initial begin
        apb_pclk = 1'b0;
        #(APB_PHASE);
        forever begin
            #(HALF_PERIOD);
            apb_pclk = ~apb_pclk;
        end
    end

    // the core reset synchronizer and the PLL lock, by their RTL names
    wire core_reset_n = dut.u_reset_control.core_reset_n;
    wire second_stage = dut.u_reset_control.u_core_sync.stage2;
    wire pll_lock = dut.u_pll.LOCK;

    // core_clk edges and the changes of the synchronizer output
    integer  core_edges;
    realtime core_edge_time;
    realtime reset_fall_time;
    realtime reset_rise_time;
    realtime test_mode_time;

    always @(posedge core_clk_out) begin
        core_edges = core_edges + 1;
        core_edge_time = $realtime;
    end

    always @(negedge core_reset_n) begin
        reset_fall_time = $realtime;
    end

    always @(posedge core_reset_n) begin
        reset_rise_time = $realtime;
    end

    // findings
    integer faults;

    task fault(input string what);
        begin
            faults = faults + 1;
            if (faults <= 20) begin
                $display("FAIL %0.3f ns: %0s", $realtime, what);
            end
        end
    endtask

    task expect_bit(input seen, input wanted, input string what);
        begin
            if (seen !== wanted) begin
                faults = faults + 1;
                if (faults <= 20) begin
                    $display("FAIL %0.3f ns: %0s is %b, expected %b", $realtime, what, seen, wanted);
                end
            end
        end
    endtask

    task expect_count(input integer seen, input integer wanted, input string what);
        begin
            if (seen != wanted) begin
                faults = faults + 1;
                if (faults <= 20) begin
                    $display("FAIL %0.3f ns: %0s is %0d, expected %0d", $realtime, what, seen, wanted);
                end
            end
        end
    endtask

    task expect_time(input realtime seen, input realtime wanted, input string what);
        begin
            if (seen != wanted) begin
                faults = faults + 1;
                if (faults <= 20) begin
                    $display("FAIL %0.3f ns: %0s at %0.3f ns, expected at %0.3f ns", $realtime, what, seen, wanted);
                end
            end
        end
    endtask

    // In function the synchronizer output is its second stage, so it changes only on a core_clk edge.
    // A change in the same step as a test_mode change is left to the directed checks.
    reg checking;

    always @(core_reset_n) begin
        if (checking && test_mode === 1'b0 && $realtime != test_mode_time && $realtime != core_edge_time) begin
            fault("core_reset_n changed between core_clk edges in function");
        end
    end

    // restart after core_rst_n rises
    // The PLL restarts before it locks, and the synchronizer must assert the core reset on the first
    // core_clk edge and release it on the second edge after lock.
    task expect_restart(input string after);
        integer  cycles;
        integer  late_edges;
        realtime first_edge_time;
        realtime lock_time;
        begin
            @(posedge core_clk_out);
            first_edge_time = $realtime;
            #(SETTLE);
            expect_bit(core_reset_n, 1'b0, {"core_reset_n after the first core_clk edge ", after});
            expect_time(reset_fall_time, first_edge_time, {"the fall of core_reset_n ", after});
            expect_bit(pll_lock, 1'b0, {"LOCK at the first core_clk edge ", after});
            wait (pll_lock === 1'b1);
            lock_time = $realtime;
            late_edges = 0;
            while (late_edges < RELEASE_EDGES) begin
                @(posedge core_clk_out);
                if ($realtime > lock_time) begin
                    late_edges = late_edges + 1;
                end
            end
            #(SETTLE);
            expect_bit(core_reset_n, 1'b1, {"core_reset_n two core_clk edges after LOCK rose ", after});
            expect_time(reset_rise_time, core_edge_time, {"the rise of core_reset_n ", after});
            cycles = 0;
            while (ing_ready !== 4'hF && cycles < READY_LIMIT) begin
                @(posedge core_clk_out);
                cycles = cycles + 1;
            end
            expect_bit(ing_ready === 4'hF, 1'b1, {"ing_ready on every lane ", after});
        end
    endtask

    // scenarios
    // power-up: both resets, lock and the row clear
    task power_up;
        begin
            core_rst_n = 1'b0;
            apb_presetn = 1'b0;
            #(RESET_LENGTH);
            core_rst_n = 1'b1;
            apb_presetn = 1'b1;
            expect_restart("at power-up");
            checking = 1'b1;
        end
    endtask

    // A core reset in function stops core_clk at once, because it resets the PLL, so no core_clk edge
    // comes until the PLL restarts. The ports follow core_rst_n itself.
    task function_reset;
        integer fall_edges;
        begin
            @(posedge core_clk_out);
            #(FALL_OFFSET);
            core_rst_n = 1'b0;
            fall_edges = core_edges;
            #(SETTLE);
            expect_bit(core_reset_n, 1'b1, "core_reset_n before a core_clk edge after core_rst_n fell in function");
            expect_bit(ing_ready === 4'd0, 1'b1, "ing_ready low after core_rst_n fell");
            #(RESET_LENGTH - SETTLE);
            expect_count(core_edges - fall_edges, 0, "core_clk edges while core_rst_n was low");
            expect_bit(core_reset_n, second_stage, "core_reset_n against the second stage with core_rst_n low in function");
            core_rst_n = 1'b1;
            expect_restart("after a core reset in function");
        end
    endtask

    // test mode entry and exit through a core reset
    task test_mode_cycle;
        integer  stopped_edges;
        integer  reference_edges;
        realtime reference_time;
        begin
            @(negedge ref_clk);
            test_mode = 1'b1;
            test_mode_time = $realtime;
            #(SETTLE);
            expect_bit(core_reset_n, 1'b1, "core_reset_n after test_mode rose with core_rst_n high");
            repeat (BYPASS_CYCLES) begin
                @(posedge ref_clk);
            end

            // core_clk is ref_clk through the bypass
            #(SETTLE);
            reference_edges = core_edges;
            repeat (FOLLOWED_CYCLES) begin
                @(posedge ref_clk);
                reference_time = $realtime;
                #(SETTLE);
                expect_time(core_edge_time, reference_time, "the core_clk edge in test mode");
            end
            expect_count(core_edges - reference_edges, FOLLOWED_CYCLES, "core_clk edges over four ref_clk cycles in test mode");

            // core_rst_n falls, then test_mode, then core_rst_n rises
            @(negedge ref_clk);
            #(TEST_FALL_OFFSET);
            core_rst_n = 1'b0;
            stopped_edges = core_edges;
            #(SETTLE);
            expect_bit(core_reset_n, 1'b0, "core_reset_n just after core_rst_n fell in test mode");
            #(RESET_LENGTH / 2.0);
            test_mode = 1'b0;
            test_mode_time = $realtime;
            #(SETTLE);
            expect_bit(second_stage, 1'b1, "the second stage after test mode with core_clk stopped");
            expect_bit(core_reset_n, second_stage, "core_reset_n against the second stage once test_mode fell");
            #(RESET_LENGTH / 2.0);
            expect_count(core_edges - stopped_edges, 0, "core_clk edges while core_rst_n was low after test mode");
            core_rst_n = 1'b1;
            expect_restart("after test mode");
        end
    endtask

    reg [8*16-1:0] level;

    initial begin
        #(WATCHDOG);
        $fatal(1, "the bench did not finish within %0.0f ns", WATCHDOG);
    end

    initial begin
        test_mode = 1'b0;
        checking = 1'b0;
        faults = 0;
        core_edges = 0;
        core_edge_time = -1.0;
        reset_fall_time = -1.0;
        reset_rise_time = -1.0;
        test_mode_time = -1.0;
        if (!$value$plusargs("level=%s", level)) begin
            $fatal(1, "no design level given (+level=NAME)");
        end

        power_up;
        function_reset;
        test_mode_cycle;

        if (faults != 0) begin
            $display("CHECK FAILED: %0s, %0d findings at the core reset synchronizer", level, faults);
            $error("reset bypass failed");
        end else begin
            $display("CHECK PASSED: %0s, core reset asserted on a core_clk edge in function and at once in test mode, released two edges after lock, %0d core_clk edges", level, core_edges);
        end
        $finish;
    end

endmodule
