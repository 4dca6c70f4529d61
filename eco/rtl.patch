diff -ru a/rtl/top/engine_sequencer.sv b/rtl/top/engine_sequencer.sv
--- a/rtl/top/engine_sequencer.sv
+++ b/rtl/top/engine_sequencer.sv
@@ -25,6 +25,7 @@
   // pass
   output logic                pass_end,         // pass completed or ended by a slice reset
   output logic [15:0]         pass_count,
+  output logic                table_mixed,      // last pass ended with some but not all chunks written
   output logic [2:0][23:0]    coefficient
 );
 
@@ -72,6 +73,7 @@
   logic        chunk_start;
   logic        stop;
   logic        pass_done;
+  logic        chunk_written;
   logic        commit;
   logic [8:0] fit_length;
   logic [7:0] last_entry;
@@ -218,6 +220,21 @@
     end
   end
 
+  // TABLE STATE
+
+  // Counted in whole chunks: a pass that ends in a chunk write has written that chunk too
+  assign chunk_written = (state == CHUNK_WRITE) | (chunk != 6'd0);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      table_mixed <= 1'b0;
+    end else if (pass_done) begin
+      table_mixed <= 1'b0;
+    end else if (pass_end && chunk_written) begin
+      table_mixed <= 1'b1;
+    end
+  end
+
   // The coefficient update uses the adder in our consume cycles once the last product has landed
   assign coefficient_step = slot_consume & (state == COEFFICIENT) & (issued_operation == OP_NONE);
 
diff -ru a/rtl/top/register_station.sv b/rtl/top/register_station.sv
--- a/rtl/top/register_station.sv
+++ b/rtl/top/register_station.sv
@@ -33,7 +33,7 @@
   output logic [3:0]        step_shift,
   output logic [15:0]       reference_amplitude,
   // read-only sources
-  input  logic [4:0]        status,             // frozen, fifo error, adc reset, filled, neutral table written
+  input  logic [5:0]        status,             // table mixed, frozen, fifo error, adc reset, filled, neutral table written
   input  logic [15:0]       pass_count,
   input  logic [2:0][23:0]  coefficient,
   // setpoint bus from the loop port
@@ -203,6 +203,7 @@
     status_word[8 + LANE] = status[2];
     status_word[12 + LANE] = status[3];
     status_word[16 + LANE] = status[4];
+    status_word[20 + LANE] = status[5];
   end
 
   always_comb begin
diff -ru a/rtl/top/top_lane.sv b/rtl/top/top_lane.sv
--- a/rtl/top/top_lane.sv
+++ b/rtl/top/top_lane.sv
@@ -57,10 +57,11 @@
   logic [15:0]       reference_amplitude;
   logic [8:0]        fit_length;
   logic              setpoint_transfer;
-  logic [4:0]        status;
+  logic [5:0]        status;
   logic [15:0]       pass_count;
   logic [2:0][23:0]  coefficient;
   logic              pass_end;
+  logic              table_mixed;
   logic              freeze;
   logic              frozen;
   logic [7:0]        write_pointer;
@@ -83,7 +84,7 @@
 
   // REGISTER STATION
 
-  assign status = {frozen, status_fifo_error, status_adc_reset, status_filled, table_ready};
+  assign status = {table_mixed, frozen, status_fifo_error, status_adc_reset, status_filled, table_ready};
 
   register_station #(
     .LANE (LANE)
@@ -188,6 +189,7 @@
     .table_wdata         (sequencer_wdata),
     .pass_end            (pass_end),
     .pass_count          (pass_count),
+    .table_mixed         (table_mixed),
     .coefficient         (coefficient)
   );
 
