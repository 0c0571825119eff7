--- rtl/out_unit.sv
+++ rtl/out_unit.sv
@@ -91,6 +91,7 @@
   logic                 pop;
   logic                 out_last;
   logic [31:0]          trailer_word;
+  logic                 frame_good;
   logic [255:0]         payload_pass;
 
   assign column_base = 7'(8'd128 - cfg_columns);
@@ -114,13 +115,17 @@
     end
   end
 
+  // Frame-good flag of trailer word 0 (release 1.1): no row below R fails
+  // its CRC and, when a pass ran, the last pass left no unsolved column.
+  assign frame_good = failed_count == 8'd0 && (passes_run == 3'd0 || unsolved_columns == 16'd0);
+
   // trailer words
   always_comb begin
     case (trailer_index)
       2'd0: begin
         // The unsolved count is cleared only when a pass starts, so a frame
         // without a pass reports 0.
-        trailer_word = {5'd0, passes_run, failed_count, 16'h0000};
+        trailer_word = {frame_good, 4'd0, passes_run, failed_count, 16'h0000};
         if (passes_run != 3'd0) begin
           trailer_word[15:0] = unsolved_columns;
         end
