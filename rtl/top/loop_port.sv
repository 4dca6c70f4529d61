// Loop port at the east edge, with the result output registers and the setpoint input.
module loop_port (
  input  logic              clk,
  input  logic              reset_n,
  // slice results
  input  logic [3:0]        result_valid,
  input  logic [3:0][15:0]  result_phase,
  input  logic [3:0][15:0]  result_amplitude,
  input  logic [3:0]        table_ready,      // slice N's neutral table is written
  // pins
  output logic [3:0]        loop_valid,
  output logic [63:0]       loop_phase,
  output logic [63:0]       loop_amplitude,
  output logic              loop_setpoint_ready,
  input  logic              loop_setpoint_valid,
  input  logic [1:0]        loop_setpoint_slice,
  input  logic [15:0]       loop_setpoint_phase,
  // setpoint bus to the lanes
  output logic              transfer,
  output logic [1:0]        transfer_slice,
  output logic [15:0]       transfer_phase
);

  // RESULT OUTPUTS

  // The west slice's words cross the block in this one cycle, so nothing but the load enable and the
  // synchronous clear stands in front of these registers.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!reset_n) begin
        loop_valid[n] <= 1'b0;
        loop_phase[16*n +: 16] <= 16'd0;
        loop_amplitude[16*n +: 16] <= 16'd0;
      end else begin
        loop_valid[n] <= result_valid[n] & table_ready[n];
        if (result_valid[n] && table_ready[n]) begin
          loop_phase[16*n +: 16] <= result_phase[n];
          loop_amplitude[16*n +: 16] <= result_amplitude[n];
        end
      end
    end
  end

  // SETPOINT INPUT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_setpoint_ready <= 1'b0;
      transfer <= 1'b0;
      transfer_slice <= 2'd0;
      transfer_phase <= 16'd0;
    end else begin
      loop_setpoint_ready <= 1'b1;
      transfer <= loop_setpoint_valid & loop_setpoint_ready;
      transfer_slice <= loop_setpoint_slice;
      transfer_phase <= loop_setpoint_phase;
    end
  end

  // RESULT TIMING

  for (genvar n = 0; n < 4; n++) begin : g_check
    result_one_edge : assert property (@(posedge clk) disable iff (!reset_n)
      (result_valid[n] && table_ready[n]) |=> (loop_valid[n] && (loop_phase[16*n +: 16] == $past(result_phase[n]))
                                            && (loop_amplitude[16*n +: 16] == $past(result_amplitude[n]))));
    result_only : assert property (@(posedge clk) disable iff (!reset_n)
      loop_valid[n] |-> $past(result_valid[n]));
  end

endmodule
