module rob_apb_regs (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        pll_reset_n,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pslverr,
    input  wire        pll_lock,
    input  wire        core_ready,
    input  wire        acknowledge,
    input  wire        core_idle,
    input  wire [63:0] core_result,
    output wire        request,
    output wire [2:0]  request_op,
    output wire [8:0]  request_connection,
    output wire [1:0]  request_path,
    output wire [31:0] request_argument0,
    output wire [31:0] request_argument1,
    output wire        pll_reset,
    output wire [7:0]  pll_multiplier
);

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_PLL_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_PLL_CONFIG = 12'h00C;
    localparam [11:0] ADDRESS_COMMAND = 12'h010;
    localparam [11:0] ADDRESS_ARG0 = 12'h014;
    localparam [11:0] ADDRESS_ARG1 = 12'h018;
    localparam [11:0] ADDRESS_RESULT_LO = 12'h01C;
    localparam [11:0] ADDRESS_RESULT_HI = 12'h020;
    localparam [31:0] IDENTIFICATION = 32'h524F4201;

    reg        request_flag;
    reg        request_sent;
    reg        core_seen_busy;
    reg        wait_idle;
    reg        aborted;
    reg [2:0]  command_op;
    reg [8:0]  command_connection;
    reg [1:0]  command_path;
    reg [31:0] argument0;
    reg [31:0] argument1;
    reg [63:0] result;
    reg        pll_reset_bit;
    reg [7:0]  multiplier;
    reg [31:0] read_word;
    reg        error;
    reg [4:0]  write_select;
    reg        pll_write;

    wire busy = request_flag | acknowledge | ~core_idle | wait_idle;
    wire [31:0] status = {28'd0, aborted, busy, core_ready, pll_lock};
    wire [31:0] command = {14'd0, command_path, 3'd0, command_connection, 1'b0, command_op};

    // address decode
    wire hit_id = (paddr == ADDRESS_ID);
    wire hit_status = (paddr == ADDRESS_STATUS);
    wire hit_pll_control = (paddr == ADDRESS_PLL_CONTROL);
    wire hit_pll_config = (paddr == ADDRESS_PLL_CONFIG);
    wire hit_command = (paddr == ADDRESS_COMMAND);
    wire hit_arg0 = (paddr == ADDRESS_ARG0);
    wire hit_arg1 = (paddr == ADDRESS_ARG1);
    wire hit_result_lo = (paddr == ADDRESS_RESULT_LO);
    wire hit_result_hi = (paddr == ADDRESS_RESULT_HI);
    wire hit_read_only = hit_id | hit_status | hit_result_lo | hit_result_hi;
    wire hit_pll = hit_pll_control | hit_pll_config;
    wire hit_mailbox = hit_command | hit_arg0 | hit_arg1;
    wire listed = hit_read_only | hit_pll | hit_mailbox;

    // write refusals
    wire refuse_pll = hit_pll & ~pll_reset_n;
    wire multiplier_range = (pwdata[7:0] >= 8'd4) & (pwdata[7:0] <= 8'd8);
    wire refuse_config = hit_pll_config & ~(pll_reset_bit & multiplier_range);
    wire refuse_mailbox = hit_mailbox & (busy | (hit_command & (pwdata[2:0] == 3'd0)));
    wire write_error = ~listed | hit_read_only | refuse_pll | refuse_config | refuse_mailbox;
    wire write_allowed = psel & pwrite & ~write_error;

    reg [31:0] read_mux;

    always @* begin
        read_mux = 32'd0;
        if (hit_id) begin
            read_mux = IDENTIFICATION;
        end
        if (hit_status) begin
            read_mux = status;
        end
        if (hit_pll_control) begin
            read_mux = {31'd0, pll_reset_bit};
        end
        if (hit_pll_config) begin
            read_mux = {24'd0, multiplier};
        end
        if (hit_command) begin
            read_mux = command;
        end
        if (hit_arg0) begin
            read_mux = argument0;
        end
        if (hit_arg1) begin
            read_mux = argument1;
        end
        if (hit_result_lo) begin
            read_mux = result[31:0];
        end
        if (hit_result_hi) begin
            read_mux = result[63:32];
        end
    end

    // the access is decoded every cycle, so the cycle that completes it always presents
    // the decode of the cycle before, including the first cycle out of reset
    always @(posedge clock) begin
        read_word <= (psel & ~pwrite) ? read_mux : 32'd0;
        error <= psel & (pwrite ? write_error : ~listed);
        write_select <= {5{write_allowed}} & {hit_arg1, hit_arg0, hit_command, hit_pll_config, hit_pll_control};
        pll_write <= psel & pwrite & hit_pll;
    end

    wire complete = psel & penable & reset_n;
    wire write_pll_control = complete & write_select[0];
    wire write_pll_config = complete & write_select[1];
    wire write_command = complete & write_select[2];
    wire write_arg0 = complete & write_select[3];
    wire write_arg1 = complete & write_select[4];

    // mailbox handshake
    wire capture = request_flag & acknowledge;
    wire abort = request_flag & core_seen_busy & core_idle & ~acknowledge;

    always @(posedge clock) begin
        if (!reset_n) begin
            request_flag <= 1'b0;
            request_sent <= 1'b0;
            core_seen_busy <= 1'b0;
            wait_idle <= 1'b1;
            aborted <= 1'b0;
            command_op <= 3'd0;
            command_connection <= 9'd0;
            command_path <= 2'd0;
            argument0 <= 32'd0;
            argument1 <= 32'd0;
            result <= 64'd0;
        end else begin
            // the request leaves a cycle after the write, so a write that meets the entry of an
            // apb reset is cleared with it before the core can see it
            request_sent <= request_flag;
            if (write_command) begin
                request_flag <= 1'b1;
                core_seen_busy <= 1'b0;
                aborted <= 1'b0;
                command_op <= pwdata[2:0];
                command_connection <= pwdata[12:4];
                command_path <= pwdata[17:16];
            end else if (capture) begin
                request_flag <= 1'b0;
                result <= core_result;
            end else if (abort) begin
                request_flag <= 1'b0;
                aborted <= 1'b1;
                result <= 64'd0;
            end else if (request_flag & ~core_idle) begin
                core_seen_busy <= 1'b1;
            end
            if (core_idle) begin
                wait_idle <= 1'b0;
            end
            if (write_arg0) begin
                argument0 <= pwdata;
            end
            if (write_arg1) begin
                argument1 <= pwdata;
            end
        end
    end

    // reset by core_rst_n alone
    always @(posedge clock) begin
        if (!pll_reset_n) begin
            pll_reset_bit <= 1'b0;
            multiplier <= 8'd8;
        end else begin
            if (write_pll_control) begin
                pll_reset_bit <= pwdata[0];
            end
            if (write_pll_config) begin
                multiplier <= pwdata[7:0];
            end
        end
    end

    assign prdata = read_word;
    // a core reset seen between the decode and the completing edge refuses the pll write too
    assign pslverr = error | (pll_write & ~pll_reset_n);
    assign request = request_sent;
    assign request_op = command_op;
    assign request_connection = command_connection;
    assign request_path = command_path;
    assign request_argument0 = argument0;
    assign request_argument1 = argument1;
    assign pll_reset = pll_reset_bit;
    assign pll_multiplier = multiplier;

endmodule
