`timescale 1ns/1ps

module mailbox_idle_tb;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS = 12'h004;
  localparam bit [11:0] ADDRESS_PLL_CONTROL = 12'h008;
  localparam bit [11:0] ADDRESS_PLL_CONFIG = 12'h00C;
  localparam bit [11:0] ADDRESS_COMMAND = 12'h010;
  localparam bit [11:0] ADDRESS_ARG0 = 12'h014;
  localparam bit [11:0] ADDRESS_ARG1 = 12'h018;
  localparam bit [11:0] ADDRESS_RESULT_LO = 12'h01C;
  localparam bit [11:0] ADDRESS_RESULT_HI = 12'h020;

  localparam int LOCK = 0;
  localparam int READY = 1;
  localparam int BUSY = 2;
  localparam int ABORTED = 3;

  localparam bit [2:0] OP_OPEN = 3'd1;
  localparam bit [2:0] OP_CLOSE = 3'd3;
  localparam bit [2:0] OP_READ_CONTEXT = 3'd4;
  localparam bit [2:0] OP_READ_COUNTER = 3'd7;
  localparam bit [31:0] COUNTER_COMMANDS = 32'd7;
  localparam bit [31:0] ALL_PATHS = 32'hF;

  // The APB clock is 0.01 ns slower than the reference, so that the mailbox handshake drifts through
  // every phase of core_clk over the run.
  localparam real REF_PERIOD_NS = 10.0;
  localparam real APB_PERIOD_NS = 10.01;
  localparam real APB_PHASE_NS = 3.1;
  localparam real RESET_NS = 40.0;
  localparam real EDGE_MARGIN_NS = 0.05;
  localparam int WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 400;
  localparam int SHOWN_FINDINGS = 10;
  localparam real WATCHDOG_US = 2000.0;

  // every case runs at 800 and 400 MHz, and the commands at each multiplier between
  localparam int MULTIPLIERS[5] = '{8, 7, 6, 5, 4};
  localparam int COMMAND_ROUNDS = 192;
  localparam int APB_RESET_STEPS = 64;
  localparam real APB_RESET_FIRST_NS = 2.0;
  localparam real APB_RESET_STEP_NS = 0.93;
  localparam int SLOT_CONNECTIONS = 16;
  localparam int SLOT_RECORDS = 256;
  localparam int SLOT_COMMANDS = 96;
  localparam int FLOOD_CONNECTION = 200;
  localparam int CLOSE_STEPS = 4;
  localparam int CLOSE_RECORDS = 24;
  localparam int CLOSE_HOLD_READS = 40;
  localparam int CORE_RESET_STEPS = 32;
  localparam real CORE_RESET_FIRST_NS = 2.0;
  localparam real CORE_RESET_STEP_NS = 1.9;

  // ports
  logic ref_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [3:0] ing_valid = '0;
  wire [3:0] ing_ready;
  logic [511:0] ing_data = '0;
  wire cpl_valid;
  logic cpl_ready = 1'b1;
  wire [63:0] cpl_data;
  wire ack_valid;
  logic ack_ready = 1'b1;
  wire [63:0] ack_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire core_clk_out;
  wire [74:0] scan_out;

  rob_top dut (
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ref_clk(ref_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(75'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  int apb_cycle = 0;
  realtime apb_rise = 0.0;
  realtime core_rise = 0.0;
  int multiplier = 8;
  real core_period = REF_PERIOD_NS / 8.0;

  always @(posedge apb_pclk) begin
    apb_cycle++;
    apb_rise = $realtime;
  end

  always @(posedge core_clk_out)
    core_rise = $realtime;

  // results
  string level = "rtl";
  string case_label = "bring_up";
  int case_findings = 0;
  int cases_run = 0;
  int cases_failed = 0;
  string failed_labels = "";

  function automatic void finding(string text);
    case_findings++;
    if (case_findings <= SHOWN_FINDINGS)
      $display("FAIL case %0s: %0s (apb_clk cycle %0d)", case_label, text, apb_cycle);
  endfunction

  function automatic void stop(string text);
    finding(text);
    $display("CHECK FAILED: %0s, the bench stopped in case %0s: %0s", level, case_label, text);
    $finish;
  endfunction

  function automatic void start_case(string label);
    case_label = label;
    case_findings = 0;
  endfunction

  function automatic void end_case(string title, string summary);
    cases_run++;
    if (case_findings == 0) begin
      $display("PASS case %0s (%0s): %0s", case_label, title, summary);
    end else begin
      cases_failed++;
      failed_labels = (failed_labels == "") ? case_label : {failed_labels, " ", case_label};
      $display("FAIL case %0s (%0s): %0d findings; %0s", case_label, title, case_findings, summary);
    end
  endfunction

  // mailbox state inside the core and core_idle as the APB domain sees it, reported and never judged
  int pending_cycles = 0;
  int idle_pending_cycles = 0;
  int idle_pending_samples = 0;
  int long_pending = 0;
  int pending_run = 0;
  bit apb_idle_seen = 1'b1;

  always @(posedge core_clk_out) begin
    if (dut.u_mailbox.pending != 4'b0000) begin
      pending_cycles++;
      pending_run++;
      if (dut.u_mailbox.idle_flag === 1'b1)
        idle_pending_cycles++;
    end else begin
      if (pending_run > 1)
        long_pending++;
      pending_run = 0;
    end
  end

  always @(posedge apb_pclk) begin
    if (dut.u_mailbox.pending != 4'b0000 && dut.u_mailbox.idle_flag === 1'b1 && dut.core_active === 1'b1)
      idle_pending_samples++;
    if (dut.u_apb_regs.core_idle !== apb_idle_seen) begin
      apb_idle_seen = dut.u_apb_regs.core_idle;
      $display("PROBE %0d core_idle %b", apb_cycle, apb_idle_seen);
    end
  end

  // ingress on lane 0 and the output ports
  // Every access and output word is traced, so that the runs of two RTL versions can be compared line by
  // line. While flood is set, lane 0 carries records for a closed connection of bank 0 in every cycle.
  bit [127:0] lane_queue[$];
  bit flood = 1'b0;
  int cpl_words = 0;
  int ack_words = 0;

  always @(posedge core_clk_out) begin
    if (cpl_valid && cpl_ready) begin
      cpl_words++;
      $display("TRACE completion %h", cpl_data);
    end
    if (ack_valid && ack_ready) begin
      ack_words++;
      $display("TRACE acknowledgment %h", ack_data);
    end
    if (ing_valid[0] && ing_ready[0])
      void'(lane_queue.pop_front());
    if (flood && lane_queue.size() < 4)
      push(FLOOD_CONNECTION, 0, 0, 0);
    ing_valid[0] <= (lane_queue.size() != 0);
    if (lane_queue.size() != 0)
      ing_data[127:0] <= lane_queue[0];
  end

  function automatic void push(int connection, int path, bit [31:0] segment, bit [31:0] path_seq);
    bit [127:0] data;
    data = '0;
    data[31:0] = segment;
    data[63:32] = path_seq;
    data[72:64] = connection[8:0];
    data[74:73] = path[1:0];
    lane_queue.push_back(data);
  endfunction

  // reset pulses, with both edges kept clear of the clock edges where the bench and the synchronizers sample
  int apb_resets = 0;

  function automatic bit near_edge(realtime rise, real period);
    real since;
    since = $realtime - rise;
    return since < EDGE_MARGIN_NS || (since <= period && period - since < EDGE_MARGIN_NS);
  endfunction

  task automatic clear_of_edges();
    for (int tries = 0; tries < 40; tries++) begin
      if (!near_edge(apb_rise, APB_PERIOD_NS) && !near_edge(core_rise, core_period))
        break;
      #0.1;
    end
  endtask

  bit [31:0] arg0_written = 0;
  bit [31:0] arg1_written = 0;
  int commands_seen[4];

  task automatic apb_reset_pulse();
    clear_of_edges();
    apb_presetn = 1'b0;
    apb_resets++;
    $display("TRACE %0d apb reset", apb_cycle);
    #(RESET_NS);
    clear_of_edges();
    apb_presetn = 1'b1;
    arg0_written = 0;
    arg1_written = 0;
  endtask

  task automatic core_reset_pulse();
    clear_of_edges();
    core_rst_n = 1'b0;
    $display("TRACE %0d core reset", apb_cycle);
    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
    multiplier = 8;
    core_period = REF_PERIOD_NS / 8.0;
    for (int bank = 0; bank < 4; bank++)
      commands_seen[bank] = 0;
  endtask

  // APB
  // An access that meets the assertion of apb_presetn is cut: it never completes, and the bench
  // drops it at the next falling edge.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error, output bit cut);
    int resets;
    int waits;
    @(negedge apb_pclk);
    resets = apb_resets;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    read_data = '0;
    error = 1'b0;
    cut = 1'b0;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_resets != resets || !apb_presetn) begin
        cut = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT)
        stop($sformatf("apb_pready stayed low for %0d cycles at address %h", waits, address));
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cut)
      $display("TRACE %0d cut %0s %h", apb_cycle, write ? "write" : "read", address);
    else
      $display("TRACE %0d %0s %h %h %0d", apb_cycle, write ? "write" : "read", address,
               write ? write_data : read_data, error);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit cut;
    apb_access(1'b0, address, 32'd0, data, error, cut);
    if (cut)
      finding($sformatf("read of %h cut with no APB reset", address));
    else if (error)
      finding($sformatf("read of %h refused with pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    bit cut;
    apb_access(1'b1, address, data, unused, error, cut);
    if (cut)
      finding($sformatf("write of %h cut with no APB reset", address));
  endtask

  function automatic bit [31:0] command_word(bit [2:0] op, int connection);
    return {19'd0, connection[8:0], 1'b0, op};
  endfunction

  task automatic write_arguments(bit [31:0] argument0, bit [31:0] argument1);
    bit error;
    if (argument0 != arg0_written) begin
      apb_write(ADDRESS_ARG0, argument0, error);
      if (error)
        finding("a write to MBX_ARG0 refused while the mailbox was idle");
      arg0_written = argument0;
    end
    if (argument1 != arg1_written) begin
      apb_write(ADDRESS_ARG1, argument1, error);
      if (error)
        finding("a write to MBX_ARG1 refused while the mailbox was idle");
      arg1_written = argument1;
    end
  endtask

  // A write to MBX_ARG0, then STATUS. busy only falls between writes, so a STATUS that still reads busy
  // means that busy was set when the write was decoded.
  int busy_writes = 0;

  task automatic write_while_busy(string when);
    bit [31:0] status;
    bit [31:0] value;
    bit error;
    apb_write(ADDRESS_ARG0, 32'hA5A5_0000 | busy_writes, error);
    apb_read(ADDRESS_STATUS, status);
    apb_read(ADDRESS_ARG0, value);
    if (status[BUSY] && !error)
      finding($sformatf("a write to MBX_ARG0 %0s was taken without pslverr while busy", when));
    if ((status[BUSY] || error) && value != arg0_written)
      finding($sformatf("a write to MBX_ARG0 %0s changed it to %h while busy", when, value));
    arg0_written = value;
    busy_writes++;
  endtask

  // STATUS until busy falls
  task automatic wait_not_busy(output bit [31:0] status, input string when);
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT)
        stop($sformatf("busy still set %0d reads %0s", polls, when));
    end while (status[BUSY]);
  endtask

  task automatic read_result(output bit [63:0] result);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(ADDRESS_RESULT_LO, low);
    apb_read(ADDRESS_RESULT_HI, high);
    result = {high, low};
  endtask

  // a command with STATUS read in every access from its write until busy falls, and a write to
  // MBX_ARG0 while busy if asked
  task automatic command(input bit [2:0] op, input int connection, input bit [31:0] argument0,
                         input bit [31:0] argument1, input bit try_write, output bit [63:0] result);
    bit [31:0] status;
    bit error;
    write_arguments(argument0, argument1);
    apb_write(ADDRESS_COMMAND, command_word(op, connection), error);
    if (error)
      finding($sformatf("command %0d for connection %0d refused with pslverr while the mailbox was idle", op, connection));
    apb_read(ADDRESS_STATUS, status);
    if (!status[BUSY])
      finding($sformatf("STATUS %h right after a command write, without busy", status));
    if (try_write && status[BUSY])
      write_while_busy("during a command");
    wait_not_busy(status, "after a command write");
    if (status[ABORTED])
      finding($sformatf("aborted set after command %0d with no reset", op));
    read_result(result);
  endtask

  task automatic read_commands(int bank, output bit [63:0] result);
    command(OP_READ_COUNTER, bank, COUNTER_COMMANDS, arg1_written, 1'b0, result);
  endtask

  task automatic wait_core_ready(string when);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT)
        stop($sformatf("core_ready low %0d reads %0s, STATUS %h", polls, when, status));
    end while (!(status[LOCK] && status[READY] && !status[BUSY]));
  endtask

  // cases
  bit [63:0] contexts[4];

  // one open connection in every bank, after a reset of the core domain
  task automatic open_connections();
    bit [63:0] result;
    for (int bank = 0; bank < 4; bank++) begin
      command(OP_OPEN, 4 + bank, 32'h5A00_0000 + 32'h100 * bank, ALL_PATHS, 1'b0, result);
      if (result != 0)
        finding($sformatf("open of connection %0d gave %h", 4 + bank, result));
      commands_seen[bank]++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      command(OP_READ_CONTEXT, 4 + bank, arg0_written, arg1_written, 1'b0, contexts[bank]);
      if (contexts[bank][38] != 1'b1 || contexts[bank][31:0] != 32'h5A00_0000 + 32'h100 * bank)
        finding($sformatf("connection %0d context %h after its open", 4 + bank, contexts[bank]));
      commands_seen[bank]++;
    end
  endtask

  // the multiplier changed as software does it, which resets the core domain
  task automatic set_multiplier(int value);
    bit [31:0] status;
    bit error;
    int polls;
    apb_write(ADDRESS_PLL_CONTROL, 32'd1, error);
    if (error)
      finding("a write setting pll_reset refused with pslverr");
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT)
        stop("pll_lock still high after pll_reset was set");
    end while (status[LOCK]);
    apb_write(ADDRESS_PLL_CONFIG, value, error);
    if (error)
      finding($sformatf("a write of multiplier %0d refused with pslverr", value));
    apb_write(ADDRESS_PLL_CONTROL, 32'd0, error);
    if (error)
      finding("a write clearing pll_reset refused with pslverr");
    multiplier = value;
    core_period = REF_PERIOD_NS / value;
    wait_core_ready($sformatf("after the multiplier became %0d", value));
    for (int bank = 0; bank < 4; bank++)
      commands_seen[bank] = 0;
  endtask

  task automatic bring_up();
    bit [31:0] id;
    start_case("bring_up");
    #100.0;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_core_ready("after power-up");
    apb_read(ADDRESS_ID, id);
    if (id[31:8] != 24'h524F42)
      finding($sformatf("ID reads %h", id));
    open_connections();
    if (case_findings != 0)
      stop("bring-up failed");
  endtask

  task automatic run_commands();
    bit [63:0] result;
    int bank;
    int writes_before;
    start_case($sformatf("commands_%0d", multiplier));
    writes_before = busy_writes;
    for (int round = 0; round < COMMAND_ROUNDS; round++) begin
      bank = round % 4;
      command(OP_READ_COUNTER, bank, COUNTER_COMMANDS, arg1_written, round % 3 == 1, result);
      if (result != commands_seen[bank])
        finding($sformatf("read_counter of the commands of bank %0d gave %h, expected %0d", bank, result, commands_seen[bank]));
      commands_seen[bank]++;
      repeat ((round * 7) % 4)
        @(posedge apb_pclk);
    end
    end_case($sformatf("commands with STATUS read in every access, core_clk %0d MHz", 100 * multiplier),
             $sformatf("%0d commands, %0d writes while busy", COMMAND_ROUNDS, busy_writes - writes_before));
  endtask

  // Completions of more connections than the merge buffer holds, with the outputs stalled, leave pending
  // bits in bank 0, so that it lowers req_ready for a report slot every 14 cycles while records arrive
  // in every cycle. A command that meets such a slot stays pending for two cycles.
  task automatic run_report_slot();
    bit [63:0] result;
    int connection;
    int long_before;
    start_case($sformatf("report_slot_%0d", multiplier));
    long_before = long_pending;
    for (int k = 0; k < SLOT_CONNECTIONS; k++) begin
      connection = 64 + 4 * k;
      command(OP_OPEN, connection, 32'h100, ALL_PATHS, 1'b0, result);
      if (result != 0)
        finding($sformatf("open of connection %0d gave %h", connection, result));
      commands_seen[0]++;
    end
    cpl_ready = 1'b0;
    ack_ready = 1'b0;
    for (int n = 0; n < SLOT_RECORDS; n++)
      push(64 + 4 * (n % SLOT_CONNECTIONS), 0, 32'h100 + n / SLOT_CONNECTIONS, n / SLOT_CONNECTIONS);
    while (lane_queue.size() != 0)
      @(posedge core_clk_out);
    flood = 1'b1;
    for (int round = 0; round < SLOT_COMMANDS; round++) begin
      command(OP_READ_COUNTER, 0, COUNTER_COMMANDS, arg1_written, round % 3 == 1, result);
      if (result != commands_seen[0])
        finding($sformatf("read_counter of the commands of bank 0 gave %h, expected %0d", result, commands_seen[0]));
      commands_seen[0]++;
      repeat (round % 3)
        @(posedge apb_pclk);
    end
    flood = 1'b0;
    while (lane_queue.size() != 0)
      @(posedge core_clk_out);
    cpl_ready = 1'b1;
    ack_ready = 1'b1;
    repeat (2000)
      @(posedge core_clk_out);
    end_case($sformatf("commands beside report slots, core_clk %0d MHz", 100 * multiplier),
             $sformatf("%0d commands, %0d of them pending for more than one cycle", SLOT_COMMANDS, long_pending - long_before));
  endtask

  task automatic run_apb_reset();
    bit [31:0] status;
    bit [31:0] data;
    bit [63:0] result;
    bit error;
    bit cut;
    int bank;
    int ran;
    int cut_writes;
    int executed;
    real offset;
    start_case($sformatf("apb_reset_%0d", multiplier));
    cut_writes = 0;
    executed = 0;
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      bank = step % 4;
      offset = APB_RESET_FIRST_NS + step * APB_RESET_STEP_NS;
      fork
        apb_access(1'b1, ADDRESS_COMMAND, command_word(OP_READ_CONTEXT, 4 + bank), data, error, cut);
        begin
          @(negedge apb_pclk);
          #(offset);
          apb_reset_pulse();
        end
      join
      if (!cut && error)
        finding("a command write refused with pslverr while the mailbox was idle");

      // the first access after the reset waits for apb_pready
      apb_read(ADDRESS_STATUS, status);
      if (!status[LOCK] || status[ABORTED])
        finding($sformatf("STATUS %h after an APB reset alone", status));
      if (status[BUSY])
        write_while_busy("after an APB reset");
      wait_not_busy(status, "after an APB reset");
      if (status[ABORTED])
        finding($sformatf("aborted set after an APB reset alone, STATUS %h", status));
      read_result(result);
      if (result != 0)
        finding($sformatf("MBX_RESULT reads %h after an APB reset, which discards the result", result));

      // the next command returns its own result and shows whether the cut one ran
      read_commands(bank, result);
      ran = int'(result) - commands_seen[bank];
      if (result == contexts[bank])
        finding($sformatf("the command after an APB reset %0.3f ns into a read_context returned the read_context result", offset));
      else if (ran < 0 || ran > 1)
        finding($sformatf("bank %0d counted %0d commands for a command cut by an APB reset %0.3f ns into it", bank, ran, offset));
      else if (cut && ran != 0)
        finding($sformatf("a command write cut by an APB reset %0.3f ns into it was executed", offset));
      $display("APB reset %0.3f ns into a read_context: the write %0s, the command %0s",
               offset, cut ? "cut" : "completed", ran != 0 ? "ran" : "did not run");
      cut_writes += cut;
      executed += (ran == 1);
      commands_seen[bank] += ran + 1;
    end
    end_case($sformatf("APB reset across a command's transfer, core_clk %0d MHz", 100 * multiplier),
             $sformatf("%0d resets, %0d writes cut, %0d commands ran", APB_RESET_STEPS, cut_writes, executed));
  endtask

  task automatic run_close_drain();
    bit [31:0] status;
    bit [63:0] result;
    bit error;
    int connection;
    int held;
    int completions;
    int acknowledgments;
    start_case($sformatf("close_drain_%0d", multiplier));
    held = 0;
    completions = cpl_words;
    acknowledgments = ack_words;
    for (int step = 0; step < CLOSE_STEPS; step++) begin
      connection = 8 + 4 * step;
      command(OP_OPEN, connection, 32'h100, ALL_PATHS, 1'b0, result);
      if (result != 0)
        finding($sformatf("open of connection %0d gave %h", connection, result));

      // words of the connection held at stalled outputs
      cpl_ready = 1'b0;
      ack_ready = 1'b0;
      for (int k = 0; k < CLOSE_RECORDS; k++)
        push(connection, 0, 32'h100 + k, k);
      while (lane_queue.size() != 0)
        @(posedge core_clk_out);
      repeat (64)
        @(posedge core_clk_out);

      apb_write(ADDRESS_COMMAND, command_word(OP_CLOSE, connection), error);
      if (error)
        finding("a close refused with pslverr while the mailbox was idle");
      #(30.0 + 17.3 * step);
      apb_reset_pulse();

      // the close cannot finish while the outputs are stalled
      for (int reads = 0; reads < CLOSE_HOLD_READS; reads++) begin
        apb_read(ADDRESS_STATUS, status);
        if (!status[BUSY]) begin
          finding($sformatf("busy fell %0d reads after an APB reset while a close still waited for words at stalled outputs", reads));
          break;
        end
        if (reads == 1)
          write_while_busy("while a close waits");
        held++;
      end
      cpl_ready = 1'b1;
      ack_ready = 1'b1;
      wait_not_busy(status, "after the outputs were released");
      if (status[ABORTED])
        finding($sformatf("aborted set after an APB reset alone, STATUS %h", status));
      read_result(result);
      if (result != 0)
        finding($sformatf("MBX_RESULT reads %h after an APB reset, which discards the result", result));
      command(OP_READ_CONTEXT, connection, arg0_written, arg1_written, 1'b0, result);
      if (result[38])
        finding($sformatf("connection %0d open after its close, context %h", connection, result));
      commands_seen[0] += 3;
    end
    end_case($sformatf("APB reset while a close waits at stalled outputs, core_clk %0d MHz", 100 * multiplier),
             $sformatf("%0d closes, busy read in %0d reads while the outputs were stalled, %0d completions and %0d acknowledgments",
                       CLOSE_STEPS, held, cpl_words - completions, ack_words - acknowledgments));
  endtask

  task automatic run_core_reset();
    bit [31:0] status;
    bit [31:0] data;
    bit [63:0] result;
    bit error;
    bit cut;
    int bank;
    int expected;
    int aborted;
    real offset;
    int pulse_multiplier;
    start_case($sformatf("core_reset_%0d", multiplier));
    pulse_multiplier = multiplier;
    aborted = 0;
    for (int step = 0; step < CORE_RESET_STEPS; step++) begin
      bank = step % 4;
      write_arguments(COUNTER_COMMANDS, arg1_written);
      expected = commands_seen[bank];
      offset = CORE_RESET_FIRST_NS + step * CORE_RESET_STEP_NS;
      fork
        apb_access(1'b1, ADDRESS_COMMAND, command_word(OP_READ_COUNTER, bank), data, error, cut);
        begin
          @(negedge apb_pclk);
          #(offset);
          core_reset_pulse();
        end
      join
      if (cut)
        finding("a command write cut with no APB reset");

      apb_read(ADDRESS_STATUS, status);
      if (!status[BUSY] || status[READY])
        finding($sformatf("STATUS %h right after a core reset, where busy is set and core_ready low", status));
      write_while_busy("during a core reset");
      wait_not_busy(status, "after a core reset");
      wait_core_ready("after a core reset");
      read_result(result);
      if (!error && status[ABORTED] && result != 0)
        finding($sformatf("MBX_RESULT reads %h with aborted set", result));
      else if (!error && !status[ABORTED] && result != expected)
        finding($sformatf("MBX_RESULT reads %h without aborted after a core reset %0.3f ns into a read_counter, expected %0d",
                          result, offset, expected));
      aborted += (!error && status[ABORTED]);

      // the counters restart at the reset, so a command that ran again would show here
      read_commands(bank, result);
      if (result != 0)
        finding($sformatf("bank %0d counted %0d commands after a core reset %0.3f ns into a read_counter", bank, result, offset));
      $display("core reset %0.3f ns into a read_counter: %0s", offset,
               error ? "the write refused" : status[ABORTED] ? "aborted" : "the result returned");
      commands_seen[bank] = 1;
      if (pulse_multiplier != 8)
        set_multiplier(pulse_multiplier);
    end
    open_connections();
    end_case($sformatf("core reset across a command's transfer, core_clk %0d MHz", 100 * pulse_multiplier),
             $sformatf("%0d resets, %0d commands aborted", CORE_RESET_STEPS, aborted));
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level))
      $display("no +level given, results are named %0s", level);
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        stop("watchdog");
      end
    join_none

    bring_up();
    foreach (MULTIPLIERS[index]) begin
      if (MULTIPLIERS[index] != multiplier) begin
        set_multiplier(MULTIPLIERS[index]);
        open_connections();
      end
      run_commands();
      if (MULTIPLIERS[index] == 8 || MULTIPLIERS[index] == 4) begin
        run_report_slot();
        run_apb_reset();
        run_close_drain();
        run_core_reset();
      end
    end

    $display("FIGURE mailbox: %0d core_clk cycles with a command pending, %0d of them with the idle flag set, %0d apb_clk edges sampling that; %0d commands pending longer than one cycle",
             pending_cycles, idle_pending_cycles, idle_pending_samples, long_pending);
    if (cases_failed == 0)
      $display("CHECK PASSED: %0s, %0d cases", level, cases_run);
    else
      $display("CHECK FAILED: %0s, %0d of %0d cases failed (%0s)", level, cases_failed, cases_run, failed_labels);
    $finish;
  end

endmodule
