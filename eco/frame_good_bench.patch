--- tb/rs_frame_dec_tb.sv
+++ tb/rs_frame_dec_tb.sv
@@ -498,6 +498,20 @@
         end
         length_adjust_pending = 1'b0;
       end
+
+      // Trailer word 0 holds the frame-good flag in bit 31 and the passes
+      // count in bits 30:24, of which 30:27 are always 0. Both are checked on
+      // their own, so a run that fails there says so.
+      if (trailer_count == 1) begin
+        if (word[30:27] !== 4'd0) begin
+          fail($sformatf("out.hex entry %0d (segment %0d): trailer word 0 bits 30:27 are %b, not 0000",
+                         out_pointer, segment_of_out(out_pointer), word[30:27]));
+        end
+        if (word[31] !== expected[31]) begin
+          fail($sformatf("out.hex entry %0d (segment %0d): trailer word 0 frame_good (bit 31) expected %b, got %b",
+                         out_pointer, segment_of_out(out_pointer), expected[31], word[31]));
+        end
+      end
       if (word !== expected) begin
         fail($sformatf("out.hex entry %0d (segment %0d, word %0d): expected %s, got %s",
                        out_pointer, segment_of_out(out_pointer), out_pointer - out_segment_start[segment_of_out(out_pointer)],
--- tb/run_bench.sh
+++ tb/run_bench.sh
@@ -10,7 +10,8 @@
 core_period_ns=7.692
 threads=2
 
-runs_all=(workload clean dr1 dr2_dr3 dr5 config length unsolved backpressure reset_demod reset_core)
+runs_all=(workload clean dr1 dr2_dr3 dr5 config length unsolved backpressure reset_demod reset_core
+  frame_good_corrected frame_good_failed_row frame_good_unsolved frame_good_no_pass frame_good)
 if [ $# -gt 0 ]; then
   runs=("$@")
 else
