// Reset synchronizer that asserts and releases at clock edges.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_n;

  // The wrapper's own clear stays unused, so the pin is sampled like data and both edges land on clk
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_synchronizer (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (reset_pin_n),
    .q       (synchronized_n)
  );

  // Tester holds the reset in test mode
  assign reset_n = test_mode ? reset_pin_n : synchronized_n;

endmodule
