// Lane multiplier of the engine, 24x16 over three cycles with three Booth rows a cycle into a carry-save sum.
module engine_multiplier (
  input  logic               clk,
  input  logic [1:0]         phase,            // 0 in the issue cycle, when the operands are valid
  input  logic [23:0]        operand_a,
  input  logic               operand_a_sum,    // take the adder's result in place of operand_a
  input  logic signed [23:0] sum_saturated,
  input  logic [15:0]        operand_b,
  input  logic [3:0]         step_shift,
  output logic signed [39:0] product,
  output logic signed [24:0] product_scaled,   // product >>> 15
  output logic signed [24:0] product_step      // product >>> (15 + s), registered
);

  logic signed [23:0] multiplicand_now;
  logic signed [23:0] multiplicand;
  logic [15:0]        multiplier;
  logic               issue;
  logic               second;
  logic               third;
  logic [2:0][39:0]   row;
  logic [39:0]        correction;
  logic [39:0]        sum_next;
  logic [39:0]        carry_next;
  logic [39:0]        sum_vector;
  logic [39:0]        carry_vector;
  logic signed [39:0] product_sum;
  logic signed [39:0] product_shifted;

  // OPERANDS

  assign issue = (phase == 2'd0);
  assign second = (phase == 2'd1);
  assign third = (phase == 2'd2);
  assign multiplicand_now = operand_a_sum ? sum_saturated : operand_a;

  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= multiplicand_now;
      multiplier <= operand_b;
    end
  end

  // BOOTH ROWS

  function automatic logic [39:0] booth_row(input logic signed [23:0] a, input logic [2:0] digit, input int position);
    logic [24:0] magnitude;
    case (digit)
      3'b001,
      3'b010,
      3'b101,
      3'b110: begin
        magnitude = 25'(a);
      end
      3'b011,
      3'b100: begin
        magnitude = {a, 1'b0};
      end
      default: begin
        magnitude = 25'd0;
      end
    endcase
    return 40'($signed(magnitude ^ {25{digit[2]}})) << (2 * position);
  endfunction

  function automatic logic [2:0] digit_of(input logic [15:0] b, input int i);
    return {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
  endfunction

  // Rows 0 to 2 are formed in the issue cycle from the operands as they arrive, rows 3 to 5 in the next cycle and
  // rows 6 and 7 in the third, from the registered operands. The ones that complete each negation are known from
  // operand_b alone, so they all enter with the first rows.
  always_comb begin
    row = '0;
    correction = '0;
    if (issue) begin
      for (int i = 0; i < 3; i++) begin
        row[i] = booth_row(multiplicand_now, digit_of(operand_b, i), i);
      end
      for (int i = 0; i < 8; i++) begin
        correction[2 * i] = operand_b[2 * i + 1];
      end
    end else if (second) begin
      for (int i = 0; i < 3; i++) begin
        row[i] = booth_row(multiplicand, digit_of(multiplier, i + 3), i + 3);
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        row[i] = booth_row(multiplicand, digit_of(multiplier, i + 6), i + 6);
      end
    end
  end

  // CARRY-SAVE SUM

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    logic [39:0] level_sum;
    logic [39:0] level_carry;
    logic [39:0] held_sum;
    logic [39:0] held_carry;

    held_sum = issue ? correction : sum_vector;
    held_carry = issue ? 40'd0 : carry_vector;
    {level_carry, level_sum} = compress(row[0], row[1], row[2]);
    {level_carry, level_sum} = compress(level_sum, level_carry, held_sum);
    {carry_next, sum_next} = compress(level_sum, level_carry, held_carry);
  end

  always_ff @(posedge clk) begin
    sum_vector <= sum_next;
    carry_vector <= carry_next;
  end

  // PRODUCT

  // The last two rows and the final addition share the third cycle, so the product is ready when the full
  // array's was and the sequencer's timing is unchanged.
  assign product_sum = $signed(sum_next + carry_next);
  assign product_shifted = product_sum >>> (5'd15 + {1'b0, step_shift});

  always_ff @(posedge clk) begin
    if (third) begin
      product <= product_sum;
      product_step <= product_shifted[24:0];
    end
  end

  assign product_scaled = product[39:15];

endmodule
