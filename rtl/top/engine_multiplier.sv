// Shared 24x16 multiplier of the adaptation engine, three register stages.
module engine_multiplier (
  input  logic                     clk,
  input  logic [1:0]               slot,
  input  logic [3:0][23:0]         operand_a,
  input  logic [3:0][15:0]         operand_b,
  input  logic [3:0]               step_shift,
  output logic signed [39:0]       product,
  output logic signed [24:0]       product_scaled,   // product >>> 15
  output logic signed [24:0]       product_step      // product >>> (15 + s), registered
);

  logic signed [23:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [3:0][28:0] partial;
  logic signed [3:0][28:0] partial_next;
  logic signed [39:0]      product_sum;
  logic signed [39:0]      product_shifted;

  // OPERANDS

  // Sequencer N owns every cycle whose slot index is N
  always_ff @(posedge clk) begin
    multiplicand <= operand_a[slot];
    multiplier <= operand_b[slot];
  end

  // PARTIAL PRODUCTS

  // One product per nibble of the multiplier, the top nibble signed and the others unsigned
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      partial_next[i] = multiplicand * $signed({1'b0, multiplier[4*i +: 4]});
    end
    partial_next[3] = multiplicand * $signed(multiplier[15:12]);
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  // PRODUCT

  assign product_sum = (40'($signed(partial[3])) <<< 12) + (40'($signed(partial[2])) <<< 8)
                     + (40'($signed(partial[1])) <<< 4) + 40'($signed(partial[0]));

  // The step shift is a setting, so the scaled update term is formed here rather than after the register
  assign product_shifted = product_sum >>> (5'd15 + {1'b0, step_shift});

  always_ff @(posedge clk) begin
    product <= product_sum;
    product_step <= product_shifted[24:0];
  end

  assign product_scaled = product[39:15];

endmodule
