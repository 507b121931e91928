`timescale 1ns/1ps

module reset_outputs_tb;

    localparam real HALF_PERIOD = 5.0;
    localparam real APB_PHASE = 3.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CHECK_START = 30.0;
    localparam integer POLL_LIMIT = 1000;

    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_PLL_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_COMMAND = 12'h010;
    localparam [11:0] ADDRESS_RESULT_LO = 12'h01C;
    localparam [11:0] ADDRESS_RESULT_HI = 12'h020;

    reg         ref_clk;
    reg         reference_running;
    reg         apb_pclk;
    reg         core_rst_n;
    reg         apb_presetn;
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
    wire [74:0] scan_out;

    // no traffic, outputs always ready, test controls low as in function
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
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (75'd0),
        .scan_out     (scan_out)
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

    // unknown control outputs
    reg     checking;
    integer unknown_events;

    always @(checking or ing_ready or cpl_valid or ack_valid or apb_pready or apb_pslverr) begin
        if (checking && ^{ing_ready, cpl_valid, ack_valid, apb_pready, apb_pslverr} === 1'bx) begin
            unknown_events = unknown_events + 1;
            if (unknown_events <= 10) begin
                $display("FAIL %0.3f ns: unknown output ing_ready=%b cpl_valid=%b ack_valid=%b apb_pready=%b apb_pslverr=%b",
                         $realtime, ing_ready, cpl_valid, ack_valid, apb_pready, apb_pslverr);
            end
        end
    end

    // apb accesses
    // Inputs change at the falling edge, and the outputs are read just before the rising edge that
    // completes the access.
    integer faults;
    reg [31:0] read_data;
    reg        read_error;

    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge apb_pclk);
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

    // resets
    task reset_both;
        begin
            core_rst_n = 1'b0;
            apb_presetn = 1'b0;
            #(CHECK_START);
            checking = 1'b1;
            #(RESET_LENGTH - CHECK_START);
            core_rst_n = 1'b1;
            apb_presetn = 1'b1;
        end
    endtask

    // scenarios
    // locked: both resets, lock, row clear and one mailbox command.
    // held: software sets pll_reset before the first lock, so the core domain stays in reset, then
    // clears it again. no_reference: ref_clk never runs, so the PLL never starts.
    reg [8*16-1:0] scenario;
    reg [8*16-1:0] level;

    task run_locked;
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
            expect_value(status, 32'h3, "STATUS at the end");
        end
    endtask

    task run_held;
        integer reads;
        begin
            reset_both;
            repeat (3) begin
                @(posedge apb_pclk);
            end
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd1);
            expect_value(read_error, 0, "pslverr of the pll_reset write");
            for (reads = 0; reads < 100; reads = reads + 1) begin
                read_status;
                expect_value(status, 32'h4, "STATUS with the PLL held");
            end
            apb_access(1'b1, ADDRESS_COMMAND, 32'h0000_0054);
            expect_value(read_error, 1, "pslverr of a command write while busy");
            expect_value({28'd0, ing_ready, cpl_valid, ack_valid}, 0, "port valids and readies with the PLL held");
            apb_access(1'b1, ADDRESS_PLL_CONTROL, 32'd0);
            wait_status(32'h7, 32'h3, "lock, core_ready and idle");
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

    initial begin
        reference_running = 1'b1;
        checking = 1'b0;
        unknown_events = 0;
        faults = 0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        if (!$value$plusargs("level=%s", level) || !$value$plusargs("scenario=%s", scenario)) begin
            $fatal(1, "no design level or scenario given (+level=NAME +scenario=locked, held or no_reference)");
        end

        if (scenario == "locked") begin
            run_locked;
        end else if (scenario == "held") begin
            run_held;
        end else if (scenario == "no_reference") begin
            run_no_reference;
        end else begin
            $fatal(1, "unknown scenario %0s", scenario);
        end

        if (faults != 0 || unknown_events != 0) begin
            $display("CHECK FAILED: %0s %0s, %0d unknown output events, %0d other faults", level, scenario, unknown_events, faults);
            $error("reset outputs failed");
        end else begin
            $display("CHECK PASSED: %0s %0s, no unknown control output from %0.0f to %0.0f ns", level, scenario, CHECK_START, $realtime);
        end
        $finish;
    end

endmodule
