`timescale 1ns/1ps

module report_cutoff_tb;

    localparam real REFERENCE_HALF = 5.0;
    localparam real APB_HALF = 5.0;
    localparam real APB_PERIOD = 10.0;
    localparam real APB_PHASE = 3.0;
    localparam real DRIVE_DELAY = 1.0;
    localparam real READY_LOOK = 0.3;
    localparam real MONITOR_DELAY = 1.6;
    localparam real RESET_LENGTH = 100.0;
    localparam real SAMPLE_DELAY = 0.5;
    localparam real WATCHDOG = 3000000.0;

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_PLL_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_PLL_CONFIG = 12'h00C;
    localparam [11:0] ADDRESS_COMMAND = 12'h010;
    localparam [11:0] ADDRESS_ARG0 = 12'h014;
    localparam [11:0] ADDRESS_ARG1 = 12'h018;
    localparam [11:0] ADDRESS_RESULT_LO = 12'h01C;
    localparam [11:0] ADDRESS_RESULT_HI = 12'h020;

    localparam integer OP_OPEN = 1;
    localparam integer OP_SET_PATH = 2;
    localparam integer OP_CLOSE = 3;
    localparam integer OP_READ_CONTEXT = 4;
    localparam integer OP_READ_PATH = 5;
    localparam integer OP_READ_COUNTER = 7;

    localparam integer PATH_DUPLICATES = 5;
    localparam integer DEFERRED = 6;
    localparam integer COMMANDS = 7;

    localparam integer BOUND_STEP = 16;
    localparam integer BOUND_BASE = 24;
    localparam integer DUPLICATE_LIMIT = 4096;
    localparam integer ANSWER_LIMIT = 4000;
    localparam integer SETTLE_LIMIT = 20000;
    localparam integer QUIET_CYCLES = 48;
    localparam integer POLL_LIMIT = 300;
    localparam integer APB_WAIT_LIMIT = 32;
    localparam integer DOWN_CYCLES = 3;
    localparam integer SHOWN_FINDINGS = 12;
    localparam integer FILLER_LEAD = 20;
    localparam integer FILLER_DEPTH = 4;
    localparam integer SLOT_LIMIT = 64;
    localparam integer HOLD_GAP = 450;
    localparam integer EARLY_LEAD = 6;

    reg          ref_clk;
    reg          apb_pclk;
    reg          core_rst_n;
    reg          apb_presetn;
    reg  [3:0]   ing_valid;
    wire [3:0]   ing_ready;
    reg  [511:0] ing_data;
    wire         cpl_valid;
    reg          cpl_ready;
    wire [63:0]  cpl_data;
    wire         ack_valid;
    reg          ack_ready;
    wire [63:0]  ack_data;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         core_clk_out;

    // the scan ports take the width of each product's top
    rob_top dut (
        .ing_valid    (ing_valid),
        .ing_ready    (ing_ready),
        .ing_data     (ing_data),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (cpl_ready),
        .cpl_data     (cpl_data),
        .ack_valid    (ack_valid),
        .ack_ready    (ack_ready),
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
        .scan_in      ('0),
        .scan_out     ()
    );

    // clocks
    initial begin
        ref_clk = 1'b0;
        forever begin
            #(REFERENCE_HALF);
            ref_clk = ~ref_clk;
        end
    end

    initial begin
        apb_pclk = 1'b0;
        #(APB_PHASE);
        forever begin
            #(APB_HALF);
            apb_pclk = ~apb_pclk;
        end
    end

    // connection state of the bench's model
    reg         open_state [0:511];
    reg [31:0]  base_state [0:511];
    reg [3:0]   mask_state [0:511];
    reg [1:0]   generation_state [0:511];
    reg [255:0] window_state [0:511];
    reg [31:0]  next_seq_state [0:2047];

    // states of each key since its last word, and whether its last state is still owed
    bit [31:0] ack_states [2048][$];
    bit        ack_owed [2048];
    bit [31:0] cpl_states [512][$];
    bit        cpl_owed [512];

    // path duplicates of the running case
    integer duplicate_count;
    integer duplicate_key [0:DUPLICATE_LIMIT-1];
    integer duplicate_take [0:DUPLICATE_LIMIT-1];
    integer duplicate_words_before [0:DUPLICATE_LIMIT-1];
    integer duplicate_answer [0:DUPLICATE_LIMIT-1];
    integer duplicate_w [0:DUPLICATE_LIMIT-1];
    reg     duplicate_single [0:DUPLICATE_LIMIT-1];
    reg     case_key [0:2047];
    integer case_keys [0:3];
    integer single_keys [$];
    integer stream_keys [$];
    integer words_total;

    // cycles at which each key's words left ack_data in the running case
    integer ack_left [2048][$];

    // lanes, with the first cycle at which each record may be taken
    bit [127:0] lane_queue [4][$];
    integer     lane_from [4][$];

    // last cycle at which each key's record was taken, and at which each lane was held with a record offered
    integer key_taken [2048];
    integer lane_held [4];

    // core monitor
    integer down_episodes;
    integer down_run;
    integer core_edges;
    real    down_time;
    real    last_core_edge;
    real    core_period;
    integer episodes_synced;

    // run state
    integer    cycle;
    reg        running;
    reg        sampled;
    reg        uncut;
    reg [31:0] arg0_written;
    reg [31:0] arg1_written;
    string     level;
    string     group;
    integer    window_size;

    reg [3:0]  seen_ing_valid;
    reg [3:0]  seen_ing_ready;
    reg        seen_ack_valid;
    reg [63:0] seen_ack_data;
    reg        seen_cpl_valid;
    reg [63:0] seen_cpl_data;

    // findings and figures
    string  case_label;
    string  case_name;
    integer case_findings;
    integer total_findings;
    integer cases_run;
    integer cases_failed;
    integer acks_seen;
    integer completions_seen;
    integer judged_total;
    integer least_margin;
    string  least_margin_case;
    integer cutoffs_run;

    function automatic void fault(input string text);
        case_findings = case_findings + 1;
        total_findings = total_findings + 1;
        if (case_findings <= SHOWN_FINDINGS) begin
            $display("FAIL case %0s: %0s (cycle %0d, %0.1f ns)", case_label, text, cycle, $realtime);
        end
    endfunction

    function automatic integer bound_of(input integer m, input integer w);
        return BOUND_STEP * m + w + BOUND_BASE;
    endfunction

    // model
    function automatic void restart_key(input integer key, input [31:0] value);
        ack_states[key].delete();
        ack_states[key].push_back(value);
        ack_owed[key] = 1'b0;
        next_seq_state[key] = value;
    endfunction

    function automatic void restart_connection(input integer connection, input [31:0] base);
        cpl_states[connection].delete();
        cpl_states[connection].push_back(base);
        cpl_owed[connection] = 1'b0;
        base_state[connection] = base;
        window_state[connection] = 256'd0;
    endfunction

    // a core reset writes every row to zero
    function automatic void clear_model();
        integer i;
        for (i = 0; i < 512; i = i + 1) begin
            open_state[i] = 1'b0;
            mask_state[i] = 4'd0;
            generation_state[i] = 2'd0;
            restart_connection(i, 32'd0);
        end
        for (i = 0; i < 2048; i = i + 1) begin
            restart_key(i, 32'd0);
            key_taken[i] = -1;
        end
        for (i = 0; i < 4; i = i + 1) begin
            lane_queue[i].delete();
            lane_from[i].delete();
            lane_held[i] = -1;
        end
    endfunction

    function automatic void add_duplicate(input integer key);
        integer bank;
        if (duplicate_count >= DUPLICATE_LIMIT) begin
            fault("more path duplicates in one case than the bench can follow");
            return;
        end
        bank = key / 4 % 4;
        if (!case_key[key]) begin
            case_key[key] = 1'b1;
            case_keys[bank] = case_keys[bank] + 1;
        end
        duplicate_key[duplicate_count] = key;
        duplicate_take[duplicate_count] = cycle;
        duplicate_words_before[duplicate_count] = words_total;
        duplicate_answer[duplicate_count] = -1;
        duplicate_w[duplicate_count] = 0;
        duplicate_single[duplicate_count] = 1'b0;
        for (int i = 0; i < single_keys.size(); i = i + 1) begin
            if (single_keys[i] == key) begin
                duplicate_single[duplicate_count] = 1'b1;
            end
        end
        duplicate_count = duplicate_count + 1;
    endfunction

    function automatic void answer_duplicates(input integer key);
        integer i;
        for (i = 0; i < duplicate_count; i = i + 1) begin
            if (duplicate_key[i] == key && duplicate_answer[i] < 0 && duplicate_take[i] < cycle) begin
                duplicate_answer[i] = cycle;
                duplicate_w[i] = words_total - 1 - duplicate_words_before[i];
            end
        end
    endfunction

    function automatic bit duplicates_open();
        integer i;
        for (i = 0; i < duplicate_count; i = i + 1) begin
            if (duplicate_answer[i] < 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // a record in bank order
    function automatic void take_record(input [127:0] data);
        integer    connection;
        integer    path;
        integer    key;
        integer    run;
        integer    i;
        reg [31:0] segment;
        reg [31:0] path_seq;
        reg [31:0] offset;
        reg [31:0] distance;
        connection = data[72:64];
        path = data[74:73];
        segment = data[31:0];
        path_seq = data[63:32];
        key = 4 * connection + path;
        key_taken[key] = cycle;
        if (!open_state[connection] || !mask_state[connection][path]) begin
            return;
        end

        // window step
        offset = segment - base_state[connection];
        if (!offset[31] && offset >= 256) begin
            return;
        end
        if (!offset[31]) begin
            window_state[connection][segment[7:0]] = 1'b1;
            run = 0;
            while (run < 256 && window_state[connection][(base_state[connection] + run) % 256]) begin
                run = run + 1;
            end
            for (i = 0; i < run; i = i + 1) begin
                window_state[connection][(base_state[connection] + i) % 256] = 1'b0;
            end
            if (run != 0) begin
                base_state[connection] = base_state[connection] + run;
                cpl_states[connection].push_back(base_state[connection]);
                cpl_owed[connection] = 1'b1;
            end
        end

        // path step
        distance = path_seq - next_seq_state[key];
        if (distance == 0) begin
            next_seq_state[key] = path_seq + 1;
            ack_states[key].push_back(next_seq_state[key]);
            ack_owed[key] = 1'b1;
        end else if (distance[31]) begin
            add_duplicate(key);
        end
    endfunction

    function automatic void ack_word(input [63:0] word);
        integer    connection;
        integer    path;
        integer    key;
        integer    found;
        integer    i;
        reg [31:0] value;
        connection = word[40:32];
        path = word[42:41];
        value = word[31:0];
        key = 4 * connection + path;
        acks_seen = acks_seen + 1;
        words_total = words_total + 1;
        ack_left[key].push_back(cycle);
        if (word[63:45] != 0) begin
            fault($sformatf("acknowledgment word %h has upper bits set", word));
        end
        if (!open_state[connection]) begin
            fault($sformatf("acknowledgment (%0d, %0d, %h) for a closed connection", connection, path, value));
            return;
        end
        if (word[44:43] != generation_state[connection]) begin
            fault($sformatf("acknowledgment (%0d, %0d, %h) carries generation %0d, the connection is at %0d", connection, path,
                value, word[44:43], generation_state[connection]));
        end
        found = -1;
        for (i = 0; i < ack_states[key].size(); i = i + 1) begin
            if (found < 0 && ack_states[key][i] == value) begin
                found = i;
            end
        end
        if (found < 0) begin
            fault($sformatf("acknowledgment (%0d, %0d, %h) is no state of its key since the word %h (next_seq is %h)", connection,
                path, value, ack_states[key][0], next_seq_state[key]));
            return;
        end
        for (i = 0; i < found; i = i + 1) begin
            void'(ack_states[key].pop_front());
        end
        if (ack_states[key].size() == 1) begin
            ack_owed[key] = 1'b0;
        end
        answer_duplicates(key);
    endfunction

    function automatic void completion_word(input [63:0] word);
        integer    connection;
        integer    found;
        integer    i;
        reg [31:0] value;
        connection = word[40:32];
        value = word[31:0];
        completions_seen = completions_seen + 1;
        if (word[63:43] != 0) begin
            fault($sformatf("completion word %h has upper bits set", word));
        end
        if (!open_state[connection]) begin
            fault($sformatf("completion (%0d, %h) for a closed connection", connection, value));
            return;
        end
        if (word[42:41] != generation_state[connection]) begin
            fault($sformatf("completion (%0d, %h) carries generation %0d, the connection is at %0d", connection, value, word[42:41],
                generation_state[connection]));
        end
        found = -1;
        for (i = 0; i < cpl_states[connection].size(); i = i + 1) begin
            if (found < 0 && cpl_states[connection][i] == value) begin
                found = i;
            end
        end
        if (found < 0) begin
            fault($sformatf("completion (%0d, %h) is no state of its connection since the word %h", connection, value,
                cpl_states[connection][0]));
            return;
        end
        for (i = 0; i < found; i = i + 1) begin
            void'(cpl_states[connection].pop_front());
        end
        if (cpl_states[connection].size() == 1) begin
            cpl_owed[connection] = 1'b0;
        end
    endfunction

    function automatic void check_final(input integer connection);
        integer path;
        integer key;
        for (path = 0; path < 4; path = path + 1) begin
            key = 4 * connection + path;
            if (ack_owed[key]) begin
                fault($sformatf("the last acknowledgment state (%0d, %0d, %h) never arrived", connection, path,
                    ack_states[key][ack_states[key].size() - 1]));
            end
        end
        if (cpl_owed[connection]) begin
            fault($sformatf("the last completion state (%0d, %h) never arrived", connection,
                cpl_states[connection][cpl_states[connection].size() - 1]));
        end
    endfunction

    // core side
    // inputs change at the falling edge and the ports are sampled 0.5 ns after it, well before the rising edge
    always @(posedge core_clk_out) begin
        cycle = cycle + 1;
        core_edges = core_edges + 1;
        if (last_core_edge >= 0.0) begin
            core_period = $realtime - last_core_edge;
        end
        last_core_edge = $realtime;
    end

    always @(negedge core_clk_out) begin : core_side
        integer lane;
        if (sampled && running) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (seen_ing_valid[lane] && seen_ing_ready[lane] === 1'b1 && lane_queue[lane].size() != 0) begin
                    take_record(lane_queue[lane].pop_front());
                    void'(lane_from[lane].pop_front());
                end else if (seen_ing_valid[lane]) begin
                    lane_held[lane] = cycle;
                end
            end
            if (seen_ack_valid !== 1'b0 && seen_ack_valid !== 1'b1) begin
                fault("ack_valid is unknown");
            end
            if (seen_cpl_valid !== 1'b0 && seen_cpl_valid !== 1'b1) begin
                fault("cpl_valid is unknown");
            end
            if (seen_ack_valid === 1'b1) begin
                ack_word(seen_ack_data);
            end
            if (seen_cpl_valid === 1'b1) begin
                completion_word(seen_cpl_data);
            end
        end

        // next inputs
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (running && lane_queue[lane].size() != 0 && lane_from[lane][0] <= cycle + 1) begin
                ing_valid[lane] = 1'b1;
                ing_data[128 * lane +: 128] = lane_queue[lane][0];
            end else begin
                ing_valid[lane] = 1'b0;
                ing_data[128 * lane +: 128] = 128'd0;
            end
        end
        ack_ready = 1'b1;
        cpl_ready = 1'b1;

        #(SAMPLE_DELAY);
        seen_ing_valid = ing_valid;
        seen_ing_ready = ing_ready;
        seen_ack_valid = ack_valid;
        seen_ack_data = ack_data;
        seen_cpl_valid = cpl_valid;
        seen_cpl_data = cpl_data;
        sampled = 1'b1;
    end

    // The core counts as down where ing_ready is 0000, or core_clk_out gave no edge, at three reference edges in a row.
    // Reports and commands hold a lane for single cycles only.
    always @(posedge ref_clk) begin
        #(MONITOR_DELAY);
        if (ing_ready === 4'b0000 || core_edges == 0) begin
            down_run = down_run + 1;
        end else begin
            down_run = 0;
        end
        core_edges = 0;
        if (down_run == DOWN_CYCLES) begin
            down_episodes = down_episodes + 1;
            down_time = $realtime;
        end
    end

    // records
    function automatic [127:0] record_of(input integer connection, input integer path, input [31:0] segment,
        input [31:0] path_seq);
        reg [127:0] data;
        data[31:0] = segment;
        data[63:32] = path_seq;
        data[72:64] = connection;
        data[74:73] = path;
        data[127:75] = {path_seq[20:0], ~segment};
        return data;
    endfunction

    function automatic void send(input integer lane, input integer from, input integer connection, input integer path,
        input [31:0] segment, input [31:0] path_seq);
        lane_queue[lane].push_back(record_of(connection, path, segment, path_seq));
        lane_from[lane].push_back(from);
    endfunction

    function automatic integer lanes_busy();
        return lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size();
    endfunction

    task automatic wait_cycles(input integer cycles);
        repeat (cycles) begin
            @(posedge core_clk_out);
        end
    endtask

    // lanes empty and outputs quiet
    task automatic settle();
        integer waited;
        integer quiet;
        waited = 0;
        quiet = 0;
        while (quiet < QUIET_CYCLES && waited < SETTLE_LIMIT) begin
            @(posedge core_clk_out);
            waited = waited + 1;
            if (lanes_busy() != 0 || seen_ack_valid === 1'b1 || seen_cpl_valid === 1'b1) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
        end
        if (quiet < QUIET_CYCLES) begin
            fault($sformatf("records or words still moving after %0d cycles", SETTLE_LIMIT));
        end
    endtask

    // APB
    // The master's outputs change 1 ns after the rising edge, and the slave's are sampled 0.3 ns before it.
    task automatic apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data, output error);
        integer waits;
        reg     ready;
        @(posedge apb_pclk);
        #(DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge apb_pclk);
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        waits = 0;
        ready = 1'b0;
        read_data = 32'd0;
        error = 1'b0;
        while (!ready && waits < APB_WAIT_LIMIT) begin
            #(APB_PERIOD - DRIVE_DELAY - READY_LOOK);
            ready = apb_pready === 1'b1;
            read_data = apb_prdata;
            error = apb_pslverr;
            @(posedge apb_pclk);
            #(DRIVE_DELAY);
            waits = waits + 1;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        if (!ready) begin
            fault($sformatf("apb_pready never rose for address %h", address));
        end
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data);
        reg [31:0] unused;
        reg        error;
        apb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            fault($sformatf("write of %h to %h answered with pslverr", data, address));
        end
    endtask

    task automatic apb_read(input [11:0] address, output [31:0] data);
        reg error;
        apb_access(1'b0, address, 32'd0, data, error);
        if (error !== 1'b0) begin
            fault($sformatf("read of %h answered with pslverr", address));
        end
    endtask

    // the write of a bridge whose own reset acts at its clock edge: apb_presetn falls FALL ns before edge C, which would
    // end the access phase, and the bridge holds its outputs until C. With TOGETHER, the bridge lowers psel and penable
    // with apb_presetn instead. +uncut keeps apb_presetn high, so that every such write completes and the checks of the
    // cases can be seen to fail.
    task automatic cutoff_write(input [11:0] address, input [31:0] data, input real fall, input real length, input together,
        output ready_at_c, output real edge_c);
        real access_edge;
        @(posedge apb_pclk);
        #(DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge apb_pclk);
        access_edge = $realtime;
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        #(APB_PERIOD - DRIVE_DELAY - fall);
        apb_presetn = uncut;
        if (together) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
        #(fall - READY_LOOK);
        ready_at_c = apb_pready;
        @(posedge apb_pclk);
        edge_c = $realtime;
        if (edge_c - access_edge != APB_PERIOD) begin
            fault($sformatf("edge C came %0.2f ns after edge A", $realtime - access_edge));
        end
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        #(length - fall - DRIVE_DELAY);
        apb_presetn = 1'b1;

        // the argument registers are back at zero
        arg0_written = 32'd0;
        arg1_written = 32'd0;
    endtask

    task automatic read_status(output [31:0] status);
        apb_read(ADDRESS_STATUS, status);
    endtask

    task automatic command(input integer op, input integer connection, input integer path, input [31:0] arg0, input [31:0] arg1,
        output [63:0] result);
        reg [31:0] status;
        reg [31:0] low;
        reg [31:0] high;
        integer    polls;
        if (arg0 !== arg0_written) begin
            apb_write(ADDRESS_ARG0, arg0);
            arg0_written = arg0;
        end
        if (arg1 !== arg1_written) begin
            apb_write(ADDRESS_ARG1, arg1);
            arg1_written = arg1;
        end
        apb_write(ADDRESS_COMMAND, {14'd0, path[1:0], 3'd0, connection[8:0], 1'b0, op[2:0]});
        polls = 0;
        status = 32'h4;
        while (status[2] !== 1'b0 && polls < POLL_LIMIT) begin
            read_status(status);
            polls = polls + 1;
        end
        if (status[2] !== 1'b0) begin
            fault($sformatf("command %0d for connection %0d still busy after %0d reads of STATUS", op, connection, POLL_LIMIT));
        end
        if (status[3] !== 1'b0) begin
            fault($sformatf("command %0d for connection %0d aborted", op, connection));
        end
        apb_read(ADDRESS_RESULT_LO, low);
        apb_read(ADDRESS_RESULT_HI, high);
        result = {high, low};
    endtask

    task automatic open_connection(input integer connection, input [31:0] base, input [3:0] mask);
        reg [63:0] result;
        integer    path;
        command(OP_OPEN, connection, 0, base, {28'd0, mask}, result);
        if (result !== {63'd0, open_state[connection]}) begin
            fault($sformatf("open of connection %0d returned %h", connection, result));
        end
        if (!open_state[connection]) begin
            open_state[connection] = 1'b1;
            mask_state[connection] = mask;
            generation_state[connection] = generation_state[connection] + 1;
            restart_connection(connection, base);
            for (path = 0; path < 4; path = path + 1) begin
                restart_key(4 * connection + path, 32'd0);
            end
        end
    endtask

    task automatic set_path(input integer connection, input integer path, input [31:0] value);
        reg [63:0] result;
        integer    key;
        key = 4 * connection + path;
        command(OP_SET_PATH, connection, path, value, 32'd0, result);
        if (result !== 64'd0) begin
            fault($sformatf("set_path of (%0d, %0d) returned %h", connection, path, result));
        end
        next_seq_state[key] = value;
        ack_states[key].push_back(value);
    endtask

    task automatic expect_context(input integer connection);
        reg [63:0] result;
        reg [63:0] expected;
        command(OP_READ_CONTEXT, connection, 0, 32'd0, 32'd0, result);
        expected = {25'd0, open_state[connection], generation_state[connection], mask_state[connection], base_state[connection]};
        if (result !== expected) begin
            fault($sformatf("read_context of connection %0d returned %h, the bench expects %h", connection, result, expected));
        end
    endtask

    task automatic expect_path(input integer connection, input integer path);
        reg [63:0] result;
        command(OP_READ_PATH, connection, path, 32'd0, 32'd0, result);
        if (result !== {32'd0, next_seq_state[4 * connection + path]}) begin
            fault($sformatf("read_path of (%0d, %0d) returned %h, next_seq is %h", connection, path, result,
                next_seq_state[4 * connection + path]));
        end
    endtask

    task automatic read_counter(input integer bank, input integer index, output [63:0] value);
        command(OP_READ_COUNTER, bank, 0, index, 32'd0, value);
        if ($isunknown(value) || value[63:48] !== 16'd0) begin
            fault($sformatf("read_counter %0d of bank %0d returned %h", index, bank, value));
        end
    endtask

    // in-order records on path 0 of an open connection, which must all be reported
    task automatic retire(input integer connection, input integer lane, input integer count);
        integer    i;
        integer    key;
        integer    made;
        reg [31:0] base;
        reg [31:0] next;
        key = 4 * connection;
        base = base_state[connection];
        next = next_seq_state[key];
        made = completions_seen;
        for (i = 0; i < count; i = i + 1) begin
            send(lane, cycle + 2, connection, 0, base + i, next + i);
        end
        settle();
        check_final(connection);
        if (base_state[connection] != base + count || next_seq_state[key] != next + count) begin
            fault($sformatf("%0d records of connection %0d moved base from %h to %h and next_seq from %h to %h", count, connection,
                base, base_state[connection], next, next_seq_state[key]));
        end
        if (completions_seen == made) begin
            fault($sformatf("no completion for the %0d records of connection %0d", count, connection));
        end
    endtask

    // PLL and core
    task automatic wait_status(input [31:0] mask, input [31:0] value, input string what, output integer polls);
        reg [31:0] status;
        polls = 0;
        read_status(status);
        while ((status & mask) !== value && polls < POLL_LIMIT) begin
            read_status(status);
            polls = polls + 1;
        end
        if ((status & mask) !== value) begin
            fault($sformatf("%0s: STATUS still reads %h after %0d reads", what, status, POLL_LIMIT));
        end
    endtask

    task automatic wait_core_up(input string what);
        integer polls;
        wait_status(32'h7, 32'h3, what, polls);
        wait_cycles(8);
    endtask

    // restores PLL_CONTROL 0 and PLL_CONFIG 8 and follows any core reset in the model
    task automatic ensure_core_up();
        reg [31:0] control;
        reg [31:0] config_value;
        reg [31:0] status;
        integer    polls;
        apb_read(ADDRESS_PLL_CONTROL, control);
        apb_read(ADDRESS_PLL_CONFIG, config_value);
        if (config_value !== 32'd8) begin
            if (control !== 32'd1) begin
                apb_write(ADDRESS_PLL_CONTROL, 32'd1);
            end
            wait_status(32'h1, 32'h0, "restore", polls);
            apb_write(ADDRESS_PLL_CONFIG, 32'd8);
            control = 32'd1;
        end
        if (control !== 32'd0) begin
            apb_write(ADDRESS_PLL_CONTROL, 32'd0);
        end
        read_status(status);
        if (status[2:0] !== 3'h3) begin
            wait_core_up("restore");
        end
        if (down_episodes != episodes_synced) begin
            clear_model();
            episodes_synced = down_episodes;
        end
        wait_cycles(8);
    endtask

    task automatic expect_register(input [11:0] address, input string name, input [31:0] expected, input string why,
        output [31:0] value);
        apb_read(address, value);
        if (value !== expected) begin
            fault($sformatf("%0s reads %h, %0s %h", name, value, why, expected));
        end
    endtask

    // cases
    task automatic begin_case(input string label, input string name);
        integer i;
        case_label = label;
        case_name = name;
        case_findings = 0;
        duplicate_count = 0;
        for (i = 0; i < 2048; i = i + 1) begin
            case_key[i] = 1'b0;
            ack_left[i].delete();
        end
        for (i = 0; i < 4; i = i + 1) begin
            case_keys[i] = 0;
        end
        $display("case %0s: %0s, from cycle %0d, %0.1f ns", label, name, cycle, $realtime);
    endtask

    task automatic end_case(input string summary);
        cases_run = cases_run + 1;
        if (case_findings == 0) begin
            $display("PASS case %0s (%0s): %0s", case_label, case_name, summary);
        end else begin
            cases_failed = cases_failed + 1;
            $display("FAIL case %0s (%0s): %0d findings; %0s", case_label, case_name, case_findings, summary);
        end
    endtask

    // the bound for one answered path duplicate
    function automatic void judge_duplicate(input integer index, input integer m, input string label, output integer latency,
        output integer bound);
        integer key;
        integer margin;
        key = duplicate_key[index];
        latency = duplicate_answer[index] - duplicate_take[index];
        bound = bound_of(m, duplicate_w[index]);
        margin = bound - latency;
        judged_total = judged_total + 1;
        if (margin < least_margin) begin
            least_margin = margin;
            least_margin_case = label;
        end
        if (latency > bound) begin
            fault($sformatf("the word of the path duplicate (%0d, %0d) taken at cycle %0d came %0d cycles after it, over 16*%0d+%0d+24 = %0d (m = %0d, w = %0d)",
                key / 4, key % 4, duplicate_take[index], latency, m, duplicate_w[index], bound, m, duplicate_w[index]));
        end
    endfunction

    // reports under a stream of path duplicates
    // m counts every key of the bank that the case duplicates, and any rise of deferred, over the whole case. A word of
    // the key that leaves after the take answers the duplicate, even where it was made before.
    task automatic report_case(input string label, input string name, input integer lane, input integer interval,
        input integer count);
        integer    connections [$];
        integer    connection;
        integer    bank;
        integer    key;
        integer    path;
        integer    start;
        integer    i;
        integer    k;
        integer    latency;
        integer    m;
        integer    bound;
        integer    margin;
        integer    stream_least;
        integer    judged;
        reg [63:0] deferred_before;
        reg [63:0] deferred_after;
        reg [63:0] duplicates_before;
        reg [63:0] duplicates_after;
        reg [31:0] base;
        string     singles_text;
        begin_case(label, name);
        for (i = 0; i < single_keys.size() + stream_keys.size(); i = i + 1) begin
            key = i < single_keys.size() ? single_keys[i] : stream_keys[i - single_keys.size()];
            connection = key / 4;
            if (connections.size() == 0 || (connections[0] != connection
                && (connections.size() < 2 || connections[1] != connection))) begin
                connections.push_back(connection);
            end
        end
        bank = connections[0] % 4;
        if (connections.size() > 2 || connections[connections.size() - 1] % 4 != bank) begin
            fault("a case takes one or two connections of one bank");
        end

        // every path advances once
        base = 32'h0000_1000 + 32'h100 * cases_run;
        for (i = 0; i < connections.size(); i = i + 1) begin
            open_connection(connections[i], base, 4'hF);
            for (path = 0; path < 4; path = path + 1) begin
                set_path(connections[i], path, 32'h1000_0000 * (path + 1) + 32'h40 * cases_run + connections[i]);
            end
        end
        for (i = 0; i < connections.size(); i = i + 1) begin
            for (path = 0; path < 4; path = path + 1) begin
                send(lane, cycle + 2 * (4 * i + path + 1), connections[i], path, base, next_seq_state[4 * connections[i] + path]);
            end
        end
        settle();
        read_counter(bank, DEFERRED, deferred_before);
        read_counter(bank, PATH_DUPLICATES, duplicates_before);

        // duplicates below the window
        start = cycle + 8;
        for (i = 0; i < single_keys.size(); i = i + 1) begin
            key = single_keys[i];
            send(lane, start + i, key / 4, key % 4, base - 1, next_seq_state[key] - 1);
        end
        start = start + single_keys.size() + 1;
        for (i = 0; i < count; i = i + 1) begin
            key = stream_keys[i % stream_keys.size()];
            send(lane, start + i * interval, key / 4, key % 4, base - 1, next_seq_state[key] - 1);
        end
        while (lanes_busy() != 0) begin
            @(posedge core_clk_out);
        end
        k = 0;
        while (duplicates_open() && k < ANSWER_LIMIT) begin
            @(posedge core_clk_out);
            k = k + 1;
        end
        settle();
        read_counter(bank, DEFERRED, deferred_after);
        read_counter(bank, PATH_DUPLICATES, duplicates_after);
        for (i = 0; i < connections.size(); i = i + 1) begin
            check_final(connections[i]);
            for (path = 0; path < 4; path = path + 1) begin
                expect_path(connections[i], path);
            end
        end
        if (duplicates_after - duplicates_before != single_keys.size() + count) begin
            fault($sformatf("path_duplicates of bank %0d rose by %0d, the case sent %0d", bank, duplicates_after - duplicates_before,
                single_keys.size() + count));
        end
        if (duplicate_count != single_keys.size() + count) begin
            fault($sformatf("the bench's model took %0d of the case's %0d records as path duplicates", duplicate_count,
                single_keys.size() + count));
        end

        // judgment
        m = case_keys[bank] + int'(deferred_after - deferred_before);
        stream_least = 1 << 30;
        judged = 0;
        singles_text = "";
        for (i = 0; i < duplicate_count; i = i + 1) begin
            key = duplicate_key[i];
            if (duplicate_answer[i] < 0) begin
                fault($sformatf("no word for the path duplicate (%0d, %0d) taken at cycle %0d within %0d cycles (m = %0d, next_seq %h)",
                    key / 4, key % 4, duplicate_take[i], ANSWER_LIMIT, m, next_seq_state[key]));
                continue;
            end
            judge_duplicate(i, m, label, latency, bound);
            margin = bound - latency;
            judged = judged + 1;
            if (duplicate_single[i]) begin
                singles_text = {singles_text, $sformatf("%0s(%0d, %0d) answered after %0d cycles, bound 16*%0d+%0d+24 = %0d",
                    singles_text == "" ? "" : "; ", key / 4, key % 4, latency, m, duplicate_w[i], bound)};
            end else if (margin < stream_least) begin
                stream_least = margin;
            end
        end
        if (deferred_after != deferred_before) begin
            $display("note case %0s: deferred of bank %0d rose from %0d to %0d", label, bank, deferred_before, deferred_after);
        end
        end_case($sformatf("%0s%0d stream duplicates every %0d cycles judged, least margin %0d; m = %0d (%0d keys, deferred +%0d)",
            singles_text == "" ? "" : {singles_text, "; "}, judged - single_keys.size(), interval, stream_least, m, case_keys[bank],
            deferred_after - deferred_before));
    endtask

    task automatic report_cases();
        integer connection;
        integer other;

        connection = 4 * 40 + 1;
        single_keys = '{4 * connection + 1};
        stream_keys = '{4 * connection};
        report_case("r1", "path 1 behind duplicates of path 0 in every cycle", 0, 1, 600);

        connection = 4 * 41 + 2;
        single_keys = '{4 * connection + 2};
        stream_keys = '{4 * connection};
        report_case("r2", "path 2 behind duplicates of path 0 in every cycle", 1, 1, 600);

        connection = 4 * 42 + 3;
        single_keys = '{4 * connection + 3};
        stream_keys = '{4 * connection};
        report_case("r3", "path 3 behind duplicates of path 0 in every cycle", 2, 1, 600);

        connection = 4 * 43;
        single_keys = '{4 * connection + 1};
        stream_keys = '{4 * connection};
        report_case("r4", "path 1 behind duplicates of path 0 every 2 cycles", 3, 2, 300);

        connection = 4 * 44 + 1;
        single_keys = '{4 * connection + 1};
        stream_keys = '{4 * connection};
        report_case("r5", "path 1 behind duplicates of path 0 every 3 cycles", 0, 3, 200);

        connection = 4 * 45 + 2;
        single_keys = '{4 * connection + 1};
        stream_keys = '{4 * connection};
        report_case("r6", "path 1 behind duplicates of path 0 every 5 cycles", 1, 5, 120);

        connection = 4 * 46 + 3;
        single_keys = '{4 * connection + 3};
        stream_keys = '{4 * connection, 4 * connection + 1};
        report_case("r7", "path 3 behind duplicates of paths 0 and 1 in turn", 2, 1, 600);

        connection = 4 * 47;
        single_keys = '{4 * connection + 3};
        stream_keys = '{4 * connection, 4 * connection + 1, 4 * connection + 2};
        report_case("r8", "path 3 behind duplicates of paths 0, 1 and 2 in turn", 3, 1, 600);

        connection = 4 * 48 + 1;
        other = 4 * 52 + 1;
        single_keys = '{4 * connection + 2, 4 * other + 3};
        stream_keys = '{4 * connection, 4 * other};
        report_case("r9", "two rows of one bank, each with path 0 repeated", 0, 1, 600);

        connection = 4 * 49 + 2;
        single_keys.delete();
        stream_keys = '{4 * connection, 4 * connection + 1, 4 * connection + 2, 4 * connection + 3};
        report_case("r10", "every path of one row repeated in turn", 1, 1, 600);

        connection = 4 * 50 + 3;
        other = 4 * 53 + 3;
        single_keys = '{4 * connection + 3};
        stream_keys = '{4 * connection, 4 * other, 4 * other + 1, 4 * connection + 1};
        report_case("r11", "path 3 behind two rows with two repeated paths each", 2, 1, 600);

        hold_cases();
        order_cases();
    endtask

    // reports after a row held for a path whose pending bit was cleared
    // Filler records of a third connection, above its window, keep the bank taking a record in every cycle, so reports
    // enter only in forced slots, which show as single cycles with the lane held.
    integer    filler_connection;
    integer    busy_lane;
    reg [31:0] filler_segment;

    function automatic void add_fillers(input integer count, input integer from);
        integer i;
        for (i = 0; i < count; i = i + 1) begin
            send(busy_lane, from, filler_connection, 0, filler_segment, 32'd0);
            filler_segment = filler_segment + 1;
        end
    endfunction

    function automatic void send_duplicate(input integer from, input integer connection, input integer path);
        send(busy_lane, from, connection, path, base_state[connection] - 1, next_seq_state[4 * connection + path] - 1);
    endfunction

    task automatic busy_cycle();
        @(posedge core_clk_out);
        if (lane_queue[busy_lane].size() < FILLER_DEPTH) begin
            add_fillers(FILLER_DEPTH - lane_queue[busy_lane].size(), cycle);
        end
    endtask

    task automatic wait_taken(input integer key, input integer after, output integer taken);
        integer waited;
        waited = 0;
        while (key_taken[key] <= after && waited < SLOT_LIMIT) begin
            busy_cycle();
            waited = waited + 1;
        end
        taken = key_taken[key];
        if (taken <= after) begin
            fault($sformatf("the record of (%0d, %0d) was not taken within %0d cycles", key / 4, key % 4, SLOT_LIMIT));
        end
    endtask

    task automatic wait_slot(input integer after, output integer slot);
        integer waited;
        waited = 0;
        while (lane_held[busy_lane] <= after && waited < SLOT_LIMIT) begin
            busy_cycle();
            waited = waited + 1;
        end
        slot = lane_held[busy_lane];
        if (slot <= after) begin
            fault($sformatf("lane %0d was never held for a report slot within %0d cycles of cycle %0d", busy_lane, SLOT_LIMIT,
                after));
        end
    endtask

    task automatic wait_words(input integer connection);
        integer waited;
        waited = 0;
        while ((duplicates_open() || ack_owed[4 * connection] || ack_owed[4 * connection + 1] || ack_owed[4 * connection + 2]
            || ack_owed[4 * connection + 3]) && waited < ANSWER_LIMIT) begin
            busy_cycle();
            waited = waited + 1;
        end
    endtask

    // Without EARLY, the record that clears the second pending bit of c goes in right behind the first report slot, so
    // that the report has read both bits. With EARLY, it is taken EARLY_LEAD cycles ahead of that slot, as measured on a
    // single duplicate of d, one cycle ahead of the earliest place at which the unmended report order holds the row.
    task automatic hold_case(input string label, input string name, input integer lane, input integer row, input integer c_path,
        input integer d_path, input early);
        integer    c;
        integer    d;
        integer    bank;
        integer    path;
        integer    i;
        integer    key;
        integer    queued;
        integer    first;
        integer    second;
        integer    taken;
        integer    slot;
        integer    delay;
        integer    cleared;
        integer    latency;
        integer    bound;
        integer    m;
        integer    c_first;
        integer    d_first;
        reg [63:0] deferred_before;
        reg [63:0] deferred_after;
        reg [63:0] duplicates_before;
        reg [63:0] duplicates_after;
        reg [31:0] base;
        string     answers;
        begin_case(label, name);
        bank = row % 4;
        c = 4 * row + bank;
        d = 4 * (row + 1) + bank;
        filler_connection = 4 * (row + 2) + bank;
        busy_lane = lane;

        // every path of c and d advances once
        base = 32'h0000_6000 + 32'h100 * cases_run;
        open_connection(c, base, 4'hF);
        open_connection(d, base, 4'hF);
        open_connection(filler_connection, base, 4'hF);
        for (path = 0; path < 4; path = path + 1) begin
            set_path(c, path, 32'h2000_0000 * (path + 1) + 32'h40 * cases_run + c);
            set_path(d, path, 32'h2000_0000 * (path + 1) + 32'h40 * cases_run + d);
        end
        for (path = 0; path < 4; path = path + 1) begin
            send(lane, cycle + 2 * (path + 1), c, path, base, next_seq_state[4 * c + path]);
            send(lane, cycle + 2 * (path + 5), d, path, base, next_seq_state[4 * d + path]);
        end
        settle();
        read_counter(bank, DEFERRED, deferred_before);
        read_counter(bank, PATH_DUPLICATES, duplicates_before);
        filler_segment = base_state[filler_connection] + window_size;
        delay = -1;

        // report slot of a single duplicate of d
        if (early) begin
            queued = cycle;
            add_fillers(FILLER_LEAD, cycle + 2);
            send_duplicate(cycle + 2, d, d_path);
            add_fillers(FILLER_DEPTH, cycle + 2);
            wait_taken(4 * d + d_path, queued, taken);
            wait_slot(taken, slot);
            delay = slot - taken;
            wait_words(d);
        end else begin
            add_fillers(FILLER_LEAD, cycle + 2);
        end

        // duplicates of c and the record that advances (c, c_path)
        c_first = duplicate_count;
        queued = cycle;
        send_duplicate(cycle + 2, c, 0);
        send_duplicate(cycle + 2, c, c_path);
        if (early) begin
            if (delay < EARLY_LEAD + 2) begin
                fault($sformatf("the report slot came %0d cycles after the duplicate of d, too early to place the clearing record",
                    delay));
            end
            add_fillers(delay - EARLY_LEAD - 2, cycle + 2);
            send(lane, cycle + 2, c, c_path, base_state[c] - 1, next_seq_state[4 * c + c_path]);
        end
        add_fillers(FILLER_DEPTH, cycle + 2);
        wait_taken(4 * c + c_path, queued, second);
        first = key_taken[4 * c];
        if (early) begin
            wait_taken(4 * c + c_path, second, cleared);
            wait_slot(second, slot);
            if (cleared >= slot) begin
                fault($sformatf("the clearing record was taken at cycle %0d, not ahead of the report slot at %0d", cleared, slot));
            end
        end else begin
            wait_slot(second, slot);

            // the held record goes first, because a record on offer must stay until it is taken
            lane_queue[lane].insert(1, record_of(c, c_path, base_state[c] - 1, next_seq_state[4 * c + c_path]));
            lane_from[lane].insert(1, cycle);
            wait_taken(4 * c + c_path, second, cleared);
        end
        wait_words(c);

        // the duplicate of d, long after every word of c
        repeat (HOLD_GAP) begin
            busy_cycle();
        end
        d_first = duplicate_count;
        queued = cycle;
        send_duplicate(cycle, d, d_path);
        wait_taken(4 * d + d_path, queued, taken);
        wait_words(d);
        while (lanes_busy() != 0) begin
            @(posedge core_clk_out);
        end
        settle();
        read_counter(bank, DEFERRED, deferred_after);
        read_counter(bank, PATH_DUPLICATES, duplicates_after);
        check_final(c);
        check_final(d);
        check_final(filler_connection);
        for (path = 0; path < 4; path = path + 1) begin
            expect_path(c, path);
            expect_path(d, path);
        end
        if (duplicates_after - duplicates_before != duplicate_count) begin
            fault($sformatf("path_duplicates of bank %0d rose by %0d, the case sent %0d", bank, duplicates_after - duplicates_before,
                duplicate_count));
        end
        if (duplicate_count != (early ? 4 : 3)) begin
            fault($sformatf("the bench's model took %0d of the case's %0d records as path duplicates", duplicate_count,
                early ? 4 : 3));
        end

        // judgment, with m the keys duplicated in each phase
        answers = "";
        for (i = 0; i < duplicate_count; i = i + 1) begin
            key = duplicate_key[i];
            m = (i >= c_first && i < d_first ? 2 : 1) + int'(deferred_after - deferred_before);
            if (duplicate_answer[i] < 0) begin
                fault($sformatf("no word for the path duplicate (%0d, %0d) taken at cycle %0d within %0d cycles (m = %0d, next_seq %h)",
                    key / 4, key % 4, duplicate_take[i], ANSWER_LIMIT, m, next_seq_state[key]));
                answers = {answers, $sformatf("; (%0d, %0d) unanswered", key / 4, key % 4)};
                continue;
            end
            judge_duplicate(i, m, label, latency, bound);
            answers = {answers, $sformatf("; (%0d, %0d) answered after %0d cycles, bound 16*%0d+%0d+24 = %0d", key / 4, key % 4,
                latency, m, duplicate_w[i], bound)};
        end
        if (deferred_after != deferred_before) begin
            $display("note case %0s: deferred of bank %0d rose from %0d to %0d", label, bank, deferred_before, deferred_after);
        end
        end_case($sformatf("record of (%0d, %0d) taken %0d cycles after the first duplicate of c, report slot at %0d%0s%0s",
            c, c_path, cleared - first, slot - first, early ? $sformatf(" (%0d after the duplicate of d)", delay) : "", answers));
    endtask

    task automatic hold_cases();
        hold_case("r12", "path 1 of c cleared behind the report slot, then path 1 of d", 0, 61, 1, 1, 1'b0);
        hold_case("r13", "path 1 of c cleared behind the report slot, then path 0 of d", 1, 66, 1, 0, 1'b0);
        hold_case("r14", "path 2 of c cleared behind the report slot, then path 3 of d", 2, 71, 2, 3, 1'b0);
        hold_case("r15", "path 3 of c cleared behind the report slot, then path 2 of d", 3, 76, 3, 2, 1'b0);
        hold_case("r16", "path 1 of c cleared ahead of the report slot, then path 1 of d", 0, 81, 1, 1, 1'b1);
    endtask

    // reports after a report that leaves no row held
    // cycle of the first word of KEY after cycle AFTER, or -1
    function automatic integer word_after(input integer key, input integer after);
        integer i;
        for (i = 0; i < ack_left[key].size(); i = i + 1) begin
            if (ack_left[key][i] > after) begin
                return ack_left[key][i];
            end
        end
        return -1;
    endfunction

    // keys of the case with a duplicate pending at some time between the take and the word of duplicate INDEX
    function automatic integer keys_meeting(input integer index);
        bit     keys [integer];
        integer i;
        for (i = 0; i < duplicate_count; i = i + 1) begin
            if (duplicate_take[i] <= duplicate_answer[index]
                && (duplicate_answer[i] < 0 || duplicate_answer[i] >= duplicate_take[index])) begin
                keys[duplicate_key[i]] = 1'b1;
            end
        end
        return keys.num();
    endfunction

    // With no row held, the round robin starts at the row after the last report, so the duplicate of d, in the row after c,
    // is answered before the later duplicate of c. Without HELD, (c, 0) is pending alone, so the report in the first slot
    // reads one path and holds nothing. With HELD, that report reads (c, 2) and (c, 3), answers path 2 and holds c for path
    // 3, and the advance of (c, 3) right behind the slot clears that bit. Path 2 pending again is no path above the one
    // answered, so no row is held then either. No report goes ahead of d's, and its word is bound as for m = 1, within
    // 16 + w + 24 cycles of the take.
    task automatic order_case(input string label, input string name, input integer lane, input integer row, input integer d_path,
        input held);
        integer    c;
        integer    d;
        integer    bank;
        integer    path;
        integer    i;
        integer    key;
        integer    c_key;
        integer    d_key;
        integer    d_index;
        integer    queued;
        integer    taken;
        integer    first;
        integer    slot;
        integer    next_slot;
        integer    cleared;
        integer    c_take;
        integer    d_take;
        integer    c_word;
        integer    d_word;
        integer    latency;
        integer    bound;
        integer    m;
        reg [63:0] deferred_before;
        reg [63:0] deferred_after;
        reg [63:0] duplicates_before;
        reg [63:0] duplicates_after;
        reg [31:0] base;
        string     answers;
        begin_case(label, name);
        bank = row % 4;
        c = 4 * row + bank;
        d = 4 * (row + 1) + bank;
        filler_connection = 4 * (row + 2) + bank;
        busy_lane = lane;
        c_key = 4 * c + (held ? 2 : 1);
        d_key = 4 * d + d_path;

        // every path of c and d advances once
        base = 32'h0000_9000 + 32'h100 * cases_run;
        open_connection(c, base, 4'hF);
        open_connection(d, base, 4'hF);
        open_connection(filler_connection, base, 4'hF);
        for (path = 0; path < 4; path = path + 1) begin
            set_path(c, path, 32'h2000_0000 * (path + 1) + 32'h40 * cases_run + c);
            set_path(d, path, 32'h2000_0000 * (path + 1) + 32'h40 * cases_run + d);
        end
        for (path = 0; path < 4; path = path + 1) begin
            send(lane, cycle + 2 * (path + 1), c, path, base, next_seq_state[4 * c + path]);
            send(lane, cycle + 2 * (path + 5), d, path, base, next_seq_state[4 * d + path]);
        end
        settle();
        read_counter(bank, DEFERRED, deferred_before);
        read_counter(bank, PATH_DUPLICATES, duplicates_before);
        filler_segment = base_state[filler_connection] + window_size;

        // first report of c
        add_fillers(FILLER_LEAD, cycle + 2);
        queued = cycle;
        if (held) begin
            send_duplicate(cycle + 2, c, 2);
            send_duplicate(cycle + 2, c, 3);
        end else begin
            send_duplicate(cycle + 2, c, 0);
        end
        add_fillers(FILLER_DEPTH, cycle + 2);
        wait_taken(held ? 4 * c + 3 : 4 * c, queued, taken);
        first = held ? key_taken[4 * c + 2] : taken;
        wait_slot(taken, slot);

        // advance of (c, 3) right behind the slot
        cleared = -1;
        if (held) begin
            lane_queue[lane].insert(1, record_of(c, 3, base_state[c] - 1, next_seq_state[4 * c + 3]));
            lane_from[lane].insert(1, cycle);
            wait_taken(4 * c + 3, slot, cleared);
        end
        wait_words(c);

        // The later duplicates follow the last word of c, so that no other word leaves ack_data while d's is owed (w = 0).
        lane_queue[lane].insert(1, record_of(c, c_key % 4, base_state[c] - 1, next_seq_state[c_key] - 1));
        lane_from[lane].insert(1, cycle);
        lane_queue[lane].insert(2, record_of(d, d_path, base_state[d] - 1, next_seq_state[d_key] - 1));
        lane_from[lane].insert(2, cycle);
        wait_taken(d_key, slot, d_take);
        c_take = key_taken[c_key];
        wait_slot(slot, next_slot);
        if (c_take <= slot || next_slot - d_take < EARLY_LEAD) begin
            fault($sformatf("the duplicates of (%0d, %0d) and (%0d, %0d) were taken at cycles %0d and %0d, not between the report slots at %0d and %0d with %0d cycles to spare",
                c, c_key % 4, d, d_path, c_take, d_take, slot, next_slot, EARLY_LEAD));
        end
        wait_words(c);
        wait_words(d);
        while (lanes_busy() != 0) begin
            @(posedge core_clk_out);
        end
        settle();
        read_counter(bank, DEFERRED, deferred_after);
        read_counter(bank, PATH_DUPLICATES, duplicates_after);
        check_final(c);
        check_final(d);
        check_final(filler_connection);
        for (path = 0; path < 4; path = path + 1) begin
            expect_path(c, path);
            expect_path(d, path);
        end
        if (duplicates_after - duplicates_before != duplicate_count) begin
            fault($sformatf("path_duplicates of bank %0d rose by %0d, the case sent %0d", bank, duplicates_after - duplicates_before,
                duplicate_count));
        end
        if (duplicate_count != (held ? 4 : 3)) begin
            fault($sformatf("the bench's model took %0d of the case's %0d records as path duplicates", duplicate_count,
                held ? 4 : 3));
        end

        // report order
        d_index = -1;
        for (i = 0; i < duplicate_count; i = i + 1) begin
            if (duplicate_key[i] == d_key && duplicate_take[i] == d_take) begin
                d_index = i;
            end
        end
        d_word = word_after(d_key, d_take);
        c_word = word_after(c_key, c_take);
        if (d_word >= 0 && c_word >= 0 && c_word < d_word) begin
            fault($sformatf("the word of (%0d, %0d) left at cycle %0d, before the word of (%0d, %0d) at cycle %0d, against the round robin from the row after %0d",
                c, c_key % 4, c_word, d, d_path, d_word, c));
        end
        if (held && d_index >= 0 && duplicate_answer[d_index] >= 0) begin
            latency = duplicate_answer[d_index] - d_take;
            bound = bound_of(1, duplicate_w[d_index]);
            if (latency > bound) begin
                fault($sformatf("the word of the path duplicate (%0d, %0d) taken at cycle %0d came %0d cycles after it, over 16+%0d+24 = %0d for the first report after it",
                    d, d_path, d_take, latency, duplicate_w[d_index], bound));
            end
        end

        // bound of every duplicate, with m the keys that meet it
        answers = "";
        for (i = 0; i < duplicate_count; i = i + 1) begin
            key = duplicate_key[i];
            if (duplicate_answer[i] < 0) begin
                fault($sformatf("no word for the path duplicate (%0d, %0d) taken at cycle %0d within %0d cycles (next_seq %h)",
                    key / 4, key % 4, duplicate_take[i], ANSWER_LIMIT, next_seq_state[key]));
                answers = {answers, $sformatf("; (%0d, %0d) unanswered", key / 4, key % 4)};
                continue;
            end
            m = keys_meeting(i) + int'(deferred_after - deferred_before);
            judge_duplicate(i, m, label, latency, bound);
            answers = {answers, $sformatf("; (%0d, %0d) answered after %0d cycles, bound 16*%0d+%0d+24 = %0d", key / 4, key % 4,
                latency, m, duplicate_w[i], bound)};
        end
        if (deferred_after != deferred_before) begin
            $display("note case %0s: deferred of bank %0d rose from %0d to %0d", label, bank, deferred_before, deferred_after);
        end
        end_case($sformatf("report slots at %0d and %0d after the first duplicate of c, %0s(%0d, %0d) and (%0d, %0d) taken at %0d and %0d, their words at %0d and %0d%0s",
            slot - first, next_slot - first, held ? $sformatf("(%0d, 3) advanced at %0d, ", c, cleared - first) : "", c,
            c_key % 4, d, d_path, c_take - first, d_take - first, c_word - first, d_word - first, answers));
    endtask

    task automatic order_cases();
        order_case("r17", "path 0 of c alone, then path 1 of c and path 2 of d", 1, 86, 2, 1'b0);
        order_case("r18", "paths 2 and 3 of c, path 3 cleared behind the slot, then path 2 of c and path 0 of d", 2, 91, 0, 1'b1);
    endtask

    // APB writes cut off by apb_presetn
    // open connection of the running case
    integer cutoff_connection;
    integer cutoff_lane;

    task automatic begin_cutoff(input string label, input string name, input integer row);
        begin_case(label, name);
        ensure_core_up();
        cutoff_connection = 4 * row + row % 4;
        cutoff_lane = row % 4;
        open_connection(cutoff_connection, 32'h0000_5000, 4'hF);
        set_path(cutoff_connection, 0, 32'h0000_0700 + row);
        retire(cutoff_connection, cutoff_lane, 4);
    endtask

    // the core must have run on since the start of the case
    task automatic expect_core_ran(input integer episodes, input real since);
        if (down_episodes != episodes) begin
            fault($sformatf("the core went down: ing_ready 0000 or core_clk_out stopped over three reference cycles up to %0.1f ns, %0.1f ns after edge C",
                down_time, down_time - since));
        end
    endtask

    task automatic cutoff_pll_control(input string label, input real fall, input real length, input together);
        integer    episodes;
        reg        ready_at_c;
        reg [31:0] status;
        reg [31:0] control;
        reg [31:0] config_value;
        real       cut;
        string     traffic;
        begin_cutoff(label, together ? "write of 1 to PLL_CONTROL, psel lowered with apb_presetn" :
            "write of 1 to PLL_CONTROL cut off by apb_presetn", 100 + cutoffs_run);
        episodes = down_episodes;
        cutoff_write(ADDRESS_PLL_CONTROL, 32'd1, fall, length, together, ready_at_c, cut);
        cutoffs_run = cutoffs_run + 1;
        if (ready_at_c !== 1'b0) begin
            fault($sformatf("apb_pready is %b at edge C", ready_at_c));
        end

        // three reference edges would set RESET, and lock falls with it
        #(600.0);
        expect_register(ADDRESS_PLL_CONTROL, "PLL_CONTROL", 32'd0, "so the cut-off write was taken; expected", control);
        expect_register(ADDRESS_PLL_CONFIG, "PLL_CONFIG", 32'd8, "expected", config_value);
        read_status(status);
        if (status[3:0] !== 4'h3) begin
            fault($sformatf("STATUS reads %h after the cut-off, lock and core_ready expected", status));
        end
        expect_core_ran(episodes, cut);
        traffic = "no records sent, the core is down";
        if (down_episodes == episodes && status[1:0] === 2'b11) begin
            expect_context(cutoff_connection);
            retire(cutoff_connection, cutoff_lane, 8);
            expect_path(cutoff_connection, 0);
            expect_core_ran(episodes, cut);
            traffic = $sformatf("connection %0d open and retiring", cutoff_connection);
        end
        end_case($sformatf("apb_presetn fell %0.1f ns before edge C for %0.0f ns, apb_pready %b at C; PLL_CONTROL %h, PLL_CONFIG %h, STATUS %h, %0d core resets, %0s",
            fall, length, ready_at_c, control, config_value, status, down_episodes - episodes, traffic));
    endtask

    task automatic cutoff_pll_config(input string label, input real fall, input real length);
        integer    polls;
        reg        ready_at_c;
        reg [31:0] control;
        reg [31:0] config_value;
        real       cut;
        begin_case(label, "write of 6 to PLL_CONFIG with pll_reset set, cut off by apb_presetn");
        ensure_core_up();
        apb_write(ADDRESS_PLL_CONTROL, 32'd1);
        wait_status(32'h1, 32'h0, "lock after pll_reset", polls);
        cutoff_write(ADDRESS_PLL_CONFIG, 32'd6, fall, length, 1'b0, ready_at_c, cut);
        cutoffs_run = cutoffs_run + 1;
        if (ready_at_c !== 1'b0) begin
            fault($sformatf("apb_pready is %b at edge C", ready_at_c));
        end
        #(100.0);
        expect_register(ADDRESS_PLL_CONFIG, "PLL_CONFIG", 32'd8, "so the cut-off write was taken; expected", config_value);
        expect_register(ADDRESS_PLL_CONTROL, "PLL_CONTROL", 32'd1, "expected", control);

        // the PLL restarts with the multiplier it holds
        apb_write(ADDRESS_PLL_CONTROL, 32'd0);
        wait_core_up("relock after pll_reset");
        if (core_period < 1.24 || core_period > 1.26) begin
            fault($sformatf("core_clk_out runs at %0.3f ns after the relock, 1.250 ns expected", core_period));
        end
        clear_model();
        episodes_synced = down_episodes;
        end_case($sformatf("apb_presetn fell %0.1f ns before edge C for %0.0f ns, apb_pready %b at C; PLL_CONFIG %h, PLL_CONTROL %h, core_clk_out %0.3f ns after the relock",
            fall, length, ready_at_c, config_value, control, core_period));
    endtask

    task automatic cutoff_command(input string label, input integer op, input real fall, input real length);
        integer    episodes;
        integer    bank;
        integer    polls;
        reg        ready_at_c;
        reg [63:0] commands_before;
        reg [63:0] commands_after;
        reg [31:0] status;
        reg [31:0] low;
        reg [31:0] high;
        real       cut;
        begin_cutoff(label, op == OP_CLOSE ? "close written to MBX_COMMAND, cut off by apb_presetn" :
            "set_path written to MBX_COMMAND, cut off by apb_presetn", 100 + cutoffs_run);
        bank = cutoff_connection % 4;
        episodes = down_episodes;
        read_counter(bank, COMMANDS, commands_before);
        if (op == OP_SET_PATH) begin
            apb_write(ADDRESS_ARG0, 32'hDEAD_0000);
            arg0_written = 32'hDEAD_0000;
        end
        cutoff_write(ADDRESS_COMMAND, {14'd0, 2'd0, 3'd0, cutoff_connection[8:0], 1'b0, op[2:0]}, fall, length, 1'b0, ready_at_c,
            cut);
        cutoffs_run = cutoffs_run + 1;
        if (ready_at_c !== 1'b0) begin
            fault($sformatf("apb_pready is %b at edge C", ready_at_c));
        end
        wait_status(32'h4, 32'h0, "busy after the APB reset", polls);
        read_status(status);
        if (status[3:0] !== 4'h3) begin
            fault($sformatf("STATUS reads %h after the cut-off command, lock and core_ready expected", status));
        end
        apb_read(ADDRESS_RESULT_LO, low);
        apb_read(ADDRESS_RESULT_HI, high);
        if ({high, low} !== 64'd0) begin
            fault($sformatf("the result registers read %h after the cut-off command", {high, low}));
        end
        read_counter(bank, COMMANDS, commands_after);
        if (commands_after != commands_before + 1) begin
            fault($sformatf("commands of bank %0d went from %0d to %0d over one read_counter and the cut-off command", bank,
                commands_before, commands_after));
        end
        expect_context(cutoff_connection);
        expect_path(cutoff_connection, 0);
        retire(cutoff_connection, cutoff_lane, 8);
        expect_core_ran(episodes, cut);
        end_case($sformatf("apb_presetn fell %0.1f ns before edge C for %0.0f ns, apb_pready %b at C; STATUS %h, results %h, commands of bank %0d %0d then %0d, %0d core resets, connection %0d checked and retiring",
            fall, length, ready_at_c, status, {high, low}, bank, commands_before, commands_after, down_episodes - episodes,
            cutoff_connection));
    endtask

    // controls: the same writes completed
    task automatic control_pll_control();
        reg [31:0] control;
        integer    polls;
        integer    episodes;
        reg [63:0] result;
        begin_cutoff("c1", "write of 1 to PLL_CONTROL completed", 90);
        episodes = down_episodes;
        apb_write(ADDRESS_PLL_CONTROL, 32'd1);
        wait_status(32'h3, 32'h0, "lock and core_ready after pll_reset", polls);
        expect_register(ADDRESS_PLL_CONTROL, "PLL_CONTROL", 32'd1, "expected", control);
        #(100.0);
        if (down_episodes == episodes) begin
            fault("ing_ready never went to 0000 after pll_reset was set");
        end
        apb_write(ADDRESS_PLL_CONTROL, 32'd0);
        wait_core_up("relock");
        clear_model();
        episodes_synced = down_episodes;
        command(OP_READ_CONTEXT, cutoff_connection, 0, 32'd0, 32'd0, result);
        if (result !== 64'd0) begin
            fault($sformatf("read_context of connection %0d returned %h after the core reset, 0 expected", cutoff_connection, result));
        end
        end_case($sformatf("lock fell after %0d reads of STATUS, ing_ready 0000 from %0.1f ns, connection %0d closed by the core reset",
            polls, down_time, cutoff_connection));
    endtask

    task automatic control_pll_config();
        integer    polls;
        real       period;
        reg [31:0] config_value;
        begin_case("c2", "write of 6 to PLL_CONFIG with pll_reset set, completed");
        ensure_core_up();
        apb_write(ADDRESS_PLL_CONTROL, 32'd1);
        wait_status(32'h1, 32'h0, "lock after pll_reset", polls);
        apb_write(ADDRESS_PLL_CONFIG, 32'd6);
        expect_register(ADDRESS_PLL_CONFIG, "PLL_CONFIG", 32'd6, "expected", config_value);
        apb_write(ADDRESS_PLL_CONTROL, 32'd0);
        wait_core_up("relock at 6");
        period = core_period;
        if (period < 1.66 || period > 1.67) begin
            fault($sformatf("core_clk_out runs at %0.3f ns with the multiplier 6, 1.667 ns expected", period));
        end
        apb_write(ADDRESS_PLL_CONTROL, 32'd1);
        wait_status(32'h1, 32'h0, "lock after pll_reset", polls);
        apb_write(ADDRESS_PLL_CONFIG, 32'd8);
        apb_write(ADDRESS_PLL_CONTROL, 32'd0);
        wait_core_up("relock at 8");
        clear_model();
        episodes_synced = down_episodes;
        end_case($sformatf("core_clk_out %0.3f ns with the multiplier 6 and %0.3f ns back at 8", period, core_period));
    endtask

    task automatic cutoff_cases();
        control_pll_control();
        control_pll_config();
        cutoff_pll_control("c3", 8.5, 40.0, 1'b0);
        cutoff_pll_control("c4", 7.0, 50.0, 1'b0);
        cutoff_pll_control("c5", 5.6, 60.0, 1'b0);
        cutoff_pll_control("c6", 4.4, 40.0, 1'b0);
        cutoff_pll_control("c7", 2.2, 50.0, 1'b0);
        cutoff_pll_control("c8", 1.0, 60.0, 1'b0);
        cutoff_pll_config("c9", 7.0, 50.0);
        cutoff_pll_config("c10", 2.2, 40.0);
        cutoff_pll_config("c11", 1.0, 60.0);
        cutoff_pll_control("c12", 2.2, 40.0, 1'b1);
        cutoff_command("c13", OP_CLOSE, 8.5, 40.0);
        cutoff_command("c14", OP_CLOSE, 4.4, 50.0);
        cutoff_command("c15", OP_CLOSE, 2.2, 60.0);
        cutoff_command("c16", OP_SET_PATH, 1.0, 40.0);
    endtask

    initial begin
        #(WATCHDOG);
        $display("CHECK FAILED: %0s, the bench did not finish within %0.0f ns", level, WATCHDOG);
        $fatal(1, "watchdog");
    end

    initial begin : main
        integer    polls;
        reg [31:0] status;
        reg [31:0] id;
        if (!$value$plusargs("level=%s", level)) begin
            $display("CHECK FAILED: no design level given (+level=NAME)");
            $fatal(1, "no level");
        end
        uncut = $test$plusargs("uncut");
        if (!$value$plusargs("group=%s", group)) begin
            group = "all";
        end
        if (group != "all" && group != "report" && group != "cutoff") begin
            $display("CHECK FAILED: %0s, +group=%0s is none of all, report and cutoff", level, group);
            $fatal(1, "bad group");
        end
        cycle = 0;
        running = 1'b0;
        sampled = 1'b0;
        total_findings = 0;
        case_findings = 0;
        case_label = "bring-up";
        cases_run = 0;
        cases_failed = 0;
        acks_seen = 0;
        completions_seen = 0;
        judged_total = 0;
        least_margin = 1 << 30;
        least_margin_case = "";
        cutoffs_run = 0;
        words_total = 0;
        duplicate_count = 0;
        down_episodes = 0;
        down_run = 0;
        core_edges = 0;
        down_time = 0.0;
        last_core_edge = -1.0;
        core_period = 0.0;
        arg0_written = 32'd0;
        arg1_written = 32'd0;
        for (int i = 0; i < 2048; i = i + 1) begin
            case_key[i] = 1'b0;
        end
        clear_model();
        ing_valid = 4'd0;
        ing_data = 512'd0;
        ack_ready = 1'b1;
        cpl_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;

        // power-up
        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
        polls = 0;
        status = 32'd0;
        while (status[2:0] !== 3'h3 && polls < 1000) begin
            apb_read(ADDRESS_STATUS, status);
            polls = polls + 1;
        end
        if (status[2:0] !== 3'h3) begin
            $display("CHECK FAILED: %0s, the core never became ready (STATUS %h)", level, status);
            $fatal(1, "no bring-up");
        end
        apb_read(ADDRESS_ID, id);
        window_size = id[31:8] == 24'h524F44 ? 512 : 256;
        if (!((id[31:8] == 24'h524F42 && id[7:0] >= 8'h03) || (id[31:8] == 24'h524F44 && id[7:0] >= 8'h01))) begin
            $display("CHECK FAILED: %0s, ID reads %h, no revision that acknowledges path duplicates", level, id);
            $fatal(1, "wrong ID");
        end
        wait_cycles(4);
        running = 1'b1;
        wait_cycles(4);
        episodes_synced = down_episodes;
        $display("%0s: ID %h, core ready after %0d reads of STATUS, ing_ready %b", level, id, polls, ing_ready);
        if (uncut) begin
            $display("%0s: apb_presetn stays high in every cut-off write", level);
        end

        if (group != "cutoff") begin
            report_cases();
        end
        if (group != "report") begin
            cutoff_cases();
        end

        if (total_findings == 0) begin
            $display("CHECK PASSED: %0s, %0d cases, %0d path duplicates answered within 16*m+w+24, least margin %0d cycles (case %0s), %0d cut-off writes without effect; %0d acknowledgments and %0d completions checked",
                level, cases_run, judged_total, least_margin, least_margin_case, cutoffs_run, acks_seen, completions_seen);
        end else begin
            $display("CHECK FAILED: %0s, %0d of %0d cases failed with %0d findings", level, cases_failed, cases_run, total_findings);
            $error("report and cut-off bench failed");
        end
        $finish;
    end

endmodule
