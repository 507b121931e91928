(* blackbox *)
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
endmodule
