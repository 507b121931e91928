--- a/rtl/bank/rob_bank.v
+++ b/rtl/bank/rob_bank.v
@@ -107,7 +107,7 @@
     wire         any_pending;
     wire [6:0]   candidate_row;
 
-    wire [31:0]  counter_value;
+    wire [47:0]  counter_value;
 
     // input stage
     rob_bank_input u_input (
--- a/rtl/bank/rob_bank_counters.v
+++ b/rtl/bank/rob_bank_counters.v
@@ -12,40 +12,40 @@
     input  wire        command,
 
     input  wire [2:0]  select,
-    output reg  [31:0] value
+    output reg  [47:0] value
 );
 
-    reg [31:0] records;
-    reg [31:0] duplicates;
-    reg [31:0] out_of_window_count;
-    reg [31:0] dropped_count;
-    reg [31:0] path_gaps;
-    reg [31:0] path_duplicates;
-    reg [31:0] deferred_count;
-    reg [31:0] commands;
+    reg [47:0] records;
+    reg [47:0] duplicates;
+    reg [47:0] out_of_window_count;
+    reg [47:0] dropped_count;
+    reg [47:0] path_gaps;
+    reg [47:0] path_duplicates;
+    reg [47:0] deferred_count;
+    reg [47:0] commands;
     reg [1:0]  deferred_late;
 
     always @(posedge clock) begin
         if (reset) begin
-            records <= 32'd0;
-            duplicates <= 32'd0;
-            out_of_window_count <= 32'd0;
-            dropped_count <= 32'd0;
-            path_gaps <= 32'd0;
-            path_duplicates <= 32'd0;
-            deferred_count <= 32'd0;
-            commands <= 32'd0;
+            records <= 48'd0;
+            duplicates <= 48'd0;
+            out_of_window_count <= 48'd0;
+            dropped_count <= 48'd0;
+            path_gaps <= 48'd0;
+            path_duplicates <= 48'd0;
+            deferred_count <= 48'd0;
+            commands <= 48'd0;
             deferred_late <= 2'd0;
         end else begin
-            records <= records + {31'd0, record};
-            duplicates <= duplicates + {31'd0, duplicate};
-            out_of_window_count <= out_of_window_count + {31'd0, out_of_window};
-            dropped_count <= dropped_count + {31'd0, dropped};
-            path_gaps <= path_gaps + {31'd0, gap};
-            path_duplicates <= path_duplicates + {31'd0, path_duplicate};
+            records <= records + {47'd0, record};
+            duplicates <= duplicates + {47'd0, duplicate};
+            out_of_window_count <= out_of_window_count + {47'd0, out_of_window};
+            dropped_count <= dropped_count + {47'd0, dropped};
+            path_gaps <= path_gaps + {47'd0, gap};
+            path_duplicates <= path_duplicates + {47'd0, path_duplicate};
             deferred_late <= deferred;
-            deferred_count <= deferred_count + {30'd0, deferred_late};
-            commands <= commands + {31'd0, command};
+            deferred_count <= deferred_count + {46'd0, deferred_late};
+            commands <= commands + {47'd0, command};
         end
     end
 
@@ -57,7 +57,7 @@
             3'd3: value = dropped_count;
             3'd4: value = path_gaps;
             3'd5: value = path_duplicates;
-            3'd6: value = deferred_count + {30'd0, deferred_late};
+            3'd6: value = deferred_count + {46'd0, deferred_late};
             default: value = commands;
         endcase
     end
--- a/rtl/bank/rob_bank_response.v
+++ b/rtl/bank/rob_bank_response.v
@@ -10,7 +10,7 @@
     input  wire [255:0] copy_window,
     input  wire [38:0]  copy_context,
     input  wire [127:0] copy_paths,
-    input  wire [31:0]  counter_value,
+    input  wire [47:0]  counter_value,
 
     input  wire         completion_old,
     input  wire         acknowledge_old,
@@ -32,7 +32,7 @@
             3'd4: result = {25'd0, copy_context};
             3'd5: result = {32'd0, copy_paths[32 * w_path +: 32]};
             3'd6: result = copy_window[64 * w_word +: 64];
-            3'd7: result = {32'd0, counter_value};
+            3'd7: result = {16'd0, counter_value};
             default: result = 64'd0;
         endcase
     end
--- a/rtl/top/rob_apb_regs.v
+++ b/rtl/top/rob_apb_regs.v
@@ -33,7 +33,7 @@
     localparam [11:0] ADDRESS_ARG1 = 12'h018;
     localparam [11:0] ADDRESS_RESULT_LO = 12'h01C;
     localparam [11:0] ADDRESS_RESULT_HI = 12'h020;
-    localparam [31:0] IDENTIFICATION = 32'h524F4201;
+    localparam [31:0] IDENTIFICATION = 32'h524F4202;
 
     reg        request_flag;
     reg        request_sent;
