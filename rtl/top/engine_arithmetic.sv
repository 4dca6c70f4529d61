// Shared adder and saturation stage of the engine, serving the sequencer whose product is ready.
module engine_arithmetic (
  input  logic [3:0]          operation,
  input  logic signed [26:0]  addend,
  input  logic signed [23:0]  increment,
  input  logic signed [15:0]  phase_difference,
  input  logic signed [39:0]  product,
  input  logic signed [24:0]  product_scaled,
  input  logic signed [24:0]  product_step,
  output logic signed [26:0]  sum,
  output logic signed [23:0]  sum_saturated,
  output logic signed [23:0]  error_saturated,
  output logic signed [15:0]  square,
  output logic signed [15:0]  cube,
  output logic signed [15:0]  value
);

  import engine_operation_pkg::*;

  logic signed [26:0] term;
  logic signed [27:0] error_wide;
  logic signed [16:0] value_wide;

  // SUM

  always_comb begin
    case (operation)
      OP_UPDATE0,
      OP_UPDATE1,
      OP_UPDATE2,
      OP_UPDATE3: begin
        term = 27'(product_step);
      end
      OP_COEFFICIENT: begin
        term = 27'(increment);
      end
      default: begin
        term = 27'(product_scaled);
      end
    endcase
  end

  assign sum = addend + term;

  always_comb begin
    if (sum > 27'sd8388607) begin
      sum_saturated = 24'sh7fffff;
    end else if (sum < -27'sd8388608) begin
      sum_saturated = -24'sd8388608;
    end else begin
      sum_saturated = sum[23:0];
    end
  end

  // ERROR

  assign error_wide = (28'(phase_difference) <<< 8) - 28'(sum);

  always_comb begin
    if (error_wide > 28'sd8388607) begin
      error_saturated = 24'sh7fffff;
    end else if (error_wide < -28'sd8388608) begin
      error_saturated = -24'sd8388608;
    end else begin
      error_saturated = error_wide[23:0];
    end
  end

  // BASIS

  // x*x never goes below zero, and only -32768 squared reaches 32768
  assign square = product[30] ? 16'sd32767 : product[30:15];
  assign cube = product[30:15];

  // TABLE VALUE

  assign value_wide = product[39:23];

  always_comb begin
    if (value_wide > 17'sd32767) begin
      value = 16'sh7fff;
    end else if (value_wide < -17'sd32768) begin
      value = -16'sd32768;
    end else begin
      value = value_wide[15:0];
    end
  end

endmodule
