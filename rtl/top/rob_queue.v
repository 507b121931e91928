module rob_queue #(
    parameter WIDTH = 42
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             test_mode,
    input  wire             first_valid,
    output wire             first_ready,
    input  wire [WIDTH-2:0] first_data,
    input  wire             second_valid,
    output wire             second_ready,
    input  wire [WIDTH-2:0] second_data,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    input  wire             head_pop,
    output wire [7:0]       count
);

    reg             first_turn_ready;
    reg             second_turn_ready;
    reg             second_turn;
    reg [7:0]       words;
    reg [6:0]       write_pointer;
    reg [6:0]       read_pointer;
    reg             reading;
    reg             head_full;
    reg [WIDTH-1:0] head_word;
    reg             spare_full;
    reg [WIDTH-1:0] spare_word;

    wire [63:0] read_data;

    // input from the two banks
    wire incoming = (first_turn_ready & first_valid) | (second_turn_ready & second_valid);
    wire [WIDTH-1:0] incoming_word = second_turn_ready ? {1'b1, second_data} : {1'b0, first_data};

    // the queue holds at most 128 words, so the sram holds at most 127 when a word arrives
    // and a write never meets a read of its row
    wire room = (words < 8'd127) | ((words == 8'd127) & ~incoming);

    // round-robin when both banks hold a word, else stay with the last one
    // the turn passes only when a word was taken, so a full queue cannot alias it
    wire both = first_valid & second_valid;
    wire served_first = first_turn_ready & first_valid;
    wire served_second = second_turn_ready & second_valid;
    wire both_next = served_second ? 1'b0 : (served_first | second_turn);
    wire second_next = both ? both_next : (second_valid | (second_turn & ~first_valid));

    // sram bypass and prefetch
    wire stored_empty = (write_pointer == read_pointer);
    wire bypass = incoming & stored_empty & ~reading & ~spare_full;
    wire write = incoming & ~bypass;
    wire [1:0] held = {1'b0, head_full} + {1'b0, spare_full} + {1'b0, reading};
    wire read = ~stored_empty & ((held < 2'd2) | head_pop);
    wire arrive = reading | bypass;
    wire [WIDTH-1:0] arrive_word = reading ? read_data[WIDTH-1:0] : incoming_word;
    wire head_load = head_pop | ~head_full;

    // the count steps from precomputed neighbours, so the late handshake only selects
    wire [7:0] words_up = words + 8'd1;
    wire [7:0] words_down = words - 8'd1;
    wire [7:0] words_next = (incoming == head_pop) ? words : (incoming ? words_up : words_down);

    always @(posedge clock) begin
        if (!reset_n) begin
            first_turn_ready <= 1'b0;
            second_turn_ready <= 1'b0;
            second_turn <= 1'b0;
            words <= 8'd0;
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            reading <= 1'b0;
            head_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            first_turn_ready <= room & ~second_next;
            second_turn_ready <= room & second_next;
            second_turn <= second_next;
            words <= words_next;
            if (write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 7'd1;
            end
            reading <= read;
            if (head_load) begin
                head_full <= spare_full | arrive;
            end
            spare_full <= ~head_load & (spare_full | arrive);
        end
    end

    always @(posedge clock) begin
        if (head_load) begin
            head_word <= spare_full ? spare_word : arrive_word;
        end
        if (arrive) begin
            spare_word <= arrive_word;
        end
    end

    rob_sram_128x64 u_sram (
        .clock         (clock),
        .test_mode     (test_mode),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_data),
        .write_enable  (write),
        .write_address (write_pointer),
        .write_data    ({{(64 - WIDTH){1'b0}}, incoming_word}),
        .write_mask    ({64{1'b1}})
    );

    assign first_ready = first_turn_ready;
    assign second_ready = second_turn_ready;
    assign head_valid = head_full;
    assign head_data = head_word;
    assign count = words;

endmodule
