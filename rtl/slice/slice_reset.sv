// Reset synchronizers of one slice for its clk_adc and clk_dsp sides.
module slice_reset (
  input  logic clk_adc,
  input  logic clk_dsp,
  input  logic rst_adc_n,
  input  logic rst_dsp_n,               // already synchronized in clk_dsp
  input  logic test_mode,
  output logic adc_reset_n,             // asynchronous assertion, synchronized release
  output logic dsp_clear_n,             // either reset, for synchronous clear
  output logic adc_held                 // clk_dsp side held by rst_adc_n
);

  // CLK_ADC SIDE

  logic adc_pin_reset_n;
  logic adc_synchronized_n;

  assign adc_pin_reset_n = rst_adc_n & rst_dsp_n;

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_adc_release (
    .clk     (clk_adc),
    .reset_n (adc_pin_reset_n),
    .d       (1'b1),
    .q       (adc_synchronized_n)
  );

  assign adc_reset_n = test_mode ? adc_pin_reset_n : adc_synchronized_n;

  // CLK_DSP SIDE

  logic dsp_synchronized_n;
  logic adc_clear_n;

  // Both edges pass through the flops, so the clear acts only at clk_dsp edges.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_dsp_hold (
    .clk     (clk_dsp),
    .reset_n (1'b1),
    .d       (rst_adc_n),
    .q       (dsp_synchronized_n)
  );

  assign adc_clear_n = test_mode ? rst_adc_n : dsp_synchronized_n;
  assign dsp_clear_n = rst_dsp_n & adc_clear_n;
  assign adc_held = !adc_clear_n;

endmodule
