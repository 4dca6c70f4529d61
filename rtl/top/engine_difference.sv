// Difference of two words loaded from the capture buffer, kept as a module so that synthesis maps it apart.
module engine_difference #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  output logic [WIDTH-1:0] difference
);

  assign difference = minuend - subtrahend;

endmodule
