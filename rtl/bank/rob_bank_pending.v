module rob_bank_pending (
    input  wire        clock,
    input  wire        reset,

    input  wire [6:0]  completion_row,
    input  wire        completion_set,
    input  wire        completion_clear,

    input  wire [8:0]  acknowledge_key,
    input  wire        acknowledge_set,
    input  wire        acknowledge_clear,

    input  wire        purge,
    input  wire [6:0]  purge_row,

    input  wire [6:0]  read_row,
    output wire        read_completion,
    output wire [3:0]  read_acknowledge,

    input  wire        report_started,
    input  wire [6:0]  report_row,

    output wire        any_pending,
    output reg  [6:0]  candidate_row
);

    reg  [127:0] completion_pending;
    reg  [511:0] acknowledge_pending;
    reg  [6:0]   candidate_next;

    wire [127:0] row_pending;
    reg  [127:0] row_pending_late;
    reg  [127:1] after_last;
    wire [127:0] search;
    wire [127:0] lowest;

    integer row;
    integer key;
    integer place;
    genvar  bank_row;

    // pending bits
    always @(posedge clock) begin
        if (reset) begin
            completion_pending <= 128'd0;
        end else begin
            for (row = 0; row < 128; row = row + 1) begin
                if (purge && purge_row == row[6:0]) begin
                    completion_pending[row] <= 1'b0;
                end else if (completion_set && completion_row == row[6:0]) begin
                    completion_pending[row] <= 1'b1;
                end else if (completion_clear && completion_row == row[6:0]) begin
                    completion_pending[row] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            acknowledge_pending <= 512'd0;
        end else begin
            for (key = 0; key < 512; key = key + 1) begin
                if (purge && purge_row == key[8:2]) begin
                    acknowledge_pending[key] <= 1'b0;
                end else if (acknowledge_set && acknowledge_key == key[8:0]) begin
                    acknowledge_pending[key] <= 1'b1;
                end else if (acknowledge_clear && acknowledge_key == key[8:0]) begin
                    acknowledge_pending[key] <= 1'b0;
                end
            end
        end
    end

    assign read_completion = completion_pending[read_row];
    assign read_acknowledge = acknowledge_pending[4 * read_row +: 4];

    generate
        for (bank_row = 0; bank_row < 128; bank_row = bank_row + 1) begin : g_row
            assign row_pending[bank_row] = completion_pending[bank_row] | (|acknowledge_pending[4 * bank_row +: 4]);
        end
    endgenerate

    assign any_pending = |row_pending;

    // round robin from the row after the last report
    always @(posedge clock) begin
        if (reset) begin
            after_last <= 127'd0;
        end else if (report_started) begin
            after_last <= {127{1'b1}} << report_row;
        end
    end

    always @(posedge clock) begin
        row_pending_late <= row_pending;
    end

    assign search = (|(row_pending_late & {after_last, 1'b0})) ? (row_pending_late & {after_last, 1'b0}) : row_pending_late;
    assign lowest = search & (~search + 128'd1);

    always @(*) begin
        candidate_next = 7'd0;
        for (place = 0; place < 128; place = place + 1) begin
            if (lowest[place]) begin
                candidate_next = candidate_next | place[6:0];
            end
        end
    end

    always @(posedge clock) begin
        candidate_row <= candidate_next;
    end

endmodule
