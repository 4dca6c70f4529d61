// Shared 24x16 multiplier of the adaptation engine, three register stages.
module engine_multiplier (
  input  logic                     clk,
  input  logic [1:0]               slot,
  input  logic [3:0][23:0]         operand_a,
  input  logic [3:0][15:0]         operand_b,
  input  logic [3:0]               step_shift,
  output logic signed [39:0]       product,
  output logic signed [24:0]       product_scaled,   // product >>> 15
  output logic signed [24:0]       product_step      // product >>> (15 + s)
);

  logic signed [23:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [8:0]  multiplier_low;
  logic signed [7:0]  multiplier_high;
  logic signed [31:0] low_full;
  logic signed [31:0] high_full;
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_high;
  logic signed [39:0] partial_high_wide;
  logic signed [39:0] partial_low_wide;
  logic signed [39:0] product_sum;

  // OPERANDS

  // Sequencer N owns every cycle whose slot index is N
  always_ff @(posedge clk) begin
    multiplicand <= operand_a[slot];
    multiplier <= operand_b[slot];
  end

  // PARTIAL PRODUCTS

  // The low byte of the multiplier is unsigned and the high byte signed
  assign multiplier_low = {1'b0, multiplier[7:0]};
  assign multiplier_high = multiplier[15:8];
  assign low_full = multiplicand * multiplier_low;
  assign high_full = multiplicand * multiplier_high;

  always_ff @(posedge clk) begin
    partial_low <= low_full;
    partial_high <= high_full;
  end

  // PRODUCT

  assign partial_high_wide = {{8{partial_high[31]}}, partial_high};
  assign partial_low_wide = {{8{partial_low[31]}}, partial_low};
  assign product_sum = (partial_high_wide <<< 8) + partial_low_wide;

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  assign product_scaled = product[39:15];
  assign product_step = 25'(product >>> (5'd15 + {1'b0, step_shift}));

endmodule
