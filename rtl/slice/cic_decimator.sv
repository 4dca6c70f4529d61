// Fourth-order CIC decimator by 64 on four channels, combs shared over one subtractor.
module cic_decimator (
  input  logic        clk,
  input  logic        clear_n,        // either reset, synchronous
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [63:0] products,       // {reference_q, reference_i, pulse_q, pulse_i}
  output logic        word_ahead,     // history word loads two edges later
  output logic [63:0] word
);

  // INTEGRATORS

  logic [39:0] integrator [4][4];     // [channel][stage]
  logic [5:0]  sample_count;
  logic        block_last;

  logic        integrator_enable;
  logic        integrator_clk;

  // The gate replaces 640 load enables and keeps them off the 40-bit carry paths.
  assign integrator_enable = !clear_n || sample_valid;

  clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  // Each stage adds the previous stage's old value, so stage 4 lags by three samples.
  always_ff @(posedge integrator_clk) begin
    if (!clear_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 4; k++) begin
          integrator[c][k] <= 40'd0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        integrator[c][0] <= integrator[c][0] + 40'(signed'(products[16*c +: 16]));
        integrator[c][1] <= integrator[c][1] + integrator[c][0];
        integrator[c][2] <= integrator[c][2] + integrator[c][1];
        integrator[c][3] <= integrator[c][3] + integrator[c][2];
      end
    end
  end

  assign block_last = sample_valid && (sample_count == 6'd63);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sample_count <= 6'd0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 6'd1;
    end
  end

  // COMB SEQUENCER

  logic       comb_run;
  logic [3:0] comb_step;
  logic [1:0] comb_stage;
  logic       comb_enable;
  logic       comb_clk;

  assign comb_stage = comb_step[1:0];
  assign word_ahead = comb_run && (comb_step == 4'd14);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      comb_run <= 1'b0;
      comb_step <= 4'd0;
    end else if (block_last) begin
      comb_run <= 1'b1;
      comb_step <= 4'd0;
    end else if (comb_run) begin
      comb_run <= (comb_step != 4'd15);
      comb_step <= comb_step + 4'd1;
    end
  end

  assign comb_enable = !clear_n || comb_run;

  clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (comb_enable),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  // COMBS

  logic [15:0][39:0] delay;           // channel-major, rotates once per step
  logic [2:0][39:0] snapshot;         // stage 4 of channels 1 to 3
  logic [39:0] work;
  logic [39:0] minuend;
  logic [39:0] difference;

  // Stage 4 changes at the next sample, so the first step takes it directly.
  always_comb begin
    if (comb_step == 4'd0) begin
      minuend = integrator[0][3];
    end else if (comb_stage == 2'd0) begin
      minuend = snapshot[0];
    end else begin
      minuend = work;
    end
  end

  assign difference = minuend - delay[0];

  always_ff @(posedge comb_clk) begin
    if (!clear_n) begin
      for (int i = 0; i < 16; i++) begin
        delay[i] <= 40'd0;
      end
      for (int i = 0; i < 3; i++) begin
        snapshot[i] <= 40'd0;
      end
      work <= 40'd0;
      word <= 64'd0;
    end else begin
      for (int i = 0; i < 15; i++) begin
        delay[i] <= delay[i + 1];
      end
      delay[15] <= minuend;

      work <= difference;

      if (comb_step == 4'd0) begin
        snapshot[0] <= integrator[1][3];
        snapshot[1] <= integrator[2][3];
        snapshot[2] <= integrator[3][3];
      end else if (comb_stage == 2'd0) begin
        snapshot[0] <= snapshot[1];
        snapshot[1] <= snapshot[2];
      end

      if (comb_stage == 2'd3) begin
        word <= {difference[39:24], word[63:16]};
      end
    end
  end

  // Stage count from the block's last integration to the complete history word.
  assert property (@(posedge clk) disable iff (!clear_n) word_ahead |-> $past(block_last, 15));

endmodule
