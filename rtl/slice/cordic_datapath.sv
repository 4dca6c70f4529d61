// One iterative vectoring CORDIC datapath, stepped by a shared controller.
module cordic_datapath (
  input  logic               clk,
  input  logic               clear_n,   // either reset, synchronous
  input  logic               load,
  input  logic               iterate,
  input  logic [3:0]         shift,
  input  logic [17:0]        angle,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic signed [20:0] x,
  output logic [17:0]        z
);

  logic signed [20:0] y;
  logic signed [20:0] x_wide;
  logic signed [20:0] y_wide;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic               rotate_down;

  assign x_wide = 21'(x_in);
  assign y_wide = 21'(y_in);
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;
  assign rotate_down = !y[20];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      x <= 21'sd0;
      y <= 21'sd0;
      z <= 18'd0;
    end else if (load) begin
      // A vector in the left half plane is turned by half a turn first.
      if (x_in[17]) begin
        x <= -x_wide;
        y <= -y_wide;
        z <= 18'h20000;
      end else begin
        x <= x_wide;
        y <= y_wide;
        z <= 18'd0;
      end
    end else if (iterate) begin
      if (rotate_down) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

endmodule
