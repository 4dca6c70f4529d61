diff -ru a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -757,15 +757,20 @@
       if (e < 2) return;
 
       // setpoint port
-      // A transfer from the fall of rst_dsp_n until ready is driven again is cleared by the reset, and from
-      // power-up ready is undefined until the clear reaches it at the third edge.
+      // Ready is loaded low at the second edge after rst_dsp_n falls, so a transfer can still take place at the
+      // first two. The reset clears it at the third, so it is not counted. From power-up ready is undefined until
+      // the third edge.
       if (loop_setpoint_valid && loop_setpoint_ready === 1'b1) begin
-        if (e >= r.fall_dsp + 1 && e <= r.rise_dsp + 2)
-          $display("setpoint transfer at clk_dsp edge %0d falls in the clk_dsp reset and is not counted", e + 1);
+        if (e <= r.fall_dsp + 1 || (r.fall_dsp == 0 && e < 3 && e <= r.rise_dsp + 2))
+          $display("setpoint transfer at clk_dsp edge %0d is cleared by rst_dsp_n and is not counted", e + 1);
+        else if (e <= r.rise_dsp + 2)
+          fail($sformatf("setpoint transfer at clk_dsp edge %0d, %0d edges after rst_dsp_n falls, while the clk_dsp reset is asserted",
+                         e + 1, e + 1 - r.fall_dsp));
         else record_transfer(e + 1, loop_setpoint_slice, loop_setpoint_phase);
       end
-      if (e >= r.fall_dsp + 1 && e <= r.fall_dsp + 2 && r.fall_dsp > 0) check_equal("loop_setpoint_ready two edges after rst_dsp_n falls", loop_setpoint_ready, ready_before_fall);
-      else if (e >= r.fall_dsp + 3 && e <= r.rise_dsp + 2) check_equal("loop_setpoint_ready in reset", loop_setpoint_ready, 0);
+      if (e == r.fall_dsp + 1 && r.fall_dsp > 0) check_equal("loop_setpoint_ready one edge after rst_dsp_n falls", loop_setpoint_ready, ready_before_fall);
+      else if (e == r.fall_dsp + 2 && r.fall_dsp > 0) check_equal("loop_setpoint_ready two edges after rst_dsp_n falls", loop_setpoint_ready, 0);
+      else if (e >= r.fall_dsp + 2 && e >= 3 && e <= r.rise_dsp + 2) check_equal("loop_setpoint_ready in reset", loop_setpoint_ready, 0);
       else if (e >= r.rise_dsp + 3) check_equal("loop_setpoint_ready out of reset", loop_setpoint_ready, 1);
 
       // loop port
diff -ru a/tb/phase_detector_tb.sv b/tb/phase_detector_tb.sv
--- a/tb/phase_detector_tb.sv
+++ b/tb/phase_detector_tb.sv
@@ -880,6 +880,9 @@
         if (sb.engine[s].c[j] > 250 || sb.engine[s].c[j] < -250)
           sb.fail($sformatf("slice %0d coefficient c%0d = %0d follows the setpoint or the offset", s, j, sb.engine[s].c[j]));
     end
+
+    // setpoints offered across rst_dsp_n
+    sweep_setpoint_resets();
   endtask
 
   task automatic run_adc_stop();
@@ -1818,6 +1821,112 @@
     read_table_range(3, 252, 255);
   endtask
 
+  // SETPOINT ACROSS RST_DSP_N
+
+  // Edges at which the controller sees loop_setpoint_valid and loop_setpoint_ready both high
+  bit handshake_watch = 0;
+  longint handshake_edges [$];
+
+  always @(negedge clk_dsp) begin
+    if (handshake_watch && !test_mode && loop_setpoint_valid && loop_setpoint_ready === 1'b1)
+      handshake_edges.push_back(sb.dsp_edge + 1);
+  end
+
+  // Every slice takes a nonzero setpoint, then 0x1234 for slice 1 is offered from the clk_dsp edge before
+  // rst_dsp_n falls to the sixth edge after it. Counting edges from the last one before the fall, the controller
+  // completes the offer at edges 0, 1 and 2, never at edge 3, at which the reset clears every setpoint. With
+  // through_release set the offer stays on, and the first edge to take it is the fourth after the pin rises.
+  task automatic setpoint_across_reset(int index, bit on_fab_edge, real fraction, bit through_release);
+    ahb_response_t x;
+    int phases [$];
+    longint fall;
+    longint rise;
+    bit at_third = 0;
+    string seen = "";
+    string expected = " 0 1 2";
+
+    for (int n = 0; n < 4; n++) phases.push_back((32'h2000 + 32'h3111 * n + 32'h0101 * index) & 32'hFFFF);
+    offer_setpoints('{0, 1, 2, 3}, phases);
+    for (int n = 0; n < 4; n++) reg_check(address_of(R_SETPOINT, n));
+
+    // offer, then the fall a fraction of a period after the next edge
+    @(posedge clk_fab);
+    if (on_fab_edge) @(posedge clk_dsp);
+    #(dsp_drive_ns);
+    handshake_edges.delete();
+    handshake_watch = 1;
+    loop_setpoint_valid = 1;
+    loop_setpoint_slice = 1;
+    loop_setpoint_phase = 16'h1234;
+    @(posedge clk_dsp);
+    #(fraction * period_ns);
+    dsp_reset_pin(0);
+    fall = sb.dsp_resets[$].fall_dsp;
+
+    while (sb.dsp_edge < fall + 6) wait_dsp(1);
+    if (!through_release) begin
+      loop_setpoint_valid = 0;
+      loop_setpoint_phase = $urandom();
+    end
+    while (sb.dsp_edge < fall + 10) wait_dsp(1);
+    dsp_reset_pin(1);
+    rise = sb.dsp_resets[$].rise_dsp;
+    while (sb.dsp_edge < rise + 4) wait_dsp(1);
+    if (through_release) begin
+      loop_setpoint_valid = 0;
+      loop_setpoint_phase = $urandom();
+      expected = $sformatf("%s %0d", expected, rise + 4 - fall);
+    end
+    handshake_watch = 0;
+
+    // handshakes by edge
+    foreach (handshake_edges[i]) begin
+      seen = {seen, $sformatf(" %0d", handshake_edges[i] - fall)};
+      if (handshake_edges[i] == fall + 3) at_third = 1;
+    end
+    $display("rst_dsp_n %0.2f periods after clk_dsp edge %0d (clk_fab edge %0d), held %0d edges: setpoint handshakes at edges%s from that edge",
+             fraction, fall, on_fab_edge, rise - fall, seen);
+    sb.check_equal("setpoint handshake at the third clk_dsp edge after rst_dsp_n falls", at_third, 0);
+    sb.checks++;
+    if (seen != expected) sb.fail($sformatf("setpoint handshakes at edges%s from the edge before rst_dsp_n falls, expected%s", seen, expected));
+
+    // setpoints after the release
+    wait_fab(4);
+    for (int n = 0; n < 4; n++) begin
+      ahb_one(ahb_read(address_of(R_SETPOINT, n)), x);
+      if (x.error) sb.fail($sformatf("SETPOINT_%0d read refused after rst_dsp_n", n));
+      else sb.check_equal($sformatf("SETPOINT_%0d after rst_dsp_n fell with a setpoint offered", n), x.rdata,
+                          (through_release && n == 1) ? 32'h1234 : 0);
+    end
+    wait_dsp(280);
+  endtask
+
+  // One offer held through the release, then the fall at four phases of the clk_dsp period, on and off a clk_fab
+  // edge. The slices then run again, and their loop words must show every setpoint at zero.
+  task automatic sweep_setpoint_resets();
+    real fractions [4] = '{0.15, 0.4, 0.6, 0.9};
+    int counts [4];
+    setpoint_across_reset(0, 0, 0.25, 1);
+    for (int i = 0; i < 8; i++) setpoint_across_reset(i + 1, i % 2, fractions[i / 2], 0);
+
+    for (int n = 0; n < 4; n++) write_taps(n);
+    restart_with_step(4'hF);
+    for (int n = 0; n < 4; n++) counts[n] = sb.result_count[n];
+    wait_results(2, 7000);
+    for (int n = 0; n < 4; n++) begin
+      if (sb.result_count[n] < counts[n] + 2) sb.fail($sformatf("slice %0d gave no results after the last rst_dsp_n", n));
+      sb.check_equal($sformatf("model setpoint of slice %0d after the last rst_dsp_n", n), sb.setpoint[n], 0);
+    end
+    read_engine_state();
+  endtask
+
+  task automatic run_setpoint_reset();
+    set_ampm(0.0, 0.0, 0.5236);
+    start_block(4'h0, 0, 2);
+    wait_results(1, 6000);
+    sweep_setpoint_resets();
+  endtask
+
   // MAIN
 
   int limit_cycles = 60000;
@@ -1855,13 +1964,14 @@
       "resets": limit_cycles = 45000;
       "reset_sweeps": limit_cycles = 35000;
       "collisions": limit_cycles = 30000;
-      "setpoint": limit_cycles = 30000;
+      "setpoint": limit_cycles = 40000;
       "adc_stop": limit_cycles = 50000;
       "test_mode": limit_cycles = 10000;
       "saturation": limit_cycles = 30000;
       "station_reset": limit_cycles = 30000;
       "stopped_lane": limit_cycles = 30000;
       "table_mixed": limit_cycles = 140000;
+      "setpoint_reset": limit_cycles = 30000;
       default: limit_cycles = 20000;
     endcase
     $display("test %s seed %0d period %0.3f ns, FILTER_TAPS %0d, upstream count %0d", test_name, seed, period_ns, TAPS, UPSTREAM);
@@ -1879,6 +1989,7 @@
       "station_reset": run_station_reset();
       "stopped_lane": run_stopped_lane();
       "table_mixed": run_table_mixed();
+      "setpoint_reset": run_setpoint_reset();
       default: sb.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
