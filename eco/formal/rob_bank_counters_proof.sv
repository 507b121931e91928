module rob_bank_counters_proof (
    input  wire        clock,
    input  wire        reset,

    input  wire        record,
    input  wire        duplicate,
    input  wire        out_of_window,
    input  wire        dropped,
    input  wire        gap,
    input  wire        path_duplicate,
    input  wire [1:0]  deferred,
    input  wire        command,

    input  wire [2:0]  select
);

    wire [47:0] value;
    wire [47:0] expected_value;

    rob_bank_counters unit (
        .clock          (clock),
        .reset          (reset),
        .record         (record),
        .duplicate      (duplicate),
        .out_of_window  (out_of_window),
        .dropped        (dropped),
        .gap            (gap),
        .path_duplicate (path_duplicate),
        .deferred       (deferred),
        .command        (command),
        .select         (select),
        .value          (value)
    );

    rob_bank_counters_reference reference (
        .clock          (clock),
        .reset          (reset),
        .record         (record),
        .duplicate      (duplicate),
        .out_of_window  (out_of_window),
        .dropped        (dropped),
        .gap            (gap),
        .path_duplicate (path_duplicate),
        .deferred       (deferred),
        .command        (command),
        .select         (select),
        .value          (expected_value)
    );

    // start of the run
    // started has no initial value, so a run starts either before its first reset with both sides
    // in any state, or with both sides in any one equal state. Every state of the reference can be
    // reached from reset, so a run of the second kind is one that the hardware can take, and a cut
    // carry shows in one step instead of after 2^32 events.
    reg first = 1'b1;
    reg started;

    always @(posedge clock) begin
        first <= 1'b0;
        if (reset)
            started <= 1'b1;
    end

    // unit registers by counter index
    wire [383:0] unit_counts = {
        unit.commands,
        unit.deferred_count,
        unit.path_duplicates,
        unit.path_gaps,
        unit.dropped_count,
        unit.out_of_window_count,
        unit.duplicates,
        unit.records
    };

    // registers and read value
    always @(*) begin
        if (first && started)
            assume (unit_counts == reference.counts && unit.deferred_late == reference.late);

        if (started) begin
            records: assert (unit.records == reference.counts[0 +: 48]);
            duplicates: assert (unit.duplicates == reference.counts[48 +: 48]);
            out_of_window_count: assert (unit.out_of_window_count == reference.counts[96 +: 48]);
            dropped_count: assert (unit.dropped_count == reference.counts[144 +: 48]);
            path_gaps: assert (unit.path_gaps == reference.counts[192 +: 48]);
            path_duplicates: assert (unit.path_duplicates == reference.counts[240 +: 48]);
            deferred_count: assert (unit.deferred_count == reference.counts[288 +: 48]);
            commands: assert (unit.commands == reference.counts[336 +: 48]);
            deferred_late: assert (unit.deferred_late == reference.late);
            read: assert (value == expected_value);
        end
    end

endmodule
