`timescale 1ns/1ps

module power_tb;

    localparam real HALF_PERIOD = 0.625;
    localparam integer SRAMS = 7;
    localparam integer ROWS = 128;
    localparam integer WORDS = 4;
    localparam integer PATHS = 4;
    localparam integer CONTEXT = 4;
    localparam integer QUIET_CYCLES = 40;
    localparam integer DRAIN_LIMIT = 20000;
    localparam integer WATCHDOG_CYCLES = 600000;
    localparam integer RESET_CYCLES = 6;
    localparam integer SHOWN_FINDINGS = 10;
    localparam integer SPREAD_RECORDS = 4000;
    localparam integer LOCAL_RECORDS = 4000;
    localparam integer BLOCK = 64;

    localparam [2:0] OP_RECORD = 3'd0;
    localparam [2:0] OP_OPEN = 3'd1;
    localparam [2:0] OP_SET_PATH = 3'd2;
    localparam [2:0] OP_CLOSE = 3'd3;
    localparam [2:0] OP_READ_CONTEXT = 3'd4;
    localparam [2:0] OP_READ_PATH = 3'd5;
    localparam [2:0] OP_READ_WINDOW = 3'd6;
    localparam [2:0] OP_READ_COUNTER = 3'd7;

    localparam integer RECORDS = 0;
    localparam integer DUPLICATES = 1;
    localparam integer OUT_OF_WINDOW = 2;
    localparam integer DROPPED = 3;
    localparam integer PATH_GAPS = 4;
    localparam integer PATH_DUPLICATES = 5;
    localparam integer DEFERRED = 6;
    localparam integer COMMANDS = 7;

    reg          core_clk;
    reg          rst_n;
    reg          req_valid;
    reg  [75:0]  req_data;
    wire         req_ready;
    wire         cpl_valid;
    reg          cpl_ready;
    wire [40:0]  cpl_data;
    wire         ack_valid;
    reg          ack_ready;
    wire [42:0]  ack_data;
    wire         rsp_valid;
    wire [63:0]  rsp_data;
    wire [15:0]  scan_out;

    rob_bank dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_data  (req_data),
        .cpl_valid (cpl_valid),
        .cpl_ready (cpl_ready),
        .cpl_data  (cpl_data),
        .ack_valid (ack_valid),
        .ack_ready (ack_ready),
        .ack_data  (ack_data),
        .rsp_valid (rsp_valid),
        .rsp_data  (rsp_data),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            core_clk = ~core_clk;
        end
    end

    // SRAM ports: windows 0 to 3, context, paths 0 and 1
    wire [SRAMS-1:0] read_port;
    wire [SRAMS-1:0] write_port;
    wire [6:0]       write_row [0:SRAMS-1];
    wire [63:0]      write_value [0:SRAMS-1];

    assign read_port = {
        dut.g_path[1].u_path.read_enable,
        dut.g_path[0].u_path.read_enable,
        dut.u_context.read_enable,
        dut.g_window[3].u_window.read_enable,
        dut.g_window[2].u_window.read_enable,
        dut.g_window[1].u_window.read_enable,
        dut.g_window[0].u_window.read_enable
    };

    assign write_port = {
        dut.g_path[1].u_path.write_enable,
        dut.g_path[0].u_path.write_enable,
        dut.u_context.write_enable,
        dut.g_window[3].u_window.write_enable,
        dut.g_window[2].u_window.write_enable,
        dut.g_window[1].u_window.write_enable,
        dut.g_window[0].u_window.write_enable
    };

    assign write_row[0] = dut.g_window[0].u_window.write_address;
    assign write_row[1] = dut.g_window[1].u_window.write_address;
    assign write_row[2] = dut.g_window[2].u_window.write_address;
    assign write_row[3] = dut.g_window[3].u_window.write_address;
    assign write_row[4] = dut.u_context.write_address;
    assign write_row[5] = dut.g_path[0].u_path.write_address;
    assign write_row[6] = dut.g_path[1].u_path.write_address;

    assign write_value[0] = dut.g_window[0].u_window.write_data & dut.g_window[0].u_window.write_mask;
    assign write_value[1] = dut.g_window[1].u_window.write_data & dut.g_window[1].u_window.write_mask;
    assign write_value[2] = dut.g_window[2].u_window.write_data & dut.g_window[2].u_window.write_mask;
    assign write_value[3] = dut.g_window[3].u_window.write_data & dut.g_window[3].u_window.write_mask;
    assign write_value[4] = dut.u_context.write_data & dut.u_context.write_mask;
    assign write_value[5] = dut.g_path[0].u_path.write_data & dut.g_path[0].u_path.write_mask;
    assign write_value[6] = dut.g_path[1].u_path.write_data & dut.g_path[1].u_path.write_mask;

    function automatic string sram_name(int index);
        if (index < WORDS)
            return $sformatf("window SRAM %0d", index);
        if (index == CONTEXT)
            return "context SRAM";
        return $sformatf("path SRAM %0d", index - CONTEXT - 1);
    endfunction

    // bench state
    string     level;
    int        cycle;
    bit        counting;
    bit        trace;
    int        count_after_reset_edges;
    int        reset_edges;
    int        quiet;

    // counts of the current window
    int        read_count [SRAMS];
    int        write_count [SRAMS];
    int        unknown_enables;
    int        read_rule;
    int        write_rule [SRAMS];
    int        write_least [SRAMS];
    int        operations;
    int        records_counted;
    int        commands_counted;
    int        reports_counted;
    int        reports_near_row;
    int        clear_hits [SRAMS][ROWS];
    int        clear_nonzero [SRAMS];
    bit        clear_watch;

    // requests
    bit [75:0] request_queue [$];
    int        gap_queue [$];
    bit [75:0] taken [$];
    bit        presenting;
    int        idle_left;
    bit        command_outstanding;
    bit [64:0] response_queue [$];

    // the last three operations at R0, newest first
    bit        history_valid [3];
    bit [6:0]  history_row [3];

    // reference state
    bit         row_open [ROWS];
    bit [31:0]  row_base [ROWS];
    bit [3:0]   row_mask [ROWS];
    bit [1:0]   row_generation [ROWS];
    bit [255:0] row_window [ROWS];
    bit [31:0]  row_next [ROWS][PATHS];
    bit [47:0]  counter [8];

    // states of each key
    bit [33:0] completion_states [ROWS][$];
    int        completion_matched [ROWS];
    int        completion_owed [ROWS];
    bit [33:0] acknowledge_states [ROWS * PATHS][$];
    int        acknowledge_matched [ROWS * PATHS];
    int        acknowledge_owed [ROWS * PATHS];
    int        completions_seen;
    int        acknowledgments_seen;

    // cases
    string     case_label;
    string     case_title;
    int        case_findings;
    int        cases_run;
    int        cases_failed;
    string     failed_labels;
    string     count_text;

    bit [31:0] random_state;
    bit [31:0] pair_base;
    int        pair_next;

    function automatic bit [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic void finding(string text);
        case_findings++;
        if (case_findings <= SHOWN_FINDINGS)
            $display("FAIL case %0s: %0s (cycle %0d)", case_label, text, cycle);
    endfunction

    // model
    function automatic void reset_model();
        for (int row = 0; row < ROWS; row++) begin
            row_open[row] = 1'b0;
            row_base[row] = 32'd0;
            row_mask[row] = 4'd0;
            row_generation[row] = 2'd0;
            row_window[row] = 256'd0;
            for (int path = 0; path < PATHS; path++)
                row_next[row][path] = 32'd0;
            completion_states[row].delete();
            completion_matched[row] = -1;
            completion_owed[row] = -1;
            for (int path = 0; path < PATHS; path++) begin
                acknowledge_states[row * PATHS + path].delete();
                acknowledge_matched[row * PATHS + path] = -1;
                acknowledge_owed[row * PATHS + path] = -1;
            end
        end
        for (int index = 0; index < 8; index++)
            counter[index] = 48'd0;
    endfunction

    function automatic void push_completion_state(int row, bit owed);
        completion_states[row].push_back({row_generation[row], row_base[row]});
        if (owed)
            completion_owed[row] = completion_states[row].size() - 1;
    endfunction

    function automatic void push_acknowledge_state(int row, int path, bit owed);
        int key;
        key = row * PATHS + path;
        acknowledge_states[key].push_back({row_generation[row], row_next[row][path]});
        if (owed)
            acknowledge_owed[key] = acknowledge_states[key].size() - 1;
    endfunction

    function automatic void count_window_writes(bit [255:0] previous, bit [255:0] after, bit [3:0] enabled);
        for (int word = 0; word < WORDS; word++) begin
            if (enabled[word])
                write_rule[word]++;
            if (previous[64 * word +: 64] != after[64 * word +: 64])
                write_least[word]++;
        end
    endfunction

    function automatic void count_path_write(int word, bit changed);
        write_rule[CONTEXT + 1 + word]++;
        if (changed)
            write_least[CONTEXT + 1 + word]++;
    endfunction

    function automatic void count_context_write(bit changed);
        write_rule[CONTEXT]++;
        if (changed)
            write_least[CONTEXT]++;
    endfunction

    function automatic void path_step(int row, int path, bit [31:0] sequence_number);
        bit [31:0] distance;
        distance = sequence_number - row_next[row][path];
        if (distance == 32'd0) begin
            row_next[row][path] = sequence_number + 32'd1;
            count_path_write(path / 2, 1'b1);
            push_acknowledge_state(row, path, 1'b1);
        end else if (distance < 32'h8000_0000) begin
            counter[PATH_GAPS]++;
        end else begin
            counter[PATH_DUPLICATES]++;
            acknowledge_owed[row * PATHS + path] = acknowledge_states[row * PATHS + path].size() - 1;
        end
    endfunction

    function automatic void model_record(int row, int path, bit [31:0] segment, bit [31:0] sequence_number);
        bit [31:0]  distance;
        bit [255:0] previous;
        bit [3:0]   enabled;
        int         bit_index;
        int         head;
        int         run;
        counter[RECORDS]++;
        if (!row_open[row] || !row_mask[row][path]) begin
            counter[DROPPED]++;
            return;
        end
        distance = segment - row_base[row];
        if (distance >= 32'h8000_0000) begin
            counter[DUPLICATES]++;
        end else if (distance >= 32'd256) begin
            counter[OUT_OF_WINDOW]++;
            return;
        end else begin
            bit_index = segment[7:0];
            if (row_window[row][bit_index]) begin
                counter[DUPLICATES]++;
            end else begin
                previous = row_window[row];
                row_window[row][bit_index] = 1'b1;
                enabled = 4'd0;
                enabled[bit_index / 64] = 1'b1;
                head = row_base[row][7:0];
                run = 0;
                while (run < 256 && row_window[row][(head + run) % 256]) begin
                    row_window[row][(head + run) % 256] = 1'b0;
                    enabled[((head + run) % 256) / 64] = 1'b1;
                    run++;
                end
                count_window_writes(previous, row_window[row], enabled);
                if (run != 0) begin
                    row_base[row] = row_base[row] + run;
                    count_context_write(1'b1);
                    push_completion_state(row, 1'b1);
                end
            end
        end
        path_step(row, path, sequence_number);
    endfunction

    function automatic void model_command(bit [2:0] op, int row, int path, bit [31:0] arg0, bit [31:0] arg1);
        bit [63:0]  result;
        bit         checked;
        bit [255:0] previous;
        checked = 1'b1;
        result = 64'd0;
        case (op)
            OP_OPEN: begin
                if (row_open[row]) begin
                    result = 64'd1;
                end else begin
                    previous = row_window[row];
                    row_open[row] = 1'b1;
                    row_base[row] = arg0;
                    row_mask[row] = arg1[3:0];
                    row_generation[row] = row_generation[row] + 2'd1;
                    row_window[row] = 256'd0;
                    count_window_writes(previous, 256'd0, 4'b1111);
                    count_path_write(0, {row_next[row][1], row_next[row][0]} != 64'd0);
                    count_path_write(1, {row_next[row][3], row_next[row][2]} != 64'd0);
                    count_context_write(1'b1);
                    for (int each = 0; each < PATHS; each++)
                        row_next[row][each] = 32'd0;
                    push_completion_state(row, 1'b0);
                    for (int each = 0; each < PATHS; each++)
                        push_acknowledge_state(row, each, 1'b0);
                end
            end
            OP_SET_PATH: begin
                count_path_write(path / 2, row_next[row][path] != arg0);
                row_next[row][path] = arg0;
                push_acknowledge_state(row, path, 1'b0);
            end
            OP_CLOSE: begin
                // a close of a closed row may write its context as release 1.3 does, and need not
                if (row_open[row]) begin
                    count_context_write(1'b1);
                    row_open[row] = 1'b0;
                end else begin
                    write_rule[CONTEXT]++;
                    result = 64'd1;
                end
                completion_owed[row] = -1;
                for (int each = 0; each < PATHS; each++)
                    acknowledge_owed[row * PATHS + each] = -1;
            end
            OP_READ_CONTEXT: result = {25'd0, row_open[row], row_generation[row], row_mask[row], row_base[row]};
            OP_READ_PATH: result = {32'd0, row_next[row][path]};
            OP_READ_WINDOW: result = {row_window[row][64 * arg0[1:0] +: 64]};
            OP_READ_COUNTER: begin
                checked = arg0[2:0] != DEFERRED;
                result = {16'd0, counter[arg0[2:0]]};
            end
            default: finding($sformatf("op %0d is no command", op));
        endcase
        counter[COMMANDS]++;
        response_queue.push_back({checked, result});
    endfunction

    // operations at R0
    function automatic void take_operation(bit report, bit [6:0] row);
        bit [75:0] word;
        bit        skipped;
        operations++;
        if (trace)
            $display("TRACE cycle %0d: R0 %0s of row %0d", cycle, report ? "report" : "request", row);
        skipped = 1'b0;
        for (int ahead = 0; ahead < 3; ahead++)
            if (history_valid[ahead] && history_row[ahead] == row)
                skipped = 1'b1;
        if (!skipped)
            read_rule++;
        if (report) begin
            reports_counted++;
            if (skipped)
                reports_near_row++;
            return;
        end
        if (taken.size() == 0) begin
            finding($sformatf("an operation of row %0d entered R0 that the port never took", row));
            return;
        end
        word = taken.pop_front();
        if (word[72:66] != row || word[75:73] != dut.r0_op)
            finding($sformatf("R0 holds op %0d of row %0d where the port took op %0d of row %0d",
                dut.r0_op, row, word[75:73], word[72:66]));
        if (word[75:73] == OP_RECORD) begin
            records_counted++;
            model_record(word[72:66], word[65:64], word[31:0], word[63:32]);
        end else begin
            commands_counted++;
            model_command(word[75:73], word[72:66], word[65:64], word[31:0], word[63:32]);
        end
    endfunction

    // output words
    function automatic void check_completion(bit [40:0] data);
        int row;
        int found;
        row = data[40:34];
        found = -1;
        for (int index = (completion_matched[row] < 0) ? 0 : completion_matched[row]; index < completion_states[row].size() && found < 0; index++)
            if (completion_states[row][index] == data[33:0])
                found = index;
        if (found < 0)
            finding($sformatf("completion of row %0d with base %h, generation %0d, is no state of the row at or after its last word",
                row, data[31:0], data[33:32]));
        else
            completion_matched[row] = found;
        completions_seen++;
    endfunction

    function automatic void check_acknowledge(bit [42:0] data);
        int key;
        int found;
        key = data[42:36] * PATHS + data[35:34];
        found = -1;
        for (int index = (acknowledge_matched[key] < 0) ? 0 : acknowledge_matched[key]; index < acknowledge_states[key].size() && found < 0; index++)
            if (acknowledge_states[key][index] == data[33:0])
                found = index;
        if (found < 0)
            finding($sformatf("acknowledgment of row %0d path %0d with next_seq %h, generation %0d, is no state of the path at or after its last word",
                data[42:36], data[35:34], data[31:0], data[33:32]));
        else
            acknowledge_matched[key] = found;
        acknowledgments_seen++;
    endfunction

    function automatic void check_response(bit [63:0] data);
        bit [64:0] expected;
        if (response_queue.size() == 0) begin
            finding($sformatf("a response %h with no command in flight", data));
            return;
        end
        expected = response_queue.pop_front();
        if (expected[64] && expected[63:0] !== data)
            finding($sformatf("command result %h, expected %h", data, expected[63:0]));
    endfunction

    function automatic void check_owed();
        for (int row = 0; row < ROWS; row++)
            if (completion_owed[row] > completion_matched[row])
                finding($sformatf("the completion of row %0d with base %h never left the bank",
                    row, completion_states[row][completion_owed[row]][31:0]));
        for (int key = 0; key < ROWS * PATHS; key++)
            if (acknowledge_owed[key] > acknowledge_matched[key])
                finding($sformatf("the acknowledgment of row %0d path %0d with next_seq %h never left the bank",
                    key / PATHS, key % PATHS, acknowledge_states[key][acknowledge_owed[key]][31:0]));
    endfunction

    // every edge
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("CHECK FAILED: %0s, the bench did not finish within %0d cycles (case %0s)", level, WATCHDOG_CYCLES, case_label);
            $finish;
        end

        // The bank registers rst_n at its pin, so words and writes of the traffic ahead of the reset can
        // still come out on its first edges. The model is cleared once the reset is released.
        if (!rst_n) begin
            reset_edges++;
            if (count_after_reset_edges > 0 && reset_edges == count_after_reset_edges) begin
                clear_counts();
                counting = 1'b1;
            end
        end else if (reset_edges != 0) begin
            reset_edges = 0;
            reset_model();
        end

        if (counting) begin
            for (int sram = 0; sram < SRAMS; sram++) begin
                if (read_port[sram] === 1'b1)
                    read_count[sram]++;
                else if (read_port[sram] !== 1'b0)
                    unknown_enables++;
                if (write_port[sram] === 1'b1) begin
                    write_count[sram]++;
                    if (trace)
                        $display("TRACE cycle %0d: %0s writes row %0d", cycle, sram_name(sram), write_row[sram]);
                    if (clear_watch) begin
                        clear_hits[sram][write_row[sram]]++;
                        if (write_value[sram] != 64'd0)
                            clear_nonzero[sram]++;
                    end
                end else if (write_port[sram] !== 1'b0) begin
                    unknown_enables++;
                end
            end
        end

        if (cpl_valid === 1'b1 && cpl_ready)
            check_completion(cpl_data);
        if (ack_valid === 1'b1 && ack_ready)
            check_acknowledge(ack_data);
        if (rsp_valid === 1'b1) begin
            check_response(rsp_data);
            command_outstanding = 1'b0;
        end

        if (!rst_n) begin
            // a core reset cuts off whatever the bank held, and the sender keeps its word
            taken.delete();
            response_queue.delete();
            command_outstanding = 1'b0;
            for (int ahead = 0; ahead < 3; ahead++)
                history_valid[ahead] = 1'b0;
        end else begin
            if (req_valid && req_ready === 1'b1) begin
                taken.push_back(req_data);
                presenting = 1'b0;
            end
            if (dut.r0_valid === 1'b1)
                take_operation(dut.r0_report === 1'b1, dut.r0_row);
            history_valid[2] = history_valid[1];
            history_row[2] = history_row[1];
            history_valid[1] = history_valid[0];
            history_row[1] = history_row[0];
            history_valid[0] = dut.r0_valid === 1'b1;
            history_row[0] = dut.r0_row;
        end

        if (!presenting && request_queue.size() > 0) begin
            if (idle_left < 0)
                idle_left = gap_queue[0];
            if (idle_left > 0) begin
                idle_left--;
            end else if (!(request_queue[0][75:73] != OP_RECORD && command_outstanding)) begin
                if (request_queue[0][75:73] != OP_RECORD)
                    command_outstanding = 1'b1;
                req_data <= request_queue.pop_front();
                void'(gap_queue.pop_front());
                presenting = 1'b1;
                idle_left = -1;
            end
        end
        req_valid <= presenting;

        if (presenting || request_queue.size() > 0 || taken.size() > 0 || command_outstanding
            || dut.r0_valid !== 1'b0 || cpl_valid !== 1'b0 || ack_valid !== 1'b0 || req_ready !== 1'b1 || !rst_n)
            quiet = 0;
        else
            quiet++;
    end

    // requests
    task automatic request(bit [2:0] op, int row, int path, bit [31:0] arg0, bit [31:0] arg1, int gap);
        request_queue.push_back({op, row[6:0], path[1:0], arg1, arg0});
        gap_queue.push_back(gap);
    endtask

    task automatic record(int row, int path, bit [31:0] segment, bit [31:0] sequence_number, int gap = 0);
        request(OP_RECORD, row, path, segment, sequence_number, gap);
    endtask

    task automatic command(bit [2:0] op, int row, int path = 0, bit [31:0] arg0 = 0, bit [31:0] arg1 = 0, int gap = 0);
        request(op, row, path, arg0, arg1, gap);
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        quiet = 0;
        while (quiet < QUIET_CYCLES) begin
            @(posedge core_clk);
            waited++;
            if (waited > DRAIN_LIMIT) begin
                finding("the bank never fell quiet");
                request_queue.delete();
                gap_queue.delete();
                return;
            end
        end
    endtask

    // counting windows
    function automatic void clear_counts();
        for (int sram = 0; sram < SRAMS; sram++) begin
            read_count[sram] = 0;
            write_count[sram] = 0;
            write_rule[sram] = 0;
            write_least[sram] = 0;
            clear_nonzero[sram] = 0;
            for (int row = 0; row < ROWS; row++)
                clear_hits[sram][row] = 0;
        end
        unknown_enables = 0;
        read_rule = 0;
        operations = 0;
        records_counted = 0;
        commands_counted = 0;
        reports_counted = 0;
        reports_near_row = 0;
    endfunction

    task automatic start_counting();
        drain();
        clear_counts();
        counting = 1'b1;
    endtask

    function automatic string list_counts(int first, int last, int values [SRAMS]);
        string text;
        text = "";
        for (int sram = first; sram <= last; sram++)
            text = {text, (sram == first) ? "" : " ", $sformatf("%0d", values[sram])};
        return text;
    endfunction

    // Reads must equal the rule. Writes may not exceed it and may not fall below the words that changed.
    task automatic stop_counting(int extra_writes = 0);
        drain();
        counting = 1'b0;
        count_after_reset_edges = 0;
        if (unknown_enables != 0)
            finding($sformatf("%0d unknown SRAM enables", unknown_enables));
        for (int sram = 0; sram < SRAMS; sram++) begin
            write_rule[sram] += extra_writes;
            write_least[sram] += extra_writes;
            if (read_count[sram] != read_rule)
                finding($sformatf("%0s read %0d times, the rule gives %0d for %0d operations",
                    sram_name(sram), read_count[sram], read_rule, operations));
            if (write_count[sram] > write_rule[sram])
                finding($sformatf("%0s written %0d times, over the bound of %0d",
                    sram_name(sram), write_count[sram], write_rule[sram]));
            else if (write_count[sram] < write_least[sram])
                finding($sformatf("%0s written %0d times, below the %0d writes whose word changed",
                    sram_name(sram), write_count[sram], write_least[sram]));
        end
        count_text = $sformatf("%0d operations (%0d records, %0d commands, %0d reports); reads %0s of %0d; window writes %0s, bound %0s; context writes %0d, bound %0d; path writes %0s, bound %0s",
            operations, records_counted, commands_counted, reports_counted,
            list_counts(0, SRAMS - 1, read_count), read_rule,
            list_counts(0, WORDS - 1, write_count), list_counts(0, WORDS - 1, write_rule),
            write_count[CONTEXT], write_rule[CONTEXT],
            list_counts(CONTEXT + 1, SRAMS - 1, write_count), list_counts(CONTEXT + 1, SRAMS - 1, write_rule));
    endtask

    task automatic open_case(string label, string title);
        case_label = label;
        case_title = title;
        case_findings = 0;
        count_text = "no counts";
    endtask

    task automatic close_case();
        drain();
        check_owed();
        cases_run++;
        if (case_findings == 0) begin
            $display("PASS case %0s (%0s): %0s", case_label, case_title, count_text);
        end else begin
            cases_failed++;
            failed_labels = {failed_labels, (failed_labels == "") ? "" : " ", case_label};
            $display("FAIL case %0s (%0s): %0d findings; %0s", case_label, case_title, case_findings, count_text);
        end
    endtask

    function automatic void expect_equal(string what, longint seen, longint expected);
        if (seen != expected)
            finding($sformatf("%0s is %0d, expected %0d", what, seen, expected));
    endfunction

    // model against hand figures
    function automatic void expect_bound(string window, int context_writes, string paths);
        if (list_counts(0, WORDS - 1, write_rule) != window || write_rule[CONTEXT] != context_writes
            || list_counts(CONTEXT + 1, SRAMS - 1, write_rule) != paths)
            finding($sformatf("the model's bound (window %0s, context %0d, path %0s) is not the case's own (window %0s, context %0d, path %0s)",
                list_counts(0, WORDS - 1, write_rule), write_rule[CONTEXT], list_counts(CONTEXT + 1, SRAMS - 1, write_rule),
                window, context_writes, paths));
    endfunction

    task automatic read_back_row(int row);
        command(OP_READ_CONTEXT, row);
        for (int word = 0; word < WORDS; word++)
            command(OP_READ_WINDOW, row, 0, word);
        for (int path = 0; path < PATHS; path++)
            command(OP_READ_PATH, row, path);
    endtask

    task automatic read_back_counters();
        for (int index = 0; index < 8; index++)
            if (index != DEFERRED)
                command(OP_READ_COUNTER, 0, 0, index);
    endtask

    // a) a bit in each word
    task automatic case_set_bits();
        int        row;
        bit [31:0] base;
        row = 10;
        base = 32'h0001_0000;
        open_case("a", "a set bit in each word");
        command(OP_OPEN, row, 0, base, 4'hF);
        start_counting();
        record(row, 3, base + 200, 0, 5);
        record(row, 1, base + 70, 0, 5);
        record(row, 2, base + 130, 0, 5);
        record(row, 0, base + 5, 0, 5);
        record(row, 0, base + 0, 1, 5);
        stop_counting();
        expect_bound("2 1 1 1", 1, "3 2");
        read_back_row(row);
        close_case();
    endtask

    // b) head advances
    task automatic case_head_advance();
        bit [31:0] base;
        int        sequence_number;
        open_case("b", "head advance across two and four words");
        command(OP_OPEN, 20, 0, 32'h2000_0000 + 60, 4'hF);
        command(OP_OPEN, 21, 0, 32'h3000_0000 + 250, 4'hF);
        start_counting();
        base = 32'h2000_0000 + 60;
        for (int offset = 1; offset <= 6; offset++)
            record(20, 0, base + offset, offset - 1);
        record(20, 0, base, 6);
        base = 32'h3000_0000 + 250;
        sequence_number = 0;
        for (int offset = 136; offset >= 1; offset--) begin
            record(21, 1, base + offset, sequence_number);
            sequence_number++;
        end
        record(21, 1, base, sequence_number);
        stop_counting();
        expect_bound("69 69 4 6", 2, "144 0");
        read_back_row(20);
        read_back_row(21);
        close_case();
    endtask

    // c) reopen
    task automatic case_reopen();
        int        row;
        bit [31:0] base;
        bit [47:0] duplicates_before;
        row = 30;
        base = 32'h4000_0000;
        open_case("c", "reopen clears every word");
        command(OP_OPEN, row, 0, base, 4'hF);
        start_counting();
        record(row, 0, base + 70, 0, 5);
        record(row, 0, base + 200, 1, 5);
        command(OP_CLOSE, row, 0, 0, 0, 5);
        command(OP_OPEN, row, 0, 5000, 4'hF, 5);
        drain();
        duplicates_before = counter[DUPLICATES];
        record(row, 0, 5064, 0, 5);
        record(row, 0, 5190, 1, 5);
        stop_counting();
        expect_bound("1 3 1 3", 2, "5 1");
        expect_equal("the model's duplicates at the old bit positions", counter[DUPLICATES] - duplicates_before, 0);
        expect_equal("the model's window word 1", row_window[row][127:64], 64'd1 << 6);
        read_back_row(row);
        read_back_counters();
        close_case();
    endtask

    // d) core reset in mid-traffic
    task automatic case_core_reset();
        int        missing;
        int        repeated;
        int        nonzero_rows;
        open_case("d", "core reset in mid-traffic");
        for (int row = 40; row < 44; row++)
            command(OP_OPEN, row, 0, 32'h100 * row, 4'hF);
        drain();
        for (int index = 0; index < 400; index++)
            record(40 + index % 4, 0, 32'h100 * (40 + index % 4) + index / 4, index / 4);
        repeat (60) @(posedge core_clk);
        clear_watch = 1'b1;
        count_after_reset_edges = RESET_CYCLES;
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        // the offered word stays across the reset
        request_queue.delete();
        gap_queue.delete();
        rst_n <= 1'b1;
        stop_counting(ROWS);
        clear_watch = 1'b0;
        missing = 0;
        repeated = 0;
        nonzero_rows = 0;
        for (int sram = 0; sram < SRAMS; sram++) begin
            for (int row = 0; row < ROWS; row++) begin
                if (clear_hits[sram][row] == 0)
                    missing++;
                if (clear_hits[sram][row] > 1)
                    repeated++;
            end
            if (clear_nonzero[sram] != 0)
                finding($sformatf("%0s took %0d writes of nonzero data in the row clear", sram_name(sram), clear_nonzero[sram]));
        end
        if (missing != 0)
            finding($sformatf("%0d rows of the seven SRAMs were not written in the row clear", missing));
        if (repeated != 0)
            finding($sformatf("%0d rows of the seven SRAMs were written more than once in the row clear", repeated));
        for (int row = 0; row < ROWS; row++)
            if (dut.g_window[0].u_window.memory[row] !== 64'd0 || dut.g_window[1].u_window.memory[row] !== 64'd0
                || dut.g_window[2].u_window.memory[row] !== 64'd0 || dut.g_window[3].u_window.memory[row] !== 64'd0
                || dut.u_context.memory[row] !== 64'd0
                || dut.g_path[0].u_path.memory[row] !== 64'd0 || dut.g_path[1].u_path.memory[row] !== 64'd0)
                nonzero_rows++;
        if (nonzero_rows != 0)
            finding($sformatf("%0d rows hold a nonzero word in some SRAM after the row clear", nonzero_rows));
        expect_equal("records taken after the reset", counter[RECORDS], 1);
        expect_equal("records dropped after the reset", counter[DROPPED], 1);
        count_text = {count_text, $sformatf("; row clear: %0d rows missing, %0d written twice, %0d left nonzero",
            missing, repeated, nonzero_rows)};
        read_back_counters();
        read_back_row(40);
        command(OP_OPEN, 40, 0, 32'h77, 4'h1);
        record(40, 0, 32'h77, 0);
        drain();
        read_back_row(40);
        close_case();
    endtask

    // e) one connection, spaced
    task automatic case_spacing(int apart);
        bit [31:0] base;
        int        planned;
        open_case($sformatf("e%0d", apart), $sformatf("one connection, %0d cycles apart", apart));
        if (!row_open[50])
            command(OP_OPEN, 50, 0, 32'h5000_0000, 4'h1);
        drain();
        base = row_base[50];
        start_counting();
        for (int index = 0; index < 8; index++)
            record(50, 0, base + (index ^ 1), row_next[50][0] + index, (index == 0) ? 0 : apart - 1);
        stop_counting();
        planned = (apart <= 3) ? 1 : 8;
        if (read_rule != planned)
            finding($sformatf("the rule gives %0d reads where %0d records %0d apart give %0d; they were not %0d apart at R0",
                read_rule, records_counted, apart, planned, apart));
        read_back_row(50);
        close_case();
    endtask

    // f) path duplicate and gap
    task automatic case_path_duplicate();
        int        row;
        bit [31:0] base;
        row = 60;
        base = 32'h6000_0000;
        open_case("f", "path duplicate and gap");
        command(OP_OPEN, row, 0, base, 4'hF);
        command(OP_SET_PATH, row, 1, 100);
        command(OP_SET_PATH, row, 3, 7);
        start_counting();
        record(row, 1, base + 10, 100, 5);
        record(row, 1, base + 11, 100, 5);
        record(row, 1, base + 12, 105, 5);
        record(row, 3, base + 80, 7, 5);
        record(row, 3, base + 10, 3, 5);
        record(row, 3, base - 5, 20, 5);
        stop_counting();
        expect_bound("3 1 0 0", 0, "1 1");
        if (reports_counted == 0)
            finding("no report operation answered the path duplicates");
        read_back_row(row);
        read_back_counters();
        close_case();
    endtask

    // g) commands and reports between records
    function automatic bit [31:0] paired_segment();
        pair_next++;
        return pair_base + ((pair_next - 1) ^ 1);
    endfunction

    task automatic records_of_path(int row, int path, int count, ref bit [31:0] sequence_number [PATHS]);
        for (int index = 0; index < count; index++) begin
            record(row, path, paired_segment(), sequence_number[path]);
            sequence_number[path]++;
        end
    endtask

    task automatic case_commands_between();
        int        row;
        bit [31:0] sequence_number [PATHS];
        row = 70;
        pair_base = 32'h7000_0000;
        pair_next = 0;
        open_case("g", "commands and reports between records");
        command(OP_OPEN, row, 0, pair_base, 4'hF);
        start_counting();
        for (int path = 0; path < PATHS; path++)
            sequence_number[path] = 0;
        records_of_path(row, 0, 4, sequence_number);
        command(OP_READ_WINDOW, row, 0, 0);
        records_of_path(row, 1, 10, sequence_number);
        command(OP_READ_PATH, row, 1);
        records_of_path(row, 0, 10, sequence_number);
        command(OP_SET_PATH, row, 2, 500);
        sequence_number[2] = 500;
        records_of_path(row, 2, 10, sequence_number);
        command(OP_CLOSE, row);
        records_of_path(row, 0, 4, sequence_number);
        pair_base = 32'h7100_0000;
        pair_next = 0;
        command(OP_OPEN, row, 0, pair_base, 4'hF);
        for (int path = 0; path < PATHS; path++)
            sequence_number[path] = 0;
        records_of_path(row, 3, 10, sequence_number);

        // a path duplicate brings a report operation while records of its row keep coming
        record(row, 3, paired_segment(), 0);
        records_of_path(row, 0, 29, sequence_number);
        record(row, 3, paired_segment(), 1);
        records_of_path(row, 1, 29, sequence_number);
        stop_counting();
        if (reports_counted == 0)
            finding("no report operation entered the window");
        else if (reports_near_row == 0)
            finding("no report operation met an operation of its row within three cycles");
        count_text = {count_text, $sformatf("; %0d of %0d reports within three cycles of an operation of their row",
            reports_near_row, reports_counted)};
        read_back_row(row);
        close_case();
    endtask

    // i1 and i2) runs through two full words
    // Row 80 + word has its head at bit 10 of window word "word", and each run crosses the two words after
    // it into the third, past bit 255 for words 1 to 3. The base of row 83 also wraps past 2^32.
    function automatic bit [31:0] run_base(int word);
        return {(word == 3) ? 24'hFF_FFFF : 24'h80_0000 + word[23:0], 8'(64 * word + 10)};
    endfunction

    task automatic case_run_two_full_words();
        int        row;
        bit [31:0] base;
        bit [31:0] advance;
        open_case("i1", "a run from each word through two full words into the third");
        for (int word = 0; word < WORDS; word++)
            command(OP_OPEN, 80 + word, 0, run_base(word), 4'hF);
        start_counting();

        // the rest of the head word, two full words and four bits of the third, then the head
        for (int word = 0; word < WORDS; word++) begin
            row = 80 + word;
            base = run_base(word);
            for (int offset = 1; offset <= 185; offset++)
                record(row, word, base + offset, offset - 1);
            record(row, word, base, 185);
        end

        // The first of the four bits comes again one lap later. It follows the other rows, so that its
        // window is read from the SRAM and not forwarded from the run.
        for (int word = 0; word < WORDS; word++)
            record(80 + word, word, run_base(word) + 438, 186);
        stop_counting();
        expect_bound("190 190 190 190", 4, "374 374");
        for (int word = 0; word < WORDS; word++) begin
            row = 80 + word;
            advance = row_base[row] - run_base(word);
            expect_equal($sformatf("the model's head advance in row %0d", row), advance, 186);
            expect_equal($sformatf("the model's window word %0d of row %0d", (word + 3) % WORDS, row),
                row_window[row][64 * ((word + 3) % WORDS) +: 64], 64'd1);
            read_back_row(row);
        end
        read_back_counters();
        close_case();
    endtask

    // The rest of the lap follows from just below that bit down to the head, so that the run stops just
    // past the bit. A bit of the earlier run that was cleared but stayed set in the SRAM carries it further.
    task automatic case_next_lap();
        int        row;
        bit [31:0] base;
        bit [31:0] sequence_number;
        bit [31:0] advance;
        open_case("i2", "the lap after a run through two full words");
        start_counting();
        for (int word = 0; word < WORDS; word++) begin
            row = 80 + word;
            base = run_base(word);
            sequence_number = row_next[row][word];
            for (int offset = 437; offset >= 186; offset--) begin
                record(row, word, base + offset, sequence_number);
                sequence_number++;
            end
        end
        stop_counting();
        expect_bound("255 255 255 255", 4, "504 504");
        for (int word = 0; word < WORDS; word++) begin
            row = 80 + word;
            advance = row_base[row] - run_base(word);
            expect_equal($sformatf("the model's head advance in row %0d", row), advance, 439);
            read_back_row(row);
        end
        read_back_counters();
        close_case();
    endtask

    // per-record figures
    task automatic show_figures(string name);
        int reads_total;
        reads_total = 0;
        for (int sram = 0; sram < SRAMS; sram++)
            reads_total += read_count[sram];
        $display("FIGURE %0s per record over %0d records: reads %0.3f, window writes %0.3f, path writes %0.3f, context writes %0.3f, port cycles %0.3f; reads skipped %0.1f%%",
            name, records_counted,
            real'(reads_total) / records_counted,
            real'(write_count[0] + write_count[1] + write_count[2] + write_count[3]) / records_counted,
            real'(write_count[CONTEXT + 1] + write_count[CONTEXT + 2]) / records_counted,
            real'(write_count[CONTEXT]) / records_counted,
            real'(reads_total + write_count[0] + write_count[1] + write_count[2] + write_count[3]
                + write_count[CONTEXT] + write_count[CONTEXT + 1] + write_count[CONTEXT + 2]) / records_counted,
            100.0 * (1.0 - real'(reads_total) / (SRAMS * operations)));
    endtask

    // h1) spread over 128 rows
    task automatic case_spread();
        bit [31:0] segment [ROWS];
        bit [31:0] sequence_number [ROWS][PATHS];
        int        row;
        int        path;
        open_case("h1", "records spread over 128 rows");
        for (row = 0; row < ROWS; row++)
            if (row_open[row])
                command(OP_CLOSE, row);
        for (row = 0; row < ROWS; row++)
            command(OP_OPEN, row, 0, random32(), 4'hF);
        drain();
        for (row = 0; row < ROWS; row++) begin
            segment[row] = row_base[row];
            for (path = 0; path < PATHS; path++)
                sequence_number[row][path] = row_next[row][path];
        end
        start_counting();
        for (int index = 0; index < SPREAD_RECORDS; index++) begin
            row = index % ROWS;
            path = (index / ROWS) % PATHS;
            record(row, path, segment[row], sequence_number[row][path]);
            segment[row]++;
            sequence_number[row][path]++;
        end
        stop_counting();
        show_figures("h1");
        close_case();
    endtask

    // h2 and h3) four rows of one bank
    task automatic case_four_rows(string label, bit random_rows, int first_row);
        bit [31:0] segment_pool [4][$];
        bit [31:0] segment_next [4];
        bit [31:0] sequence_number [4][PATHS];
        bit [31:0] block [BLOCK];
        int        path;
        int        slot;
        int        pick;
        bit [31:0] swap;
        open_case(label, random_rows ? "four rows in random order, as the locked workload" : "four rows round-robin");
        drain();
        for (slot = 0; slot < 4; slot++) begin
            segment_next[slot] = row_base[first_row + slot];
            for (path = 0; path < PATHS; path++)
                sequence_number[slot][path] = row_next[first_row + slot][path];
        end
        start_counting();
        for (int index = 0; index < LOCAL_RECORDS; index++) begin
            slot = random_rows ? random_below(4) : index % 4;
            path = random_below(PATHS);
            if (segment_pool[slot].size() == 0) begin
                for (int offset = 0; offset < BLOCK; offset++)
                    block[offset] = segment_next[slot] + offset;
                for (int offset = BLOCK - 1; offset > 0; offset--) begin
                    pick = random_below(offset + 1);
                    swap = block[offset];
                    block[offset] = block[pick];
                    block[pick] = swap;
                end
                for (int offset = 0; offset < BLOCK; offset++)
                    segment_pool[slot].push_back(block[offset]);
                segment_next[slot] += BLOCK;
            end
            record(first_row + slot, path, segment_pool[slot].pop_front(), sequence_number[slot][path]);
            sequence_number[slot][path]++;
        end
        stop_counting();
        show_figures(label);
        close_case();
    endtask

    initial begin
        if (!$value$plusargs("level=%s", level)) begin
            $display("CHECK FAILED: no design level given (+level=NAME)");
            $finish;
        end
        trace = $test$plusargs("trace");
        random_state = 32'h1D2C3B4A;
        cycle = 0;
        counting = 1'b0;
        count_after_reset_edges = 0;
        reset_edges = 0;
        clear_watch = 1'b0;
        presenting = 1'b0;
        idle_left = -1;
        command_outstanding = 1'b0;
        quiet = 0;
        cases_run = 0;
        cases_failed = 0;
        failed_labels = "";
        completions_seen = 0;
        acknowledgments_seen = 0;
        case_label = "bring-up";
        case_findings = 0;
        for (int ahead = 0; ahead < 3; ahead++)
            history_valid[ahead] = 1'b0;
        reset_model();
        clear_counts();
        rst_n = 1'b0;
        req_valid = 1'b0;
        req_data = 76'd0;
        cpl_ready = 1'b1;
        ack_ready = 1'b1;

        // bring-up
        repeat (RESET_CYCLES) @(posedge core_clk);
        rst_n <= 1'b1;
        drain();
        if (case_findings != 0) begin
            $display("CHECK FAILED: %0s, %0d findings at bring-up", level, case_findings);
            $finish;
        end

        case_set_bits();
        case_head_advance();
        case_reopen();
        case_core_reset();
        for (int apart = 1; apart <= 4; apart++)
            case_spacing(apart);
        case_path_duplicate();
        case_commands_between();
        case_run_two_full_words();
        case_next_lap();
        case_spread();
        case_four_rows("h2", 1'b0, 0);
        case_four_rows("h3", 1'b1, 4);

        if (cases_failed == 0)
            $display("CHECK PASSED: %0s, %0d cases; %0d completions and %0d acknowledgments checked",
                level, cases_run, completions_seen, acknowledgments_seen);
        else
            $display("CHECK FAILED: %0s, %0d of %0d cases failed (%0s)", level, cases_failed, cases_run, failed_labels);
        $finish;
    end

endmodule
