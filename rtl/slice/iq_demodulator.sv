// NCO, quarter-wave sine lookup and the four mixing products of one slice.
module iq_demodulator (
  input  logic        clk,
  input  logic        clear_n,          // either reset, synchronous
  input  logic [31:0] nco_step,
  input  logic        sample_valid,
  input  logic [27:0] sample,           // {pulse, reference}
  output logic        products_valid,
  output logic [63:0] products          // {reference_q, reference_i, pulse_q, pulse_i}
);

  // NCO

  logic [31:0] theta;                   // phase of the sample held at the input

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      theta <= 32'd0;
    end else if (sample_valid) begin
      theta <= theta + nco_step;
    end
  end

  // SINE AND COSINE LOOKUP

  logic [1:0]  quadrant;
  logic [7:0]  position;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = theta[31:30];
  assign position = theta[29:22];

  // Cosine is the sine a quarter turn ahead.
  assign sine_index = quadrant[0] ? ~position : position;
  assign cosine_index = quadrant[0] ? position : ~position;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  sine_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  logic               lookup_valid;
  logic signed [13:0] pulse;
  logic signed [13:0] reference;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      lookup_valid <= 1'b0;
      pulse <= 14'sd0;
      reference <= 14'sd0;
      sine <= 16'sd0;
      cosine <= 16'sd0;
    end else begin
      lookup_valid <= sample_valid;
      if (sample_valid) begin
        pulse <= signed'(sample[27:14]);
        reference <= signed'(sample[13:0]);
        sine <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
        cosine <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
      end
    end
  end

  // PRODUCTS

  logic signed [29:0] pulse_cosine;
  logic signed [29:0] pulse_sine;
  logic signed [29:0] reference_cosine;
  logic signed [29:0] reference_sine;

  assign pulse_cosine = pulse * cosine;
  assign pulse_sine = pulse * sine;
  assign reference_cosine = reference * cosine;
  assign reference_sine = reference * sine;

  // The shifted products fit 16 bits, so the top bits are dropped.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      products_valid <= 1'b0;
      products <= 64'd0;
    end else begin
      products_valid <= lookup_valid;
      if (lookup_valid) begin
        products <= {reference_sine[28:13], reference_cosine[28:13], pulse_sine[28:13], pulse_cosine[28:13]};
      end
    end
  end

endmodule
