module rob_bank_counters (
    input  wire        clock,
    input  wire        reset,

    input  wire        record,
    input  wire        duplicate,
    input  wire        out_of_window,
    input  wire        dropped,
    input  wire        gap,
    input  wire        path_duplicate,
    input  wire [1:0]  deferred,
    input  wire        command,

    input  wire [2:0]  select,
    output reg  [31:0] value
);

    reg [31:0] records;
    reg [31:0] duplicates;
    reg [31:0] out_of_window_count;
    reg [31:0] dropped_count;
    reg [31:0] path_gaps;
    reg [31:0] path_duplicates;
    reg [31:0] deferred_count;
    reg [31:0] commands;
    reg [1:0]  deferred_late;

    always @(posedge clock) begin
        if (reset) begin
            records <= 32'd0;
            duplicates <= 32'd0;
            out_of_window_count <= 32'd0;
            dropped_count <= 32'd0;
            path_gaps <= 32'd0;
            path_duplicates <= 32'd0;
            deferred_count <= 32'd0;
            commands <= 32'd0;
            deferred_late <= 2'd0;
        end else begin
            records <= records + {31'd0, record};
            duplicates <= duplicates + {31'd0, duplicate};
            out_of_window_count <= out_of_window_count + {31'd0, out_of_window};
            dropped_count <= dropped_count + {31'd0, dropped};
            path_gaps <= path_gaps + {31'd0, gap};
            path_duplicates <= path_duplicates + {31'd0, path_duplicate};
            deferred_late <= deferred;
            deferred_count <= deferred_count + {30'd0, deferred_late};
            commands <= commands + {31'd0, command};
        end
    end

    always @(*) begin
        case (select)
            3'd0: value = records;
            3'd1: value = duplicates;
            3'd2: value = out_of_window_count;
            3'd3: value = dropped_count;
            3'd4: value = path_gaps;
            3'd5: value = path_duplicates;
            3'd6: value = deferred_count + {30'd0, deferred_late};
            default: value = commands;
        endcase
    end

endmodule
