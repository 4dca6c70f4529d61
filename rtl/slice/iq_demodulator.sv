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
  logic [31:0] theta_next;

  assign theta_next = theta + nco_step;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      theta <= 32'd0;
    end else if (sample_valid) begin
      theta <= theta_next;
    end
  end

  // TABLE ADDRESS

  // The quadrant fold is registered with the phase, so the lookup starts from the table address. The
  // address registers hold the index inverted, because synthesis would otherwise take a plain register into
  // the table as a clocked ROM port and place it behind the table.
  logic [7:0]  sine_index_inverted;
  logic [7:0]  cosine_index_inverted;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic        sine_negative;
  logic        cosine_negative;
  logic [1:0]  quadrant;
  logic [7:0]  position;

  assign quadrant = theta_next[31:30];
  assign position = theta_next[29:22];

  // Cosine is the sine a quarter turn ahead.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sine_index_inverted <= 8'd255;
      cosine_index_inverted <= 8'd0;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else if (sample_valid) begin
      sine_index_inverted <= quadrant[0] ? position : ~position;
      cosine_index_inverted <= quadrant[0] ? ~position : position;
      sine_negative <= quadrant[1];
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  assign sine_index = ~sine_index_inverted;
  assign cosine_index = ~cosine_index_inverted;

  // SINE AND COSINE LOOKUP

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;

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
