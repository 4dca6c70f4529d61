// Lane multiplier of the engine, 24x16 over three cycles with three Booth rows a cycle into a carry-save sum.
module engine_multiplier (
  input  logic               clk,
  input  logic [1:0]         phase,            // 0 in the issue cycle, when the operands are valid
  input  logic [23:0]        operand_a,
  input  logic               operand_a_sum,    // take the adder's result in place of operand_a
  input  logic signed [23:0] sum_saturated,
  input  logic [15:0]        operand_b,
  input  logic [3:0]         step_shift,
  output logic signed [39:0] product,          // bits 14:0 read as zero
  output logic signed [24:0] product_scaled,   // product >>> 15
  output logic signed [24:0] product_step      // product >>> (15 + s), registered
);

  // Each Booth row is kept as a 25-bit word with its sign bit inverted, which adds 2^24 and makes every row and
  // every partial sum positive. The eight added 2^24 terms come to BIAS, taken off at the end. Positive sums
  // can be moved down six bits a cycle in carry-save form without error, so the sum stays 31 bits wide.
  localparam logic [27:0] BIAS_OFF = 28'hAAAB000;    // (2^40 - 21845 * 2^24) >> 12, bits 27:0

  logic               issue;
  logic               third;
  logic [23:0]        multiplicand_now;
  logic [23:0]        multiplicand;
  logic [10:0]        multiplier;                  // operand_b bits 15:5
  logic [23:0]        multiplicand_row;
  logic [6:0]         digits;
  logic [2:0][30:0]   row;
  logic [2:0]         negative;
  logic               carry_in;
  logic [30:0]        extra;
  logic [30:0]        held_sum;
  logic [30:0]        held_carry;
  logic [30:0]        sum_next;
  logic [30:0]        carry_next;
  logic [30:0]        sum_vector;
  logic [30:0]        carry_vector;
  logic [6:0]         low_sum;
  logic [27:0]        total;
  logic signed [24:0] product_next;
  logic signed [24:0] product_high;

  // OPERANDS

  assign issue = (phase == 2'd0);
  assign third = (phase == 2'd2);
  assign multiplicand_now = operand_a_sum ? sum_saturated : operand_a;

  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= multiplicand_now;
      multiplier <= operand_b[15:5];
    end
  end

  // Digits 0 to 2 in the issue cycle, 3 to 5 in the next and 6 and 7 in the third
  assign multiplicand_row = issue ? multiplicand_now : multiplicand;

  always_comb begin
    if (issue) begin
      digits = {operand_b[5:0], 1'b0};
    end else if (third) begin
      digits = {2'd0, multiplier[10:6]};
    end else begin
      digits = multiplier[6:0];
    end
  end

  // BOOTH ROWS

  // The one that completes a negation goes into the next row at a place below that row, or into the extra
  // word for the last row of the cycle.
  always_comb begin
    logic [2:0]  digit;
    logic [24:0] magnitude;
    logic [24:0] inverted;

    row = '0;
    negative = '0;
    for (int i = 0; i < 3; i++) begin
      digit = digits[2 * i +: 3];
      case (digit)
        3'b001,
        3'b010,
        3'b101,
        3'b110: begin
          magnitude = 25'($signed(multiplicand_row));
        end
        3'b011,
        3'b100: begin
          magnitude = {multiplicand_row, 1'b0};
        end
        default: begin
          magnitude = 25'd0;
        end
      endcase
      inverted = magnitude ^ {25{digit[2]}};
      negative[i] = digit[2];
      row[i] = 31'({~inverted[24], inverted[23:0]}) << (2 * i);
    end

    if (third) begin
      row[2] = '0;
      negative[2] = 1'b0;
    end
    row[1][0] = negative[0];
    row[2][2] = negative[1];
  end

  // CARRY-SAVE SUM

  // The six bits that leave the sum each cycle are added here only for their carry, since the product is used
  // from bit 15 on
  assign low_sum = {1'b0, sum_vector[5:0]} + {1'b0, carry_vector[5:0]};
  assign carry_in = ~issue & low_sum[6];
  assign held_sum = issue ? 31'd0 : {6'd0, sum_vector[30:6]};
  assign held_carry = issue ? 31'd0 : {6'd0, carry_vector[30:6]};
  assign extra = {26'd0, negative[2], 3'd0, carry_in};

  function automatic logic [61:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [30:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    logic [30:0] first_sum;
    logic [30:0] first_carry;
    logic [30:0] second_sum;
    logic [30:0] second_carry;
    logic [30:0] third_sum;
    logic [30:0] third_carry;

    {first_carry, first_sum} = compress(row[0], row[1], row[2]);
    {second_carry, second_sum} = compress(extra, held_sum, held_carry);
    {third_carry, third_sum} = compress(first_sum, first_carry, second_sum);
    {carry_next, sum_next} = compress(third_sum, third_carry, second_carry);
  end

  always_ff @(posedge clk) begin
    sum_vector <= sum_next;
    carry_vector <= carry_next;
  end

  // PRODUCT

  // In the third cycle the sum stands twelve bits up, so its bits 27:3 are product bits 39:15 before the bias
  // comes off. The final addition shares that cycle with the last two rows, so the product is ready when the
  // full array's was and the sequencer's timing is unchanged.
  assign total = sum_next[27:0] + carry_next[27:0] + BIAS_OFF;
  assign product_next = total[27:3];

  always_ff @(posedge clk) begin
    if (third) begin
      product_high <= product_next;
      product_step <= product_next >>> step_shift;
    end
  end

  assign product = {product_high, 15'd0};
  assign product_scaled = product_high;

endmodule
