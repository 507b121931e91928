module rob_sram_128x64 (
    input  wire        clock,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clock;
    wire write_clock;

    // idle ports get no clock edge
    rob_clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clock (read_clock)
    );

    rob_clock_gate u_write_gate (
        .clock       (clock),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clock (write_clock)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
