module rob_output_merge #(
    parameter WIDTH = 42
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             first_valid,
    input  wire [WIDTH-1:0] first_data,
    output wire             first_pop,
    input  wire             second_valid,
    input  wire [WIDTH-1:0] second_data,
    output wire             second_pop,
    output wire             port_valid,
    input  wire             port_ready,
    output wire [WIDTH:0]   port_data,
    output wire             spare_valid,
    output wire             sent
);

    reg           out_full;
    reg [WIDTH:0] out_word;
    reg           spare_full;
    reg [WIDTH:0] spare_word;
    reg           second_last;
    reg           port_sent;

    // queue head arbiter
    wire space = ~(out_full & spare_full);
    wire both = first_valid & second_valid;
    wire pick_second = both ? ~second_last : second_valid;
    wire take_first = space & first_valid & ~pick_second;
    wire take_second = space & second_valid & pick_second;
    wire incoming = take_first | take_second;
    wire [WIDTH:0] incoming_word = pick_second ? {1'b1, second_data} : {1'b0, first_data};

    // the ready pin drives load enables only
    wire out_load = port_ready | ~out_full;

    always @(posedge clock) begin
        if (!reset_n) begin
            out_full <= 1'b0;
            spare_full <= 1'b0;
            second_last <= 1'b0;
            port_sent <= 1'b0;
        end else begin
            if (out_load) begin
                out_full <= spare_full | incoming;
            end
            spare_full <= ~out_load & (spare_full | incoming);
            if (incoming) begin
                second_last <= pick_second;
            end
            port_sent <= out_full & port_ready;
        end
    end

    always @(posedge clock) begin
        if (out_load) begin
            out_word <= spare_full ? spare_word : incoming_word;
        end
        if (incoming) begin
            spare_word <= incoming_word;
        end
    end

    assign first_pop = take_first;
    assign second_pop = take_second;
    assign port_valid = out_full;
    assign port_data = out_word;
    assign spare_valid = spare_full;
    assign sent = port_sent;

endmodule
