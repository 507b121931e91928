module rob_sram_128x64 (
    input  wire        clock,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output reg  [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    reg [63:0] memory [0:127];

    always @(posedge clock) begin
        if (write_enable) begin
            memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
        end
    end

    // An idle port returns fresh random bits on every edge, so that a use of data that was not read
    // this cycle fails the testbench. A read that meets a write to its row returns the old row inverted.
    always @(posedge clock) begin
        if (read_enable) begin
            if (write_enable && write_address == read_address) begin
                read_data <= ~memory[read_address];
            end else begin
                read_data <= memory[read_address];
            end
        end else begin
            read_data <= {$urandom, $urandom};
        end
    end

endmodule
