module rob_bank_merge_buffer #(
    parameter DEPTH = 12,
    parameter INDEX_WIDTH = 4,
    parameter COUNT_WIDTH = 4,
    parameter KEY_WIDTH = 7,
    parameter DATA_WIDTH = 34
) (
    input  wire                              clock,
    input  wire                              reset,

    input  wire                              event_valid,
    input  wire                              event_reserve,
    input  wire [KEY_WIDTH-1:0]              event_key,
    input  wire [DATA_WIDTH-1:0]             event_data,
    output wire                              event_taken,
    output wire                              event_deferred,

    input  wire                              purge,
    input  wire [6:0]                        purge_row,

    output reg                               out_valid,
    output reg  [KEY_WIDTH+DATA_WIDTH-1:0]   out_data,
    input  wire                              out_ready,
    output reg                               holds_old
);

    reg  [DEPTH-1:0]      entry_valid;
    reg  [KEY_WIDTH-1:0]  entry_key [0:DEPTH-1];
    reg  [DATA_WIDTH-1:0] entry_data [0:DEPTH-1];

    reg  [INDEX_WIDTH-1:0] head;
    reg  [INDEX_WIDTH-1:0] tail;
    reg  [COUNT_WIDTH-1:0] count;

    wire [DEPTH-1:0]      match;
    wire [DEPTH-1:0]      write;
    wire [DEPTH-1:0]      purged;
    wire [DEPTH-1:0]      at_head;
    wire                  any_match;
    wire                  room;
    wire                  allocate;

    wire                  occupied;
    wire                  head_live;
    wire                  load;
    wire                  pop_live;
    wire                  pop;
    reg  [KEY_WIDTH-1:0]  head_key;
    reg  [DATA_WIDTH-1:0] head_data;
    wire                  out_valid_next;

    wire [INDEX_WIDTH-1:0] head_next;
    wire [INDEX_WIDTH-1:0] tail_next;

    genvar  entry;
    integer index;
    integer select;

    // key search
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign match[entry] = entry_valid[entry] & (entry_key[entry] == event_key);
            assign write[entry] = event_valid & (match[entry] | (allocate & (tail == entry)));
            assign purged[entry] = purge & (entry_key[entry][KEY_WIDTH-1 -: 7] == purge_row);
            assign at_head[entry] = head == entry;
        end
    endgenerate

    assign any_match = |match;
    assign room = event_reserve ? (count < DEPTH - 1) : (count < DEPTH);
    assign allocate = event_valid & ~any_match & room;

    assign event_taken = event_valid & (any_match | room);
    assign event_deferred = event_valid & ~any_match & ~room;

    // oldest entry to the output register, purged ones skipped
    assign occupied = count != 0;
    assign head_live = |(entry_valid & at_head);
    assign load = out_ready | ~out_valid;
    assign pop_live = occupied & head_live & load;
    assign pop = pop_live | (occupied & ~head_live);

    // an event that replaces the leaving entry leaves with it
    always @(*) begin
        head_key = {KEY_WIDTH{1'b0}};
        head_data = {DATA_WIDTH{1'b0}};
        for (select = 0; select < DEPTH; select = select + 1) begin
            head_key = head_key | (entry_key[select] & {KEY_WIDTH{at_head[select]}});
            head_data = head_data | (entry_data[select] & {DATA_WIDTH{at_head[select]}});
        end
        if (event_valid && |(match & at_head)) begin
            head_data = event_data;
        end
    end

    assign out_valid_next = load ? pop_live : out_valid;

    assign head_next = (head == DEPTH - 1) ? {INDEX_WIDTH{1'b0}} : head + 1'b1;
    assign tail_next = (tail == DEPTH - 1) ? {INDEX_WIDTH{1'b0}} : tail + 1'b1;

    always @(posedge clock) begin
        if (reset) begin
            head <= {INDEX_WIDTH{1'b0}};
            tail <= {INDEX_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (allocate) begin
                tail <= tail_next;
            end
            count <= count + allocate - pop;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
        end else begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                if (pop && at_head[index]) begin
                    entry_valid[index] <= 1'b0;
                end else if (write[index]) begin
                    entry_valid[index] <= 1'b1;
                end else if (purged[index]) begin
                    entry_valid[index] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clock) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (write[index]) begin
                entry_key[index] <= event_key;
                entry_data[index] <= event_data;
            end
        end
    end

    // output register
    always @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b0;
            holds_old <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            holds_old <= purge ? out_valid_next : holds_old & ~(out_valid & out_ready);
        end
    end

    always @(posedge clock) begin
        if (load && pop_live) begin
            out_data <= {head_key, head_data};
        end
    end

endmodule
