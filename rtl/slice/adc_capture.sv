// Input registers for the ADC sample pair at the south pins.
module adc_capture (
  input  logic        clk_adc,
  input  logic        reset_n,          // clk_adc side, asynchronous
  input  logic [13:0] adc_pulse,
  input  logic [13:0] adc_reference,
  output logic [27:0] pair              // {pulse, reference}
);

  always_ff @(posedge clk_adc or negedge reset_n) begin
    if (!reset_n) begin
      pair <= 28'd0;
    end else begin
      pair <= {adc_pulse, adc_reference};
    end
  end

endmodule
