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

  logic               issue;
  logic               second;
  logic               third;
  logic [23:0]        multiplicand_now;
  logic [39:0]        multiplicand;             // the operand, moved up six bits a cycle
  logic [15:0]        multiplier;               // the operand, moved down six bits a cycle
  logic [39:0]        multiplicand_row;
  logic [6:0]         multiplier_digits;
  logic [2:0][39:0]   row;
  logic [39:0]        correction;
  logic [39:0]        sum_next;
  logic [39:0]        carry_next;
  logic [39:0]        sum_vector;
  logic [39:0]        carry_vector;
  logic signed [39:0] product_sum;
  logic signed [39:0] product_shifted;
  logic signed [24:0] product_high;

  // OPERANDS

  assign issue = (phase == 2'd0);
  assign second = (phase == 2'd1);
  assign third = (phase == 2'd2);
  assign multiplicand_now = operand_a_sum ? sum_saturated : operand_a;

  // Each cycle takes the next three radix-4 digits, so the multiplicand steps up by six bits and the
  // multiplier down by six, and the rows stay at the same three places.
  assign multiplicand_row = issue ? 40'($signed(multiplicand_now)) : multiplicand;
  assign multiplier_digits = issue ? {operand_b[5:0], 1'b0} : multiplier[6:0];

  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand <= 40'($signed(multiplicand_now)) << 6;
      multiplier <= {{6{operand_b[15]}}, operand_b[15:6]} << 1 | 16'(operand_b[5]);
    end else begin
      multiplicand <= multiplicand << 6;
      multiplier <= {{6{multiplier[15]}}, multiplier[15:6]};
    end
  end

  // BOOTH ROWS

  // A digit selects 0, a or 2a, inverted for a negative digit. The one that completes each negation goes into
  // a correction word at the row's own place. The third cycle takes only digits 6 and 7.
  always_comb begin
    logic [2:0]  digit;
    logic [39:0] magnitude;

    row = '0;
    correction = '0;
    for (int i = 0; i < 3; i++) begin
      digit = multiplier_digits[2 * i +: 3];
      if (third && (i == 2)) begin
        digit = 3'b000;
      end
      case (digit)
        3'b001,
        3'b010,
        3'b101,
        3'b110: begin
          magnitude = multiplicand_row;
        end
        3'b011,
        3'b100: begin
          magnitude = multiplicand_row << 1;
        end
        default: begin
          magnitude = 40'd0;
        end
      endcase
      row[i] = (magnitude ^ {40{digit[2]}}) << (2 * i);
      correction[2 * i] = digit[2];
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
    logic [39:0] held_sum;
    logic [39:0] held_carry;
    logic [39:0] first_sum;
    logic [39:0] first_carry;
    logic [39:0] second_sum;
    logic [39:0] second_carry;
    logic [39:0] third_sum;
    logic [39:0] third_carry;

    held_sum = issue ? 40'd0 : sum_vector;
    held_carry = issue ? 40'd0 : carry_vector;
    {first_carry, first_sum} = compress(row[0], row[1], row[2]);
    {second_carry, second_sum} = compress(correction, held_sum, held_carry);
    {third_carry, third_sum} = compress(first_sum, first_carry, second_sum);
    {carry_next, sum_next} = compress(third_sum, third_carry, second_carry);
  end

  always_ff @(posedge clk) begin
    sum_vector <= sum_next;
    carry_vector <= carry_next;
  end

  // PRODUCT

  // The last two rows and the final addition share the third cycle, so the product is ready when the full
  // array's was and the sequencer's timing is unchanged. Only bits 39:15 are used, the rest give their carry.
  assign product_sum = $signed(sum_next + carry_next);
  assign product_shifted = product_sum >>> (5'd15 + {1'b0, step_shift});

  always_ff @(posedge clk) begin
    if (third) begin
      product_high <= product_sum[39:15];
      product_step <= product_shifted[24:0];
    end
  end

  assign product = {product_high, 15'd0};
  assign product_scaled = product_high;

endmodule
