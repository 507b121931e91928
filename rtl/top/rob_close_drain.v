module rob_close_drain (
    input  wire       clock,
    input  wire       reset_n,
    input  wire       start,
    input  wire       select_second,
    input  wire [7:0] first_count,
    input  wire       first_pop,
    input  wire [7:0] second_count,
    input  wire       second_pop,
    input  wire       output_full,
    input  wire       spare_valid,
    input  wire       sent,
    output wire       busy
);

    reg       queue_phase;
    reg [7:0] queue_left;
    reg       port_phase;
    reg [1:0] port_left;

    wire queue_pop = select_second ? second_pop : first_pop;
    wire [7:0] queue_count = select_second ? second_count : first_count;

    wire [7:0] queue_base = start ? queue_count : queue_left;
    wire [7:0] queue_base_down = queue_base - 8'd1;
    wire [7:0] queue_next = queue_pop ? queue_base_down : queue_base;

    // the last word of the queue is the newest in the output registers once queue_left is zero
    always @(posedge clock) begin
        if (!reset_n) begin
            queue_phase <= 1'b0;
            queue_left <= 8'd0;
            port_phase <= 1'b0;
            port_left <= 2'd0;
        end else if (start) begin
            queue_phase <= 1'b1;
            queue_left <= queue_next;
        end else if (queue_phase) begin
            if (queue_left == 8'd0) begin
                queue_phase <= 1'b0;
                port_phase <= 1'b1;
                port_left <= {1'b0, output_full} + {1'b0, spare_valid};
            end else begin
                queue_left <= queue_next;
            end
        end else if (port_phase) begin
            if (port_left == 2'd0) begin
                port_phase <= 1'b0;
            end else begin
                port_left <= port_left - {1'b0, sent};
            end
        end
    end

    assign busy = queue_phase | port_phase;

endmodule
