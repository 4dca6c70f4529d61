// Operation codes passed from an engine sequencer to its adder.
package engine_operation_pkg;

  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_SQUARE = 4'd1;
  localparam logic [3:0] OP_CUBE = 4'd2;
  localparam logic [3:0] OP_ESTIMATE0 = 4'd3;
  localparam logic [3:0] OP_ESTIMATE1 = 4'd4;
  localparam logic [3:0] OP_ESTIMATE2 = 4'd5;
  localparam logic [3:0] OP_ESTIMATE3 = 4'd6;
  localparam logic [3:0] OP_UPDATE0 = 4'd7;
  localparam logic [3:0] OP_UPDATE1 = 4'd8;
  localparam logic [3:0] OP_UPDATE2 = 4'd9;
  localparam logic [3:0] OP_UPDATE3 = 4'd10;
  localparam logic [3:0] OP_HORNER3 = 4'd11;
  localparam logic [3:0] OP_HORNER2 = 4'd12;
  localparam logic [3:0] OP_HORNER1 = 4'd13;
  localparam logic [3:0] OP_COEFFICIENT = 4'd14;

endpackage
