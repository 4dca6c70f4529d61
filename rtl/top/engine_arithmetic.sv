// Adder and saturation stage of a lane's engine, taking its term a cycle ahead of the consume cycle.
module engine_arithmetic (
  input  logic                clk,
  input  logic                select_increment,  // coefficient update, term is the increment
  input  logic                subtract,          // estimate, term is taken off the addend
  input  logic signed [26:0]  addend,
  input  logic signed [23:0]  increment,
  input  logic signed [39:0]  product,
  input  logic signed [24:0]  product_step,
  output logic signed [26:0]  sum,              // registered, for the write one cycle after the product
  output logic signed [23:0]  sum_saturated,
  output logic signed [15:0]  square,
  output logic signed [15:0]  cube,
  output logic signed [15:0]  value
);

  logic signed [26:0] term;
  logic signed [26:0] addend_held;
  logic signed [26:0] term_held;
  logic               carry_held;
  logic signed [16:0] value_wide;

  // SUM

  // The request and the product are taken a cycle ahead of the consume cycle, with the term selected and
  // inverted for a subtraction, so the consume cycle holds the carry chain alone.
  assign term = select_increment ? 27'(increment) : 27'(product_step);

  always_ff @(posedge clk) begin
    addend_held <= addend;
    term_held <= subtract ? ~term : term;
    carry_held <= subtract;
  end

  always_ff @(posedge clk) begin
    sum <= addend_held + term_held + 27'(carry_held);
  end

  // Saturation by the bits above the result, which is shorter than a comparison with the limits
  always_comb begin
    if (sum[26:23] == {4{sum[26]}}) begin
      sum_saturated = sum[23:0];
    end else if (sum[26]) begin
      sum_saturated = -24'sd8388608;
    end else begin
      sum_saturated = 24'sh7fffff;
    end
  end

  // BASIS

  // x*x never goes below zero, and only -32768 squared reaches 32768
  assign square = product[30] ? 16'sd32767 : product[30:15];
  assign cube = product[30:15];

  // TABLE VALUE

  assign value_wide = product[39:23];

  always_comb begin
    if (value_wide[16] == value_wide[15]) begin
      value = value_wide[15:0];
    end else if (value_wide[16]) begin
      value = -16'sd32768;
    end else begin
      value = 16'sh7fff;
    end
  end

endmodule
