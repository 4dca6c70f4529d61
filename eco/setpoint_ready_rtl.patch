--- a/rtl/top/loop_port.sv
+++ b/rtl/top/loop_port.sv
@@ -2,6 +2,7 @@
 module loop_port (
   input  logic              clk,
   input  logic              reset_n,
+  input  logic              reset_early_n,    // the reset synchronizer's first stage
   // slice results
   input  logic [3:0]        result_valid,
   input  logic [3:0][15:0]  result_phase,
@@ -43,6 +44,8 @@
 
   // SETPOINT INPUT
 
+  // Ready follows the reset synchronizer's first stage, so it is already low at the edge at which the clear
+  // empties the transfer register and no setpoint is taken there.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       loop_setpoint_ready <= 1'b0;
@@ -50,7 +53,7 @@
       transfer_slice <= 2'd0;
       transfer_phase <= 16'd0;
     end else begin
-      loop_setpoint_ready <= 1'b1;
+      loop_setpoint_ready <= reset_early_n;
       transfer <= loop_setpoint_valid & loop_setpoint_ready;
       transfer_slice <= loop_setpoint_slice;
       transfer_phase <= loop_setpoint_phase;
--- a/rtl/top/phase_detector.sv
+++ b/rtl/top/phase_detector.sv
@@ -48,6 +48,7 @@
   logic                  fab_clk;
   logic [3:0]            adc_clk;
   logic                  dsp_reset_n;
+  logic                  dsp_reset_early_n;
   logic                  fab_reset_n;
 
   // register port
@@ -159,15 +160,17 @@
   reset_synchronizer u_reset_dsp (
     .clk         (dsp_clk),
     .reset_pin_n (rst_dsp_n),
-    .test_mode   (test_mode),
-    .reset_n     (dsp_reset_n)
+    .test_mode     (test_mode),
+    .reset_n       (dsp_reset_n),
+    .reset_early_n (dsp_reset_early_n)
   );
 
   reset_synchronizer u_reset_fab (
-    .clk         (fab_clk),
-    .reset_pin_n (rst_fab_n),
-    .test_mode   (test_mode),
-    .reset_n     (fab_reset_n)
+    .clk           (fab_clk),
+    .reset_pin_n   (rst_fab_n),
+    .test_mode     (test_mode),
+    .reset_n       (fab_reset_n),
+    .reset_early_n ()
   );
 
   // REGISTER PORT
@@ -564,6 +567,7 @@
   loop_port u_loop_port (
     .clk                 (dsp_clk),
     .reset_n             (dsp_reset_n),
+    .reset_early_n       (dsp_reset_early_n),
     .result_valid        (result_valid),
     .result_phase        (result_phase),
     .result_amplitude    (result_amplitude),
--- a/rtl/top/reset_synchronizer.sv
+++ b/rtl/top/reset_synchronizer.sv
@@ -3,10 +3,12 @@
   input  logic clk,
   input  logic reset_pin_n,
   input  logic test_mode,
-  output logic reset_n
+  output logic reset_n,
+  output logic reset_early_n   // falls one edge before reset_n
 );
 
   logic synchronized_n;
+  logic early_n;
 
   // The wrapper's own clear stays unused, so the pin is sampled like data and both edges land on clk
   synchronizer #(
@@ -16,10 +18,12 @@
     .clk     (clk),
     .reset_n (1'b1),
     .d       (reset_pin_n),
-    .q       (synchronized_n)
+    .q       (synchronized_n),
+    .q_early (early_n)
   );
 
   // Tester holds the reset in test mode
   assign reset_n = test_mode ? reset_pin_n : synchronized_n;
+  assign reset_early_n = test_mode ? reset_pin_n : early_n;
 
 endmodule
--- a/rtl/wrappers/synchronizer.sv
+++ b/rtl/wrappers/synchronizer.sv
@@ -6,7 +6,8 @@
   input  logic             clk,
   input  logic             reset_n,   // asynchronous, tie high when unused
   input  logic [WIDTH-1:0] d,
-  output logic [WIDTH-1:0] q
+  output logic [WIDTH-1:0] q,
+  output logic [WIDTH-1:0] q_early   // first stage, one edge ahead of q
 );
 
   logic [WIDTH-1:0] stage1;
@@ -23,5 +24,6 @@
   end
 
   assign q = stage2;
+  assign q_early = stage1;
 
 endmodule
