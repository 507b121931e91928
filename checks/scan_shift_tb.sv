`timescale 1ns/1ps

module scan_shift_tb;

    // scan ports of the level, from its netlist
    localparam integer PORTS = `SCAN_PORTS;
    localparam integer CORE = 0;
    localparam integer APB = 1;
    localparam integer COMPARED = 64;
    localparam integer LONGEST = 4096;
    localparam real HALF_PERIOD = 5.0;

    reg              core_clock;
    reg              apb_clock;
    reg  [PORTS-1:0] scan_in;
    wire [PORTS-1:0] scan_out;

`ifdef ROB_TOP
    wire [3:0]  ing_ready;
    wire        cpl_valid;
    wire [63:0] cpl_data;
    wire        ack_valid;
    wire [63:0] ack_data;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        core_clk_out;

    // The functional inputs rest. Test mode is entered as the specification says: a core reset with
    // test_mode low, then test_mode, then eight ref_clk cycles for the PLL bypass, and core_rst_n stays
    // high from then on, because the reset synchronizers pass it straight through in test mode.
    reg core_reset_n;
    reg test_mode;

    rob_top dut (
        .ing_valid    (4'd0),
        .ing_ready    (ing_ready),
        .ing_data     (512'd0),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (1'b0),
        .cpl_data     (cpl_data),
        .ack_valid    (ack_valid),
        .ack_ready    (1'b0),
        .ack_data     (ack_data),
        .apb_pclk     (apb_clock),
        .apb_presetn  (1'b1),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .ref_clk      (core_clock),
        .core_clk_out (core_clk_out),
        .core_rst_n   (core_reset_n),
        .test_mode    (test_mode),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    wire        req_ready;
    wire        cpl_valid;
    wire [40:0] cpl_data;
    wire        ack_valid;
    wire [42:0] ack_data;
    wire        rsp_valid;
    wire [63:0] rsp_data;

    rob_bank dut (
        .core_clk  (core_clock),
        .rst_n     (1'b1),
        .req_valid (1'b0),
        .req_ready (req_ready),
        .req_data  (76'd0),
        .cpl_valid (cpl_valid),
        .cpl_ready (1'b0),
        .cpl_data  (cpl_data),
        .ack_valid (ack_valid),
        .ack_ready (1'b0),
        .ack_data  (ack_data),
        .rsp_valid (rsp_valid),
        .rsp_data  (rsp_data),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // chain list
    integer chain_count;
    integer in_port [0:PORTS-1];
    integer out_port [0:PORTS-1];
    integer length [0:PORTS-1];
    integer domain [0:PORTS-1];
    integer compared [0:PORTS-1];
    integer wrong [0:PORTS-1];
    integer unknown [0:PORTS-1];
    reg     pattern [0:PORTS-1][0:LONGEST-1];
    integer faults;

    task read_chains;
        reg [1023:0] file_name;
        reg [8*64-1:0] clock_name;
        integer file;
        integer fields;
        integer in_index;
        integer out_index;
        integer flops;
        integer chain;
        reg listed [0:PORTS-1];
        begin
            chain_count = 0;
            for (chain = 0; chain < PORTS; chain = chain + 1) begin
                listed[chain] = 1'b0;
            end
            if (!$value$plusargs("chains=%s", file_name)) begin
                $fatal(1, "no chain list given (+chains=FILE)");
            end
            file = $fopen(file_name, "r");
            if (file == 0) begin
                $fatal(1, "cannot open the chain list %0s", file_name);
            end
            while (!$feof(file)) begin
                fields = $fscanf(file, "scan_in[%d] scan_out[%d] %s %d\n", in_index, out_index, clock_name, flops);
                if (fields == 4) begin
                    if (in_index < 0 || in_index >= PORTS || out_index < 0 || out_index >= PORTS) begin
                        $fatal(1, "chain list names scan_in[%0d] or scan_out[%0d], the design has %0d", in_index, out_index, PORTS);
                    end
                    if (listed[in_index]) begin
                        $fatal(1, "chain list names scan_in[%0d] twice", in_index);
                    end
                    if (flops < 1 || flops + COMPARED > LONGEST) begin
                        $fatal(1, "chain scan_in[%0d] has a length of %0d", in_index, flops);
                    end
                    listed[in_index] = 1'b1;
                    in_port[chain_count] = in_index;
                    out_port[chain_count] = out_index;
                    length[chain_count] = flops;
                    if (clock_name == "apb_pclk") begin
                        domain[chain_count] = APB;
                    end else if (clock_name == "core_clk" || clock_name == "core_clk_out") begin
                        domain[chain_count] = CORE;
                    end else begin
                        $fatal(1, "chain scan_in[%0d] has the unknown clock %0s", in_index, clock_name);
                    end
                    chain_count = chain_count + 1;
                end else if (fields != -1) begin
                    $fatal(1, "unreadable line in the chain list %0s after %0d chains", file_name, chain_count);
                end
            end
            $fclose(file);
            for (chain = 0; chain < PORTS; chain = chain + 1) begin
                if (!listed[chain]) begin
                    $fatal(1, "chain list has no chain from scan_in[%0d]", chain);
                end
            end
        end
    endtask

    // shift of one domain
    // Only the domain's own clock runs, so a flop of the other domain on its chain stops the pattern.
    // A bit enters at a rising edge and leaves a chain of n flops after n edges, inverted n times
    // because the scan flops drive their successors from QN.
    task shift_domain(input integer clock_domain);
        integer longest;
        integer cycle;
        integer chain;
        integer offset;
        reg expected;
        begin
            longest = 0;
            for (chain = 0; chain < chain_count; chain = chain + 1) begin
                if (domain[chain] == clock_domain && length[chain] > longest) begin
                    longest = length[chain];
                end
            end
            for (cycle = 0; cycle < longest + COMPARED; cycle = cycle + 1) begin
                for (chain = 0; chain < chain_count; chain = chain + 1) begin
                    if (domain[chain] == clock_domain) begin
                        pattern[chain][cycle] = $urandom;
                        scan_in[in_port[chain]] = pattern[chain][cycle];
                    end
                end
                #(HALF_PERIOD);
                if (clock_domain == CORE) begin
                    core_clock = 1'b1;
                end else begin
                    apb_clock = 1'b1;
                end
                #(HALF_PERIOD);
                core_clock = 1'b0;
                apb_clock = 1'b0;
                for (chain = 0; chain < chain_count; chain = chain + 1) begin
                    offset = cycle + 1 - length[chain];
                    if (domain[chain] == clock_domain && offset >= 0 && compared[chain] < COMPARED) begin
                        expected = pattern[chain][offset] ^ length[chain][0];
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[out_port[chain]] === 1'bx || scan_out[out_port[chain]] === 1'bz) begin
                            unknown[chain] = unknown[chain] + 1;
                        end else if (scan_out[out_port[chain]] !== expected) begin
                            wrong[chain] = wrong[chain] + 1;
                        end
                    end
                end
            end
        end
    endtask

    integer chain;

    initial begin
        core_clock = 1'b0;
        apb_clock = 1'b0;
        scan_in = {PORTS{1'b0}};
        faults = 0;
        read_chains;
        for (chain = 0; chain < chain_count; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
        end

        #(HALF_PERIOD);
`ifdef ROB_TOP
        core_reset_n = 1'b0;
        test_mode = 1'b0;
        repeat (2) begin
            #(HALF_PERIOD) core_clock = 1'b1;
            #(HALF_PERIOD) core_clock = 1'b0;
        end
        core_reset_n = 1'b1;
        test_mode = 1'b1;
        repeat (8) begin
            #(HALF_PERIOD) core_clock = 1'b1;
            #(HALF_PERIOD) core_clock = 1'b0;
        end
`endif
        shift_domain(CORE);
        shift_domain(APB);

        // results
        for (chain = 0; chain < chain_count; chain = chain + 1) begin
            if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != COMPARED) begin
                faults = faults + 1;
                $display("FAIL scan_in[%0d] to scan_out[%0d], %0d flops on %0s: %0d of %0d bits wrong, %0d unknown",
                         in_port[chain], out_port[chain], length[chain], domain[chain] == APB ? "apb" : "core",
                         wrong[chain], compared[chain], unknown[chain]);
            end else begin
                $display("ok scan_in[%0d] to scan_out[%0d], %0d flops on %0s: %0d bits",
                         in_port[chain], out_port[chain], length[chain], domain[chain] == APB ? "apb" : "core",
                         compared[chain]);
            end
        end
        if (faults != 0) begin
            $display("CHECK FAILED: %0d of %0d chains do not shift", faults, chain_count);
            $error("scan shift failed");
        end else begin
            $display("CHECK PASSED: %0d chains shift %0d bits each after their length", chain_count, COMPARED);
        end
        $finish;
    end

endmodule
