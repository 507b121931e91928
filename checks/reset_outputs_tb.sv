`timescale 1ns/1ps

module reset_outputs_tb;

    localparam real HALF_PERIOD = 5.0;
    localparam real APB_PHASE = 3.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CHECK_START = 30.0;
    localparam real REFERENCE_DELAY = 52.0;
    localparam integer POLL_LIMIT = 1000;

    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_PLL_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_PLL_CONFIG = 12'h00C;
    localparam [11:0] ADDRESS_COMMAND = 12'h010;
    localparam [11:0] ADDRESS_RESULT_LO = 12'h01C;
    localparam [11:0] ADDRESS_RESULT_HI = 12'h020;

    reg         ref_clk;
    reg         reference_running;
    reg         apb_pclk;
    reg         core_rst_n;
    reg         apb_presetn;
    reg         test_mode;
    reg         apb_psel;
    reg         apb_penable;
    reg         apb_pwrite;
    reg  [11:0] apb_paddr;
    reg  [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [3:0]  ing_ready;
    wire        cpl_valid;
    wire [63:0] cpl_data;
    wire        ack_valid;
    wire [63:0] ack_data;
    wire        core_clk_out;

    // no traffic and outputs always ready. scan_en stays low, and test_mode rises only in the PLL steps of locked.
    // The scan ports are left to the design's own width, which differs between releases.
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
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .ref_clk      (ref_clk),
        .core_clk_out (core_clk_out),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (1'b0),
        .scan_in      ('0),
        .scan_out     ()
    );

    // clocks
    initial begin
        ref_clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            ref_clk = reference_running & ~ref_clk;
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

    // PLL control pins, at the PLL instance that both netlists keep
    wire       pll_bypass = dut.u_pll.BYPASS;
    wire       pll_reset = dut.u_pll.RESET;
    wire [7:0] pll_configuration = dut.u_pll.CFG;

    // unknown control outputs
    reg     checking;
    integer unknown_events;

    always @(checking or ing_ready or cpl_valid or ack_valid or apb_pready or apb_pslverr or pll_bypass or pll_reset or pll_configuration) begin
        if (checking && ^{ing_ready, cpl_valid, ack_valid, apb_pready, apb_pslverr, pll_bypass, pll_reset, pll_configuration} === 1'bx) begin
            unknown_events = unknown_events + 1;
            if (unknown_events <= 10) begin
                $display("FAIL %0.3f ns: unknown output ing_ready=%b cpl_valid=%b ack_valid=%b apb_pready=%b apb_pslverr=%b BYPASS=%b RESET=%b CFG=%b",
                         $realtime, ing_ready, cpl_valid, ack_valid, apb_pready, apb_pslverr, pll_bypass, pll_reset, pll_configuration);
            end
        end
    end

    // PLL pin changes
    // A pin changes only just after a ref_clk edge, or towards its reset value while core_rst_n is low, and CFG
    // only after a cycle with RESET high. Each change is kept with the number of the edge before it.
    localparam real PIN_DELAY = 0.5;
    localparam [7:0] RESET_MULTIPLIER = 8'd8;
    localparam integer PLL_RESET_EDGES = 3;
    localparam integer RELEASE_EDGES = 3;
    localparam integer BYPASS_EDGES = 2;
    localparam integer TEST_RESET_EDGES = 3;
    localparam integer TEST_CONFIGURATION_EDGES = 4;
    localparam integer EXIT_CONFIGURATION_EDGES = 3;

    integer    reference_edges;
    realtime   reference_edge_time;
    reg        reset_before_edge;
    reg        bypass_seen;
    reg        reset_seen;
    reg  [7:0] configuration_seen;
    integer    bypass_edge;
    integer    reset_edge;
    integer    configuration_edge;
    integer    pin_events;

    always @(posedge ref_clk) begin
        reference_edges = reference_edges + 1;
        reference_edge_time = $realtime;
        reset_before_edge = reset_seen;
    end

    task pin_fault(input [8*64-1:0] what);
        begin
            pin_events = pin_events + 1;
            if (pin_events <= 10) begin
                $display("FAIL %0.3f ns: PLL pin %0s, BYPASS=%b RESET=%b CFG=%0d after BYPASS=%b RESET=%b CFG=%0d",
                         $realtime, what, pll_bypass, pll_reset, pll_configuration, bypass_seen, reset_seen, configuration_seen);
            end
        end
    endtask

    always @(pll_bypass or pll_reset or pll_configuration) begin
        if (core_rst_n === 1'b0) begin
            if ((pll_bypass !== bypass_seen && pll_bypass !== 1'b0) || (pll_reset !== reset_seen && pll_reset !== 1'b1)
                || (pll_configuration !== configuration_seen
                    && ((pll_configuration ^ configuration_seen) & (pll_configuration ^ RESET_MULTIPLIER)) !== 8'd0)) begin
                pin_fault("changed to other than its reset value while core_rst_n is low");
            end
        end else if (core_rst_n === 1'b1) begin
            if ($realtime - reference_edge_time > PIN_DELAY) begin
                pin_fault("changed between ref_clk edges");
            end
            if (pll_configuration !== configuration_seen && reset_before_edge !== 1'b1) begin
                pin_fault("CFG changed after a cycle with RESET low");
            end
        end
        if (pll_bypass !== bypass_seen) begin
            bypass_edge = reference_edges;
        end
        if (pll_reset !== reset_seen) begin
            reset_edge = reference_edges;
        end
        if (pll_configuration !== configuration_seen) begin
            configuration_edge = reference_edges;
        end
        bypass_seen = pll_bypass;
        reset_seen = pll_reset;
        configuration_seen = pll_configuration;
    end

    // apb accesses
    // Inputs change at the falling edge, and the outputs are read just before the rising edge that
    // completes the access.
    integer faults;
    integer write_edges;
    reg     back_to_back;
    reg [31:0] read_data;
    reg        read_error;

    // back_to_back starts the access at the falling edge that ended the one before
    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            if (!back_to_back) begin
                @(negedge apb_pclk);
            end
            back_to_back = 1'b0;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(negedge apb_pclk);
            apb_penable = 1'b1;
            wait_cycles = 0;
            #(HALF_PERIOD - 0.1);
            while (apb_pready !== 1'b1) begin
                if (apb_pready !== 1'b0) begin
                    faults = faults + 1;
                    $display("FAIL %0.3f ns: apb_pready is %b during an access", $realtime, apb_pready);
                end
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > POLL_LIMIT) begin
                    $fatal(1, "apb access to 0x%03h never completed", address);
                end
                @(posedge apb_pclk);
                #(2 * HALF_PERIOD - 0.1);
            end
            read_data = apb_prdata;
            read_error = apb_pslverr;
            write_edges = reference_edges;
            if (^{apb_pslverr, write ? 32'd0 : apb_prdata} === 1'bx) begin
                faults = faults + 1;
                $display("FAIL %0.3f ns: %0s of 0x%03h completes with prdata=%h pslverr=%b",
                         $realtime, write ? "write" : "read", address, apb_prdata, apb_pslverr);
            end
            @(negedge apb_pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    // status
    reg [31:0] status;

    task read_status;
        begin
            apb_access(1'b0, ADDRESS_STATUS, 32'd0);
            status = read_data;
        end
    endtask

    // polls STATUS until the field under mask reads value
    task wait_status(input [31:0] mask, input [31:0] value, input [8*64-1:0] what);
        integer polls;
        begin
            polls = 0;
            read_status;
            while ((status & mask) !== value) begin
                polls = polls + 1;
                if (polls > POLL_LIMIT) begin
                    faults = faults + 1;
                    $display("FAIL %0.3f ns: STATUS is %h, still waiting for %0s", $realtime, status, what);
                    disable wait_status;
                end
                read_status;
            end
        end
    endtask

    task expect_value(input [31:0] seen, input [31:0] wanted, input [8*64-1:0] what);
        begin
            if (seen !== wanted) begin
                faults = faults + 1;
                $display("FAIL %0.3f ns: %0s is %h, expected %h", $realtime, what, seen, wanted);
            end
        end
    endtask

    // PLL pin values and edge counts
    task expect_pins(input bypass, input reset, input [7:0] configuration, input [8*64-1:0] what);
        begin
            if (pll_bypass !== bypass || pll_reset !== reset || pll_configuration !== configuration) begin
                faults = faults + 1;
                $display("FAIL %0.3f ns: PLL pins %0s are BYPASS=%b RESET=%b CFG=%0d, expected %b %b %0d",
                         $realtime, what, pll_bypass, pll_reset, pll_configuration, bypass, reset, configuration);
            end
        end
    endtask

    // the last change of a pin came on edge count of a change whose first edge is first
    task expect_edge(input integer changed, input integer first, input integer count, input [8*64-1:0] what);
        begin
            if (changed !== first + count - 1) begin
                faults = faults + 1;
                $display("FAIL %0.3f ns: %0s came on ref_clk edge %0d, expected %0d", $realtime, what, changed - first + 1, count);
            end
        end
    endtask

    task wait_edges(input integer number);
        begin
            while (reference_edges < number) begin
                @(posedge ref_clk);
                #(PIN_DELAY);
            end
        end
    endtask

    // changed at a falling edge of ref_clk, so that the counts are exact
    task set_test_mode(input value, output integer first);
        begin
            @(negedge ref_clk);
            test_mode = value;
            first = reference_edges + 1;
        end
    endtask

    // resets
    task reset_both;
        integer first;
        begin
            core_rst_n = 1'b0;
            apb_presetn = 1'b0;
            #(CHECK_START);
            checking = 1'b1;
            expect_pins(1'b0, 1'b1, RESET_MULTIPLIER, "in reset");
            #(RESET_LENGTH - CHECK_START);
            core_rst_n = 1'b1;
            apb_presetn = 1'b1;
            if (reference_running) begin
                first = reference_edges + 1;
                wait_edges(first + RELEASE_EDGES - 1);
                expect_edge(reset_edge, first, RELEASE_EDGES, "the fall of RESET after core_rst_n rose");
            end
        end
    endtask

    // the multiplier changed as software does it
    task change_multiplier(input [7:0] value);
        integer first;
        begin
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd1);
            first = write_edges + 1;
            wait_edges(first + PLL_RESET_EDGES - 1);
            expect_edge(reset_edge, first, PLL_RESET_EDGES, "the rise of RESET after pll_reset was set");
            wait_status(32'h1, 32'h0, "lock to fall");
            apb_access(1'b1, ADDRESS_PLL_CONFIG, {24'd0, value});
            expect_value(read_error, 0, "pslverr of the PLL_CONFIG write");
            first = write_edges + 1;
            wait_edges(first);
            expect_edge(configuration_edge, first, 1, "the change of CFG after PLL_CONFIG was written");
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd0);
            first = write_edges + 1;
            wait_edges(first + PLL_RESET_EDGES - 1);
            expect_edge(reset_edge, first, PLL_RESET_EDGES, "the fall of RESET after pll_reset was cleared");
            wait_status(32'h7, 32'h3, "lock, core_ready and idle after a multiplier change");
            expect_pins(1'b0, 1'b0, value, "with the PLL running");
        end
    endtask

    // scenarios
    // locked: both resets, lock, row clear and one mailbox command, then the PLL pins through a multiplier
    // change, test mode and core resets. held: software sets pll_reset before the first lock, so the core
    // domain stays in reset, then clears it again. no_reference: ref_clk never runs, so the PLL never
    // starts. late_reference: ref_clk starts only after both resets.
    reg [8*16-1:0] scenario;
    reg [8*16-1:0] level;

    task run_locked;
        integer first;
        integer stopped_edges;
        begin
            reset_both;
            wait_status(32'h3, 32'h3, "lock and core_ready");
            expect_value({28'd0, ing_ready}, 32'hF, "ing_ready after the row clear");
            apb_access(1'b1, ADDRESS_COMMAND, 32'h0000_0054);
            expect_value(read_error, 0, "pslverr of the command write");
            wait_status(32'h4, 32'h0, "busy to fall");
            apb_access(1'b0, ADDRESS_RESULT_LO, 32'd0);
            apb_access(1'b0, ADDRESS_RESULT_HI, 32'd0);
            repeat (20) begin
                read_status;
            end
            expect_value(status, 32'h3, "STATUS after the command");

            // test mode entered and left alone, then a core reset
            change_multiplier(8'd4);
            set_test_mode(1'b1, first);
            wait_edges(first + TEST_CONFIGURATION_EDGES - 1);
            expect_edge(bypass_edge, first, BYPASS_EDGES, "the rise of BYPASS after test_mode rose");
            expect_edge(reset_edge, first, TEST_RESET_EDGES, "the rise of RESET after test_mode rose");
            expect_edge(configuration_edge, first, TEST_CONFIGURATION_EDGES, "CFG 8 after test_mode rose");
            expect_pins(1'b1, 1'b1, RESET_MULTIPLIER, "in test mode");
            set_test_mode(1'b0, first);
            wait_edges(first + 20);
            expect_edge(bypass_edge, first, BYPASS_EDGES, "the fall of BYPASS after test_mode fell");
            expect_edge(configuration_edge, first, EXIT_CONFIGURATION_EDGES, "CFG from PLL_CONFIG after test_mode fell");
            expect_value(reset_edge < first, 1, "RESET unchanged after test_mode fell");
            expect_pins(1'b0, 1'b1, 8'd4, "20 edges after test mode");
            @(negedge ref_clk);
            core_rst_n = 1'b0;
            #(PIN_DELAY);
            expect_pins(1'b0, 1'b1, RESET_MULTIPLIER, "just after core_rst_n fell");
            #(RESET_LENGTH - PIN_DELAY);
            core_rst_n = 1'b1;
            first = reference_edges + 1;
            wait_edges(first + RELEASE_EDGES - 1);
            expect_edge(reset_edge, first, RELEASE_EDGES, "the fall of RESET after core_rst_n rose");
            wait_status(32'h7, 32'h3, "lock, core_ready and idle after test mode");

            // test mode left through a core reset that falls with ref_clk stopped just after BYPASS rose
            change_multiplier(8'd4);
            set_test_mode(1'b1, first);
            wait_edges(first + BYPASS_EDGES - 1);
            reference_running = 1'b0;
            expect_pins(1'b1, 1'b0, 8'd4, "with ref_clk stopped after BYPASS rose");
            #(6 * HALF_PERIOD);
            stopped_edges = reference_edges;
            core_rst_n = 1'b0;
            #(PIN_DELAY);
            expect_pins(1'b0, 1'b1, RESET_MULTIPLIER, "just after core_rst_n fell with ref_clk stopped");
            #(RESET_LENGTH / 2.0);
            test_mode = 1'b0;
            expect_value(reference_edges, stopped_edges, "ref_clk edges while it was stopped");
            reference_running = 1'b1;
            repeat (5) begin
                @(negedge ref_clk);
            end
            core_rst_n = 1'b1;
            first = reference_edges + 1;
            wait_edges(first + RELEASE_EDGES - 1);
            expect_edge(reset_edge, first, RELEASE_EDGES, "the fall of RESET after core_rst_n rose");
            wait_status(32'h7, 32'h3, "lock, core_ready and idle after ref_clk stopped");
            expect_pins(1'b0, 1'b0, RESET_MULTIPLIER, "at the end");
        end
    endtask

    task run_held;
        integer reads;
        integer first;
        begin
            reset_both;
            repeat (3) begin
                @(posedge apb_pclk);
            end
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd1);
            expect_value(read_error, 0, "pslverr of the pll_reset write");
            first = write_edges + 1;

            // PLL_CONFIG written before RESET is high, which CFG takes only on the edge after
            back_to_back = 1'b1;
            apb_access(1'b1, ADDRESS_PLL_CONFIG, 32'd4);
            expect_value(read_error, 0, "pslverr of the PLL_CONFIG write");
            wait_edges(first + PLL_RESET_EDGES);
            expect_edge(reset_edge, first, PLL_RESET_EDGES, "the rise of RESET after pll_reset was set");
            expect_edge(configuration_edge, first, PLL_RESET_EDGES + 1, "the change of CFG after PLL_CONFIG was written");
            for (reads = 0; reads < 100; reads = reads + 1) begin
                read_status;
                expect_value(status, 32'h4, "STATUS with the PLL held");
            end
            apb_access(1'b1, ADDRESS_COMMAND, 32'h0000_0054);
            expect_value(read_error, 1, "pslverr of a command write while busy");
            expect_value({28'd0, ing_ready, cpl_valid, ack_valid}, 0, "port valids and readies with the PLL held");
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd0);
            first = write_edges + 1;
            wait_edges(first + PLL_RESET_EDGES - 1);
            expect_edge(reset_edge, first, PLL_RESET_EDGES, "the fall of RESET after pll_reset was cleared");
            wait_status(32'h7, 32'h3, "lock, core_ready and idle");
            expect_pins(1'b0, 1'b0, 8'd4, "at the end");
        end
    endtask

    task run_no_reference;
        integer reads;
        begin
            reference_running = 1'b0;
            reset_both;
            for (reads = 0; reads < 100; reads = reads + 1) begin
                read_status;
                expect_value(status, 32'h4, "STATUS without a reference");
            end
            expect_value({28'd0, ing_ready, cpl_valid, ack_valid}, 0, "port valids and readies without a reference");
        end
    endtask

    task run_late_reference;
        begin
            reference_running = 1'b0;
            reset_both;
            #(REFERENCE_DELAY);
            expect_value(reference_edges, 0, "ref_clk edges before ref_clk starts");
            expect_pins(1'b0, 1'b1, RESET_MULTIPLIER, "before ref_clk starts");
            reference_running = 1'b1;
            wait_edges(RELEASE_EDGES);
            expect_edge(reset_edge, 1, RELEASE_EDGES, "the fall of RESET on a late ref_clk");
            wait_status(32'h7, 32'h3, "lock, core_ready and idle");
        end
    endtask

    initial begin
        reference_running = 1'b1;
        test_mode = 1'b0;
        back_to_back = 1'b0;
        checking = 1'b0;
        unknown_events = 0;
        faults = 0;
        pin_events = 0;
        reference_edges = 0;
        reference_edge_time = 0.0;
        bypass_edge = 0;
        reset_edge = 0;
        configuration_edge = 0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        if (!$value$plusargs("level=%s", level) || !$value$plusargs("scenario=%s", scenario)) begin
            $fatal(1, "no design level or scenario given (+level=NAME +scenario=locked, held, no_reference or late_reference)");
        end

        if (scenario == "locked") begin
            run_locked;
        end else if (scenario == "held") begin
            run_held;
        end else if (scenario == "no_reference") begin
            run_no_reference;
        end else if (scenario == "late_reference") begin
            run_late_reference;
        end else begin
            $fatal(1, "unknown scenario %0s", scenario);
        end

        if (faults != 0 || unknown_events != 0 || pin_events != 0) begin
            $display("CHECK FAILED: %0s %0s, %0d unknown output events, %0d PLL pin events, %0d other faults",
                     level, scenario, unknown_events, pin_events, faults);
            $error("reset outputs failed");
        end else begin
            $display("CHECK PASSED: %0s %0s, no unknown control output from %0.0f to %0.0f ns, PLL pins as specified", level, scenario, CHECK_START, $realtime);
        end
        $finish;
    end

endmodule
