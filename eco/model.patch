diff -ru a/model/phase_model_pkg.sv b/model/phase_model_pkg.sv
--- a/model/phase_model_pkg.sv
+++ b/model/phase_model_pkg.sv
@@ -247,6 +247,7 @@
     int capture_count;
     bit frozen;
     int pass_count;
+    bit table_mixed;              // the last pass that wrote a chunk ended before its last chunk
 
     int d[4];
     int results_since_freeze;
@@ -273,6 +274,7 @@
       frozen = 0;
       results_since_freeze = 0;
       pass_count = 0;
+      table_mixed = 0;
     endfunction
 
     function void setpoint_transfer();
@@ -281,6 +283,7 @@
 
     // A reset of the slice ends its pass. Chunks of results seen before it are already written.
     function void slice_reset();
+      if (frozen && results_since_freeze >= pass_delay()) table_mixed = 1;
       capture_count = 0;
       frozen = 0;
       results_since_freeze = 0;
@@ -363,6 +366,7 @@
           for (int k = 4 * chunk; k < 4 * chunk + 4; k++) table_mem[k] = rewrite_mem[k];
         end
         if (chunk == 63) begin
+          table_mixed = 0;
           frozen = 0;
           capture_count = 0;
           pass_count = (pass_count + 1) & 32'hFFFF;
