module rob_lane_buffer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        enable,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [74:0] in_data,
    output wire        head_valid,
    output wire [74:0] head_data,
    input  wire        head_pop
);

    reg        head_full;
    reg [74:0] head_word;
    reg        spare_full;
    reg [74:0] spare_word;
    reg        ready;

    wire accept = in_valid & ready;
    wire head_load = head_pop | ~head_full;
    wire spare_next = ~head_load & (spare_full | accept);

    // flags
    always @(posedge clock) begin
        if (!reset_n) begin
            head_full <= 1'b0;
            spare_full <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (head_load) begin
                head_full <= spare_full | accept;
            end
            spare_full <= spare_next;
            ready <= enable & ~spare_next;
        end
    end

    // words
    always @(posedge clock) begin
        if (head_load) begin
            head_word <= spare_full ? spare_word : in_data;
        end
        if (accept) begin
            spare_word <= in_data;
        end
    end

    assign in_ready = ready;
    assign head_valid = head_full;
    assign head_data = head_word;

endmodule
