--- a/rtl/dunnock_pwl4.sv
+++ b/rtl/dunnock_pwl4.sv
@@ -108,6 +108,7 @@
   logic [LANES-1:0]        lane_taken;
   logic [LANES-1:0]        lane_dropped;
   logic [LANES-1:0]        lane_error;
+  logic [LANES-1:0]        lane_not_converged;
 
   pwl_output #(
     .LANES (LANES)
@@ -200,6 +201,7 @@
     .lane_stale       (lane_stale),
     .lane_dropped     (lane_dropped),
     .lane_error       (lane_error),
+    .lane_not_converged (lane_not_converged),
     .load_start       (load_start),
     .start_segments   (start_segments),
     .table_request    (table_request),
@@ -231,6 +233,7 @@
       .result_taken     (lane_taken[lane]),
       .result_dropped   (lane_dropped[lane]),
       .result_error     (lane_error[lane]),
+      .result_not_converged (lane_not_converged[lane]),
       .table_request    (table_request[lane]),
       .table_write      (table_write),
       .table_macro      (table_macro),
--- a/rtl/pwl_lane.sv
+++ b/rtl/pwl_lane.sv
@@ -19,6 +19,7 @@
   input  logic          result_taken,
   output logic          result_dropped,
   output logic          result_error,
+  output logic          result_not_converged,
 
   input  logic          table_request,
   input  logic          table_write,
@@ -97,7 +98,8 @@
     .result         (result),
     .result_taken   (result_taken),
     .result_dropped (result_dropped),
-    .result_error   (result_error)
+    .result_error   (result_error),
+    .result_not_converged (result_not_converged)
   );
 
   pwl_matrix_load u_matrix (
--- a/rtl/pwl_lane_ctrl.sv
+++ b/rtl/pwl_lane_ctrl.sv
@@ -34,7 +34,8 @@
   output logic [244:0]      result,
   input  logic              result_taken,
   output logic              result_dropped,
-  output logic              result_error
+  output logic              result_error,
+  output logic              result_not_converged
 );
 
   // The refetch after a move waits until formation has read the neighbour's resistance and offset.
@@ -117,12 +118,15 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      result_pending <= 1'b0;
-      result_dropped <= 1'b0;
-      result_error   <= 1'b0;
+      result_pending       <= 1'b0;
+      result_dropped       <= 1'b0;
+      result_error         <= 1'b0;
+      result_not_converged <= 1'b0;
     end else begin
-      if (result_write)
-        result_error <= loop_error;
+      if (result_write) begin
+        result_error         <= loop_error;
+        result_not_converged <= not_converged;
+      end
       result_pending <= result_write || (result_pending && !result_taken);
       result_dropped <= result_write && result_pending && !result_taken;
     end
--- a/rtl/pwl_regs.sv
+++ b/rtl/pwl_regs.sv
@@ -28,6 +28,7 @@
   input  logic [LANES-1:0]       lane_stale,
   input  logic [LANES-1:0]       lane_dropped,
   input  logic [LANES-1:0]       lane_error,
+  input  logic [LANES-1:0]       lane_not_converged,
 
   // lane control
   output logic                   load_start,
@@ -76,6 +77,7 @@
   logic        select_drop;
   logic        select_stale;
   logic        select_error;
+  logic        select_not_converged;
   logic        select_start;
   logic [2:0]  access_lane;
   logic [2:0]  access_macro;
@@ -92,6 +94,7 @@
   logic [15:0] drop_count;
   logic [15:0] stale_count;
   logic [15:0] error_count;
+  logic [15:0] not_converged_count;
   logic        clear_counters;
 
   // counter events, registered once
@@ -100,6 +103,7 @@
   logic [2:0]  drop_events;
   logic [2:0]  stale_events;
   logic [2:0]  error_events;
+  logic [2:0]  not_converged_events;
 
   // decode
   logic [13:0] register_word;
@@ -117,7 +121,7 @@
   assign start_lane     = 3'(register_word - 14'h10);
   assign full_strobe    = access_strobe == 4'hF;
 
-  assign read_only = register_word == 14'h0 || (register_word >= 14'h2 && register_word <= 14'h7);
+  assign read_only = register_word == 14'h0 || (register_word >= 14'h2 && register_word <= 14'h8);
 
   always_ff @(posedge clk) begin
     if (state == DECODE) begin
@@ -131,6 +135,7 @@
       select_drop       <= register_space && register_word == 14'h5;
       select_stale      <= register_space && register_word == 14'h6;
       select_error      <= register_space && register_word == 14'h7;
+      select_not_converged <= register_space && register_word == 14'h8;
       select_start      <= register_space && register_word >= 14'h10 && register_word < 14'(16 + LANES);
       access_lane       <= register_space ? start_lane : window[2:0];
 
@@ -144,7 +149,7 @@
       end
 
       if (register_space) begin
-        fault <= !(register_word <= 14'h7 || (register_word >= 14'h10 && register_word < 14'(16 + LANES)))
+        fault <= !(register_word <= 14'h8 || (register_word >= 14'h10 && register_word < 14'(16 + LANES)))
                  || (access_write && read_only);
       end else if (!window_valid) begin
         fault <= 1'b1;
@@ -169,6 +174,7 @@
     if (select_status) begin
       register_value[0]           = step_active;
       register_value[8 +: LANES]  = lane_error;
+      register_value[16 +: LANES] = lane_not_converged;
     end
     if (select_step_count)
       register_value = step_count;
@@ -180,6 +186,8 @@
       register_value[15:0] = stale_count;
     if (select_error)
       register_value[15:0] = error_count;
+    if (select_not_converged)
+      register_value[15:0] = not_converged_count;
     for (int lane = 0; lane < LANES; lane++) begin
       if (select_start && access_lane == 3'(lane))
         register_value[29:0] = start_segments[lane];
@@ -372,12 +380,14 @@
       drop_events    <= '0;
       stale_events   <= '0;
       error_events   <= '0;
+      not_converged_events <= '0;
     end else begin
       result_written <= result_write;
       overrun_event  <= overrun;
       drop_events    <= count_ones(lane_dropped);
       stale_events   <= step_start ? count_ones(lane_stale) : 3'd0;
       error_events   <= result_written ? count_ones(lane_error) : 3'd0;
+      not_converged_events <= result_written ? count_ones(lane_not_converged) : 3'd0;
     end
   end
 
@@ -413,4 +423,12 @@
     .count  (error_count)
   );
 
+  pwl_event_counter u_not_converged_count (
+    .clk    (clk),
+    .rst    (rst),
+    .clear  (clear_counters),
+    .events (not_converged_events),
+    .count  (not_converged_count)
+  );
+
 endmodule
