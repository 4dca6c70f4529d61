diff -ru a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -375,6 +375,7 @@
     int global_code = 0;
     int global_shift = 0;
     longint pass_end_edge [4] = '{default: -1};
+    longint adc_fall_edge [4] = '{default: -1};
 
     int tap_value [4][20];
     int unsigned nco_register [4];
@@ -391,6 +392,7 @@
     value_history h_fifo_error [4];
     value_history h_frozen [4];
     value_history h_neutral [4];
+    value_history h_table_mixed [4];
     value_history h_coefficient [4][4];
     value_history h_tap [4][20];
     value_history h_table [4][256];
@@ -438,6 +440,7 @@
         h_fifo_error[n] = new(0);
         h_frozen[n] = new(0);
         h_neutral[n] = new(0);
+        h_table_mixed[n] = new(0);
         for (int j = 0; j < 4; j++) h_coefficient[n][j] = new(0);
         for (int k = 0; k < 20; k++) h_tap[n][k] = new(0);
         for (int k = 0; k < 256; k++) begin
@@ -562,6 +565,9 @@
       end
       h_pass_count[n].set(e, engine[n].pass_count & 16'hFFFF, 1, 10);
       h_frozen[n].set(e, engine[n].frozen, 3, 6);
+      // A complete pass clears table_mixed from edge V + 5 to V + 8, so reads sampled from V + 6 may show it.
+      // A result that raced rst_dsp_n leaves the bit to the reset.
+      if (dsp_level) h_table_mixed[n].set(e + 6, engine[n].table_mixed, 0, 2);
       for (int j = 1; j < 4; j++) h_coefficient[n][j].set(e, sext(engine[n].c[j], 24), 1, 10);
     endfunction
 
@@ -597,6 +603,9 @@
       pass_end_edge[n] = -1;
       engine[n].slice_reset();
       h_frozen[n].set(e, 0, 4, 2);
+      // The pass ends from H + 1 to H + 8, with H two edges after the pin, so reads sampled from the fall plus 4
+      // to the fall plus 10 may show either value
+      h_table_mixed[n].set(adc_fall_edge[n] + 4, engine[n].table_mixed, 0, 6);
       sync_settings(n);
     endfunction
 
@@ -646,6 +655,14 @@
       result_count[n]++;
     endfunction
 
+    // status_adc_reset rises at edge H, two edges after rst_adcN_n falls, when the synchronizer has taken it. A
+    // result whose loop_valid rises after H comes after the reset, so the pass writes no chunk for it.
+    function void check_late_result(int n, longint e, expected_t x, logic [15:0] got_phase, logic [15:0] got_amplitude);
+      check_equal($sformatf("slice %0d block %0d loop_valid edge after the reset", n, x.r.block), e, x.due);
+      check_equal($sformatf("slice %0d block %0d loop_phase after the reset", n, x.r.block), got_phase, expected_phase(n, x.r));
+      check_equal($sformatf("slice %0d block %0d loop_amplitude after the reset", n, x.r.block), got_amplitude, x.r.amplitude);
+    endfunction
+
     function void lock_slice(int n, longint e, logic [15:0] got_phase, logic [15:0] got_amplitude);
       int matching [$];
       int timed [$];
@@ -685,7 +702,9 @@
       apply_setpoints(n, e);
       while (optional_q[n].size() > 0 && optional_q[n][0].due < e - 1) void'(optional_q[n].pop_front());
       if (optional_q[n].size() > 0 && optional_q[n][0].due <= e + 1) begin
-        check_result(n, e, optional_q[n].pop_front(), got_phase, got_amplitude);
+        if (engine[n].frozen && pass_end_edge[n] >= 0 && e > adc_fall_edge[n] + 2)
+          check_late_result(n, e, optional_q[n].pop_front(), got_phase, got_amplitude);
+        else check_result(n, e, optional_q[n].pop_front(), got_phase, got_amplitude);
         return;
       end
       case (slice_state[n])
@@ -799,6 +818,7 @@
         h_fifo_error[n].set(e, 0, 1, 4);
         h_frozen[n].set(e, 0, 1, 1);
         h_neutral[n].set(e, 0, 1, 1);
+        h_table_mixed[n].set(e, 0, 1, 1);
         for (int j = 1; j < 4; j++) h_coefficient[n][j].set(e, 0, 1, 1);
         for (int k = 0; k < TAPS / 2; k++) begin
           h_tap[n][k].set(e, 0, 1, 1);
@@ -872,6 +892,7 @@
         if (dsp_level) begin
           hold_slice(n, 4);
           pass_end_edge[n] = dsp_edge + 6;
+          adc_fall_edge[n] = dsp_edge;
         end
         h_adc_reset[n].set(dsp_edge, 1, 0, 4);
         h_filled[n].set(dsp_edge, 0, 0, 6);
@@ -955,13 +976,14 @@
         R_ID: good = data == ID_VALUE;
         R_ENGINE_CONTROL: good = h_engine_control.seen(low, high, data);
         R_STATUS: begin
-          good = data[31:20] == 0;
+          good = data[31:24] == 0;
           for (int s = 0; s < 4; s++) begin
             if (!bit_seen(h_neutral[s], low, high, data[s])) good = 0;
             if (!bit_seen(h_filled[s], low, high, data[4 + s])) good = 0;
             if (!bit_seen(h_adc_reset[s], low, high, data[8 + s])) good = 0;
             if (!bit_seen(h_fifo_error[s], low, high, data[12 + s])) good = 0;
             if (!bit_seen(h_frozen[s], low, high, data[16 + s])) good = 0;
+            if (!bit_seen(h_table_mixed[s], low, high, data[20 + s])) good = 0;
           end
         end
         R_REFERENCE_AMPLITUDE: good = h_reference_amplitude[n].seen(low, high, data);
diff -ru a/tb/phase_detector_tb.sv b/tb/phase_detector_tb.sv
--- a/tb/phase_detector_tb.sv
+++ b/tb/phase_detector_tb.sv
@@ -669,6 +669,7 @@
       source[n].mode = RANDOM;
       sb.h_filled[n].forget(sb.dsp_edge);
       sb.h_frozen[n].forget(sb.dsp_edge);
+      sb.h_table_mixed[n].forget(sb.dsp_edge);
       sb.h_pass_count[n].forget(sb.dsp_edge);
       for (int j = 1; j < 4; j++) sb.h_coefficient[n][j].forget(sb.dsp_edge);
       for (int k = 0; k < 256; k++) begin
@@ -1603,6 +1604,220 @@
     reg_check(address_of(R_ID));
   endtask
 
+  // TABLE STATE
+
+  // The lanes of test=table_mixed cut their passes at once and share the register port, so each takes it for a
+  // sequence of accesses.
+  bit port_held = 0;
+  int lanes_done = 0;
+  int cut_outcome [2][16];               // chunks 0 and 63 by offset from V - 7, 1 where the chunk was written
+
+  task automatic take_port();
+    while (port_held) @(posedge clk_dsp);
+    port_held = 1;
+  endtask
+
+  task automatic give_port();
+    port_held = 0;
+  endtask
+
+  // rst_adcN_n falls offset clk_dsp edges after the edge at which loop_valid rises for result r_f + index of
+  // slice n's next pass, and stays low for four clk_adc edges. Once the pass has ended, STATUS, the lane's pass
+  // count and coefficients and the table words around the chunk are read, and the bit must follow the chunks
+  // written: set for 1 to 63, cleared for 64, unchanged for none.
+  task automatic cut_pass(int n, int index, int offset);
+    ahb_request_t list [$];
+    ahb_response_t answers [$];
+    longint due;
+    int results;
+    int passes;
+    int chunk;
+    int written;
+    bit taken;
+    bit previous;
+    bit expected;
+    while (!(sb.engine[n].frozen && sb.engine[n].results_since_freeze == index - 1)) wait_dsp(4);
+    while (!sb.locked[n] || sb.tracks[n][0].queue.size() == 0) wait_dsp(1);
+    due = sb.tracks[n][0].queue[0].due;
+    results = sb.result_count[n];
+    passes = sb.engine[n].pass_count;
+    previous = sb.engine[n].table_mixed;
+    chunk = index - sb.engine[n].pass_delay();
+    if (sb.dsp_edge > due + offset) sb.fail($sformatf("slice %0d: edge %0d of the cut already passed", n, due + offset));
+    while (sb.dsp_edge < due + offset) wait_dsp(1);
+    adc_reset_pin(n, 0);
+    wait_adc(n, 4);
+    adc_reset_pin(n, 1);
+    wait_dsp(8);
+
+    // outcome by the chunks written
+    taken = sb.result_count[n] > results;
+    if (chunk < 0) written = 0;
+    else written = taken ? chunk + 1 : chunk;
+    if (written == 64) expected = 0;
+    else if (written > 0) expected = 1;
+    else expected = previous;
+    if ((chunk == 0 || chunk == 63) && offset >= -7 && offset <= 8) cut_outcome[chunk / 63][offset + 7] = taken;
+    $display("slice %0d: rst_adc%0d_n at edge V%s%0d of result r_f + %0d, %0d chunks written, table_mixed %0d to %0d", n, n,
+             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, index, written, previous, expected);
+
+    take_port();
+    list.push_back(ahb_read(address_of(R_STATUS)));
+    list.push_back(ahb_read(address_of(R_PASS_COUNT, n)));
+    for (int j = 1; j < 4; j++) list.push_back(ahb_read(address_of(R_COEFFICIENT, n, j)));
+    for (int k = (chunk > 0 ? 4 * chunk - 4 : 0); k <= (chunk > 0 ? 4 * chunk + 7 : 7) && k < 256; k++)
+      list.push_back(ahb_read(address_of(R_TABLE, n, k)));
+    ahb_sequence(list, answers);
+    give_port();
+    sb.check_equal($sformatf("model table_mixed of slice %0d after %0d chunks", n, written), sb.engine[n].table_mixed, expected);
+    sb.check_equal($sformatf("model passes of slice %0d after %0d chunks", n, written), sb.engine[n].pass_count,
+                   passes + (written == 64 ? 1 : 0));
+    if (!answers[0].error)
+      sb.check_equal($sformatf("STATUS bit %0d after a pass of slice %0d ended with %0d chunks written", 20 + n, n, written),
+                     answers[0].rdata[20 + n], expected);
+  endtask
+
+  // A pass cut in its fit with the bit clear, rst_adcN_n at every edge around the result of chunk 0 and then of
+  // chunk 63, one pass each, and a pass cut in its fit with the bit set. The lanes take every fourth offset, so
+  // that together they cover the edges from seven before the result to eight after it. The order moves the bit
+  // both ways and ends with it set.
+  task automatic sweep_lane(int n);
+    int first_order [4] = '{1, 0, 2, 3};
+    int last_order [4] = '{3, 1, 2, 0};
+    int delay = sb.engine[n].pass_delay();
+    cut_pass(n, 4, 0);
+    for (int i = 0; i < 4; i++) cut_pass(n, delay, -7 + n + 4 * first_order[i]);
+    for (int i = 0; i < 4; i++) cut_pass(n, delay + 63, -7 + n + 4 * last_order[i]);
+    if (!sb.engine[n].table_mixed) cut_pass(n, delay + 20, 0);
+    cut_pass(n, 4, 0);
+
+    // lane idle for the next steps, written in the refill after the cut
+    take_port();
+    reg_write(address_of(R_LANE_CONTROL, n), 32'h0000_0300);
+    give_port();
+    lanes_done++;
+  endtask
+
+  // STATUS and eight table words at a time, lane after lane, while the lanes sweep
+  task automatic read_tables_while_sweeping();
+    ahb_request_t list [$];
+    ahb_response_t answers [$];
+    int n = 0;
+    int entry = 0;
+    while (lanes_done < 4) begin
+      list.delete();
+      list.push_back(ahb_read(address_of(R_STATUS)));
+      for (int k = 0; k < 8; k++) list.push_back(ahb_read(address_of(R_TABLE, n, entry + k)));
+      take_port();
+      ahb_sequence(list, answers);
+      give_port();
+      entry = (entry + 8) % 256;
+      if (entry == 0) n = (n + 1) % 4;
+      wait_dsp(16);
+    end
+  endtask
+
+  // STATUS read, with table_mixed of the given lanes checked against the bits given
+  task automatic check_mixed(bit [3:0] lanes, bit [3:0] bits, string what);
+    ahb_response_t x;
+    ahb_one(ahb_read(address_of(R_STATUS)), x);
+    for (int s = 0; s < 4; s++)
+      if (lanes[s] && !x.error) sb.check_equal($sformatf("STATUS bit %0d %s", 20 + s, what), x.rdata[20 + s], bits[s]);
+  endtask
+
+  task automatic run_table_mixed();
+    ahb_response_t x;
+    bit [31:0] status;
+    bit [3:0] mixed;
+    int passes;
+    int count;
+    string line;
+    set_ampm(0.25, 0.2, 0.4);
+    start_block(4'hF, 0, 3);
+    wait_results(1, 6000);
+
+    // every lane sweeps its own passes
+    fork
+      sweep_lane(0);
+      sweep_lane(1);
+      sweep_lane(2);
+      sweep_lane(3);
+      read_tables_while_sweeping();
+    join
+    for (int c = 0; c < 2; c++) begin
+      line = "";
+      count = 0;
+      for (int i = 0; i < 16; i++) begin
+        line = {line, $sformatf(" %0d", cut_outcome[c][i])};
+        count += cut_outcome[c][i];
+      end
+      $display("chunk %0d written by offset V-7 to V+8:%s", 63 * c, line);
+      if (count == 0 || count == 16) sb.fail($sformatf("the sweep of chunk %0d did not reach both sides of its result", 63 * c));
+    end
+    for (int s = 0; s < 4; s++) mixed[s] = sb.engine[s].table_mixed;
+    sb.check_equal("table_mixed of every lane after the sweeps", mixed, 4'hF);
+
+    // lane 1 alone, its complete pass clears its bit and the other lanes keep theirs
+    passes = sb.engine[1].pass_count;
+    reg_write(address_of(R_LANE_CONTROL, 1), 32'h0000_0301);
+
+    // a table write through the register port keeps the bit
+    reg_write(address_of(R_TABLE, 0, 200), 32'h0012_0345);
+    reg_check(address_of(R_TABLE, 0, 200));
+    check_mixed(4'hF, mixed, "after a register-port table write");
+
+    // rst_fab_n while a STATUS read is in flight, and a read in the first cycle after it ends
+    fork
+      ahb_one(ahb_read(address_of(R_STATUS)), x);
+      reset_after(1, 3);
+    join
+    ahb_one(ahb_read(address_of(R_STATUS)), x, 1);
+    wait_fab(2);
+    check_mixed(4'hF, mixed, "after rst_fab_n");
+
+    // rst_adc0_n with no pass on lane 0, and a read in the first cycle after it ends
+    wait_adc(0, 1);
+    adc_reset_pin(0, 0);
+    wait_adc(0, 4);
+    adc_reset_pin(0, 1);
+    ahb_one(ahb_read(address_of(R_STATUS)), x, 1);
+    wait_dsp(16);
+    check_mixed(4'hF, mixed, "after rst_adc0_n with no pass");
+
+    while (sb.engine[1].pass_count == passes) begin
+      check_mixed(4'hD, mixed, "while lane 1 runs its pass");
+      wait_dsp(240);
+    end
+    wait_dsp(12);
+    mixed[1] = 0;
+    check_mixed(4'hF, mixed, "after lane 1 completed a pass");
+
+    // lane 3 starts a pass, and lane 1's next pass is cut in chunk 5
+    reg_write(address_of(R_LANE_CONTROL, 3), 32'h0000_0301);
+    cut_pass(1, sb.engine[1].pass_delay() + 5, 0);
+    mixed[1] = 1;
+    check_mixed(4'hF, mixed, "after lane 1's pass was cut in chunk 5");
+
+    // rst_dsp_n in lane 3's rewrite, then STATUS in the first cycle after it and in the neutral-table write
+    while (!(sb.engine[3].frozen && sb.engine[3].results_since_freeze >= sb.engine[3].pass_delay() + 8)) wait_dsp(4);
+    count = sb.result_count[3];
+    while (sb.result_count[3] == count) wait_dsp(1);
+    wait_dsp(20);
+    pulse_dsp_reset();
+    ahb_one(ahb_read(address_of(R_STATUS)), x, 1);
+    if (!x.error) sb.check_equal("STATUS bits 20 to 23 and 0 to 3 in the first cycle after rst_dsp_n", {x.rdata[23:20], x.rdata[3:0]}, 0);
+    wait_fab(5);
+    reg_read(address_of(R_STATUS), status);
+    sb.check_equal("STATUS bits 20 to 23 and 0 to 3 in the neutral-table write", {status[23:20], status[3:0]}, 0);
+    wait_dsp(300);
+    reg_read(address_of(R_STATUS), status);
+    sb.check_equal("STATUS bits 0 to 3 after the neutral-table write", status[3:0], 4'hF);
+    sb.check_equal("STATUS bits 20 to 23 after rst_dsp_n", status[23:20], 0);
+    read_engine_state();
+    read_table_range(3, 0, 7);
+    read_table_range(3, 252, 255);
+  endtask
+
   // MAIN
 
   int limit_cycles = 60000;
@@ -1646,6 +1861,7 @@
       "saturation": limit_cycles = 30000;
       "station_reset": limit_cycles = 30000;
       "stopped_lane": limit_cycles = 30000;
+      "table_mixed": limit_cycles = 140000;
       default: limit_cycles = 20000;
     endcase
     $display("test %s seed %0d period %0.3f ns, FILTER_TAPS %0d, upstream count %0d", test_name, seed, period_ns, TAPS, UPSTREAM);
@@ -1662,6 +1878,7 @@
       "saturation": run_saturation();
       "station_reset": run_station_reset();
       "stopped_lane": run_stopped_lane();
+      "table_mixed": run_table_mixed();
       default: sb.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
