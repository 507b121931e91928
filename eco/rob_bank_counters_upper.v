module rob_bank_counters_upper (
    input  wire [7:0]  clock,
    input  wire [7:0]  reset,

    input  wire [255:0] low_n,
    input  wire [7:0]  step_n,
    input  wire        late_high_n,

    input  wire [2:0]  op_n,
    input  wire [2:0]  select_n,
    input  wire [15:0] result_low,
    output wire [15:0] result
);

    reg  [47:32] records;
    reg  [47:32] duplicates;
    reg  [47:32] out_of_window_count;
    reg  [47:32] dropped_count;
    reg  [47:32] path_gaps;
    reg  [47:32] path_duplicates;
    reg  [47:32] deferred_count;
    reg  [47:32] commands;
    reg  [47:32] value;

    wire [255:0] low;
    wire [7:0]  step;
    wire [7:0]  carry;
    wire [2:0]  late_sum;
    wire [2:0]  op;
    wire [2:0]  select;

    // carry out of each low half
    // The carries come from the registers and the registered steps alone, not from the low half's
    // own next value, which arrives late in the cycle. deferred steps by deferred_late, which is
    // also its late term when it is read, so one carry serves its update and its read.
    assign low = ~low_n;
    assign step = ~step_n;
    assign late_sum = {1'b0, low[193:192]} + {1'b0, ~late_high_n, step[6]};
    assign carry[0] = step[0] & (&low[31:0]);
    assign carry[1] = step[1] & (&low[63:32]);
    assign carry[2] = step[2] & (&low[95:64]);
    assign carry[3] = step[3] & (&low[127:96]);
    assign carry[4] = step[4] & (&low[159:128]);
    assign carry[5] = step[5] & (&low[191:160]);
    assign carry[6] = late_sum[2] & (&low[223:194]);
    assign carry[7] = step[7] & (&low[255:224]);

    always @(posedge clock[0]) begin
        if (reset[0]) begin
            records <= 16'd0;
        end else begin
            records <= records + {15'd0, carry[0]};
        end
    end

    always @(posedge clock[1]) begin
        if (reset[1]) begin
            duplicates <= 16'd0;
        end else begin
            duplicates <= duplicates + {15'd0, carry[1]};
        end
    end

    always @(posedge clock[2]) begin
        if (reset[2]) begin
            out_of_window_count <= 16'd0;
        end else begin
            out_of_window_count <= out_of_window_count + {15'd0, carry[2]};
        end
    end

    always @(posedge clock[3]) begin
        if (reset[3]) begin
            dropped_count <= 16'd0;
        end else begin
            dropped_count <= dropped_count + {15'd0, carry[3]};
        end
    end

    always @(posedge clock[4]) begin
        if (reset[4]) begin
            path_gaps <= 16'd0;
        end else begin
            path_gaps <= path_gaps + {15'd0, carry[4]};
        end
    end

    always @(posedge clock[5]) begin
        if (reset[5]) begin
            path_duplicates <= 16'd0;
        end else begin
            path_duplicates <= path_duplicates + {15'd0, carry[5]};
        end
    end

    always @(posedge clock[6]) begin
        if (reset[6]) begin
            deferred_count <= 16'd0;
        end else begin
            deferred_count <= deferred_count + {15'd0, carry[6]};
        end
    end

    always @(posedge clock[7]) begin
        if (reset[7]) begin
            commands <= 16'd0;
        end else begin
            commands <= commands + {15'd0, carry[7]};
        end
    end

    assign select = ~select_n;
    assign op = ~op_n;

    always @(*) begin
        case (select)
            3'd0: value = records;
            3'd1: value = duplicates;
            3'd2: value = out_of_window_count;
            3'd3: value = dropped_count;
            3'd4: value = path_gaps;
            3'd5: value = path_duplicates;
            3'd6: value = deferred_count + {15'd0, carry[6]};
            default: value = commands;
        endcase
    end

    // read_counter is the only request with upper result bits that 1.0 leaves zero
    assign result = result_low | ({16{op == 3'd7}} & value);

endmodule
