// Shared 24x16 multiplier of the adaptation engine, three register stages.
module engine_multiplier (
  input  logic                     clk,
  input  logic [1:0]               slot,
  input  logic [3:0][23:0]         operand_a,
  input  logic [3:0]               operand_a_sum,    // take the shared adder's result in place of operand_a
  input  logic signed [23:0]       sum_saturated,
  input  logic [3:0][15:0]         operand_b,
  input  logic [3:0]               step_shift,
  output logic signed [39:0]       product,
  output logic signed [24:0]       product_scaled,   // product >>> 15
  output logic signed [24:0]       product_step      // product >>> (15 + s), registered
);

  logic signed [23:0]  multiplicand;
  logic signed [15:0]  multiplier;
  logic [8:0][39:0]    row;
  logic [5:0][39:0]    level_one;
  logic [3:0][39:0]    level_two;
  logic [2:0][39:0]    level_three;
  logic [39:0]         sum_next;
  logic [39:0]         carry_next;
  logic [39:0]         sum_vector;
  logic [39:0]         carry_vector;
  logic signed [39:0]  product_sum;
  logic signed [39:0]  product_shifted;

  // OPERANDS

  // Sequencer N owns every cycle whose slot index is N. A result that it needs at once is selected
  // here, next to the adder, so it does not travel to the sequencer and back within the cycle.
  always_ff @(posedge clk) begin
    multiplicand <= operand_a_sum[slot] ? sum_saturated : operand_a[slot];
    multiplier <= operand_b[slot];
  end

  // BOOTH ROWS

  // Radix-4 digits of the multiplier select 0, a or 2a, inverted for a negative digit. The one that
  // completes each negation goes into a row of its own.
  always_comb begin
    logic [2:0]  digit;
    logic [24:0] magnitude;
    logic        negative;

    row[8] = '0;
    for (int i = 0; i < 8; i++) begin
      digit = {multiplier[2 * i + 1], multiplier[2 * i], (i == 0) ? 1'b0 : multiplier[2 * i - 1]};
      negative = digit[2];
      case (digit)
        3'b001,
        3'b010,
        3'b101,
        3'b110: begin
          magnitude = 25'($signed(multiplicand));
        end
        3'b011,
        3'b100: begin
          magnitude = {multiplicand, 1'b0};
        end
        default: begin
          magnitude = 25'd0;
        end
      endcase
      row[i] = 40'($signed(magnitude ^ {25{negative}})) << (2 * i);
      row[8][2 * i] = negative;
    end
  end

  // CARRY-SAVE TREE

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {level_one[2 * i + 1], level_one[2 * i]} = compress(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level_two[2 * i + 1], level_two[2 * i]} = compress(level_one[3 * i], level_one[3 * i + 1], level_one[3 * i + 2]);
    end
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    {carry_next, sum_next} = compress(level_three[0], level_three[1], level_three[2]);
  end

  always_ff @(posedge clk) begin
    sum_vector <= sum_next;
    carry_vector <= carry_next;
  end

  // PRODUCT

  assign product_sum = $signed(sum_vector + carry_vector);

  // The step shift is a setting, so the scaled update term is formed here rather than after the register
  assign product_shifted = product_sum >>> (5'd15 + {1'b0, step_shift});

  always_ff @(posedge clk) begin
    product <= product_sum;
    product_step <= product_shifted[24:0];
  end

  assign product_scaled = product[39:15];

endmodule
