// Lane multiplier of the engine, 24x16 in Booth rows over two cycles with the final addition in the third.
module engine_multiplier (
  input  logic               clk,
  input  logic [3:0]         phase,            // one-hot, bit 0 in the issue cycle, when the operands are valid
  input  logic [23:0]        operand_a,
  input  logic               operand_a_sum,    // take the adder's result in place of operand_a
  input  logic signed [23:0] sum_saturated,
  input  logic [15:0]        operand_b,
  input  logic [3:0]         step_shift,
  output logic signed [39:0] product,          // bits 14:0 read as zero
  output logic signed [24:0] product_step      // next product >>> (15 + s), valid in the third cycle
);

  // Each Booth row is kept as a 25-bit word with its sign bit inverted, which adds 2^24 and makes every row and
  // every partial sum positive. The eight added 2^24 terms are taken off at the end as one constant. Positive
  // sums can be moved down six bits in carry-save form without error.
  localparam logic [33:0] BIAS_OFF = 34'h2AAAC0000;    // (2^40 - 21845 * 2^24) >> 6

  logic               issue;
  logic               third;
  logic [23:0]        multiplicand_now;
  logic [23:0]        multiplicand;
  logic [10:0]        multiplier;                  // operand_b bits 15:5
  logic [2:0][30:0]   live_row;
  logic               live_negative;
  logic [4:0][33:0]   row;
  logic [4:0]         negative;
  logic               negative_pending;            // last live row's completing one, added with the low bits
  logic [7:0]         low_sum;
  logic [33:0]        extra;
  logic [33:0]        held_sum;
  logic [33:0]        held_carry;
  logic [33:0]        live_sum;
  logic [33:0]        live_carry;
  logic [33:0]        sum_next;
  logic [33:0]        carry_next;
  logic [33:0]        sum_vector;
  logic [33:0]        carry_vector;
  logic [33:0]        total;
  logic signed [24:0] product_next;
  logic signed [24:0] product_high;

  // OPERANDS

  assign issue = phase[0];
  assign third = phase[2];
  assign multiplicand_now = operand_a_sum ? sum_saturated : operand_a;

  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= multiplicand_now;
      multiplier <= operand_b[15:5];
    end
  end

  // BOOTH ROWS

  // A digit selects 0, a or 2a, inverted for a negative digit, with the sign bit inverted once more
  function automatic logic [24:0] booth_row(input logic [23:0] a, input logic [2:0] digit);
    logic [24:0] magnitude;
    logic [24:0] inverted;
    case (digit)
      3'b001,
      3'b010,
      3'b101,
      3'b110: begin
        magnitude = 25'($signed(a));
      end
      3'b011,
      3'b100: begin
        magnitude = {a, 1'b0};
      end
      default: begin
        magnitude = 25'd0;
      end
    endcase
    inverted = magnitude ^ {25{digit[2]}};
    return {~inverted[24], inverted[23:0]};
  endfunction

  // Digits 0 to 2 come from the operands as they arrive and have generators of their own, so no path runs
  // from the operand inputs to the product registers. The one that completes each negation goes into the next
  // row at a place below that row.
  always_comb begin
    logic [6:0] live_digits;

    live_digits = {operand_b[5:0], 1'b0};
    for (int i = 0; i < 3; i++) begin
      live_row[i] = 31'(booth_row(multiplicand_now, live_digits[2 * i +: 3])) << (2 * i);
    end
    live_row[1][0] = live_digits[2];
    live_row[2][2] = live_digits[4];
    live_negative = live_digits[6];
  end

  // Digits 3 to 7 in the second cycle, selected straight from the registered multiplier
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row[i] = 34'(booth_row(multiplicand, multiplier[2 * i +: 3])) << (2 * i);
      negative[i] = multiplier[2 * i + 2];
    end
    for (int i = 1; i < 5; i++) begin
      row[i][2 * i - 2] = negative[i - 1];
    end
  end

  // CARRY-SAVE SUM

  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  assign {live_carry, live_sum} = compress(34'(live_row[0]), 34'(live_row[1]), 34'(live_row[2]));

  // The six bits that leave the sum are added here only for their carry, since the product is used from
  // bit 15 on
  assign low_sum = {2'd0, sum_vector[5:0]} + {2'd0, carry_vector[5:0]} + {3'd0, negative_pending, 4'd0};
  assign held_sum = {6'd0, sum_vector[33:6]};
  assign held_carry = {6'd0, carry_vector[33:6]};
  assign extra = {25'd0, negative[4], 6'd0, low_sum[7:6]};

  always_comb begin
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;
    logic [33:0] third_sum;
    logic [33:0] third_carry;
    logic [33:0] fourth_sum;
    logic [33:0] fourth_carry;
    logic [33:0] fifth_sum;
    logic [33:0] fifth_carry;

    {first_carry, first_sum} = compress(row[0], row[1], row[2]);
    {second_carry, second_sum} = compress(row[3], row[4], extra);
    {third_carry, third_sum} = compress(first_sum, first_carry, second_sum);
    {fourth_carry, fourth_sum} = compress(second_carry, held_sum, held_carry);
    {fifth_carry, fifth_sum} = compress(third_sum, third_carry, fourth_sum);
    {carry_next, sum_next} = compress(fifth_sum, fifth_carry, fourth_carry);
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sum_vector <= live_sum;
      carry_vector <= live_carry;
      negative_pending <= live_negative;
    end else begin
      sum_vector <= sum_next;
      carry_vector <= carry_next;
      negative_pending <= 1'b0;
    end
  end

  // PRODUCT

  // In the third cycle the sum holds every row and stands six bits up, so its bits 33:9 are product bits 39:15
  // before the bias comes off. The final addition and the step shift have that cycle to themselves, and the
  // adder registers the shifted product at its end, so the sequencer's timing is unchanged.
  assign total = sum_vector + carry_vector + BIAS_OFF;
  assign product_next = total[33:9];
  assign product_step = product_next >>> step_shift;

  always_ff @(posedge clk) begin
    if (third) begin
      product_high <= product_next;
    end
  end

  assign product = {product_high, 15'd0};

endmodule
