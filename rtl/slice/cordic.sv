// Two vectoring CORDICs in lockstep for the pulse and reference vectors.
module cordic (
  input  logic        clk,
  input  logic        clear_n,          // either reset, synchronous
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_block_valid,
  input  logic [71:0] sample,           // {reference_q, reference_i, pulse_q, pulse_i}, 18 bits each
  output logic        result_pulse,     // one cycle per block
  output logic        result_block_valid,
  output logic [15:0] phi_pulse,
  output logic [15:0] phi_reference,
  output logic [15:0] amplitude
);

  // CONTROL

  logic       run;
  logic [3:0] iteration;
  logic [3:0] iteration_inverted;
  logic       finish;
  logic       block_valid;
  logic       datapath_enable;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      run <= 1'b0;
      iteration <= 4'd0;
      iteration_inverted <= 4'hf;
      finish <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      finish <= run && (iteration == 4'd15);
      if (start) begin
        run <= 1'b1;
        iteration <= 4'd0;
        iteration_inverted <= 4'hf;
        block_valid <= start_block_valid;
      end else if (run) begin
        run <= (iteration != 4'd15);
        iteration <= iteration + 4'd1;
        iteration_inverted <= iteration_inverted - 4'd1;
      end
    end
  end

  assign datapath_enable = !clear_n || start || run || finish;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ANGLES

  logic [17:0] angle;

  always_comb begin
    case (iteration)
      4'd0:    angle = 18'd32768;
      4'd1:    angle = 18'd19344;
      4'd2:    angle = 18'd10221;
      4'd3:    angle = 18'd5188;
      4'd4:    angle = 18'd2604;
      4'd5:    angle = 18'd1303;
      4'd6:    angle = 18'd652;
      4'd7:    angle = 18'd326;
      4'd8:    angle = 18'd163;
      4'd9:    angle = 18'd81;
      4'd10:   angle = 18'd41;
      4'd11:   angle = 18'd20;
      4'd12:   angle = 18'd10;
      4'd13:   angle = 18'd5;
      4'd14:   angle = 18'd3;
      default: angle = 18'd1;
    endcase
  end

  // DATAPATHS

  // The reference datapath shifts by its own copy of the count, held inverted so that synthesis keeps it
  // apart. One copy would fan out to all four shifters.

  logic signed [20:0] pulse_x;
  logic signed [20:0] reference_x;
  logic [17:0]        pulse_z;
  logic [17:0]        reference_z;

  cordic_datapath u_pulse (
    .clk     (datapath_clk),
    .clear_n (clear_n),
    .load    (start),
    .iterate (run),
    .shift   (iteration),
    .angle   (angle),
    .x_in    (signed'(sample[17:0])),
    .y_in    (signed'(sample[35:18])),
    .x       (pulse_x),
    .z       (pulse_z)
  );

  cordic_datapath u_reference (
    .clk     (datapath_clk),
    .clear_n (clear_n),
    .load    (start),
    .iterate (run),
    .shift   (~iteration_inverted),
    .angle   (angle),
    .x_in    (signed'(sample[53:36])),
    .y_in    (signed'(sample[71:54])),
    .x       (reference_x),
    .z       (reference_z)
  );

  // RESULT REGISTER

  logic [15:0] pulse_amplitude;

  always_comb begin
    if (pulse_x < 21'sd0) begin
      pulse_amplitude = 16'd0;
    end else if (pulse_x > 21'sd65535) begin
      pulse_amplitude = 16'hffff;
    end else begin
      pulse_amplitude = pulse_x[15:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      phi_pulse <= 16'd0;
      phi_reference <= 16'd0;
      amplitude <= 16'd0;
    end else if (finish) begin
      phi_pulse <= pulse_z[17:2];
      phi_reference <= reference_z[17:2];
      amplitude <= pulse_amplitude;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      result_pulse <= 1'b0;
      result_block_valid <= 1'b0;
    end else begin
      result_pulse <= finish;
      result_block_valid <= finish && block_valid;
    end
  end

  // Stage count from the filter output to the CORDIC result.
  assert property (@(posedge clk) disable iff (!clear_n) result_pulse |-> $past(start, 18));

endmodule
