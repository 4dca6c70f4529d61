// One phase detector slice, from the ADC pins to the corrected result registers.
module phase_slice #(
  parameter int FILTER_TAPS = phase_detector_pkg::FILTER_TAPS
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [13:0] adc_pulse,
  input  logic [13:0] adc_reference,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic        result_valid,
  output logic [15:0] result_phase,
  output logic [15:0] result_amplitude,
  output logic [15:0] capture_phase,
  input  logic [15:0] setpoint_phase,
  output logic        status_filled,
  output logic        status_adc_reset,
  output logic        status_fifo_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESETS

  logic adc_reset_n;
  logic dsp_clear_n;

  slice_reset u_reset (
    .clk_adc     (clk_adc),
    .clk_dsp     (clk_dsp),
    .rst_adc_n   (rst_adc_n),
    .rst_dsp_n   (rst_dsp_n),
    .test_mode   (test_mode),
    .adc_reset_n (adc_reset_n),
    .dsp_clear_n (dsp_clear_n),
    .adc_held    (status_adc_reset)
  );

  // REGISTERS

  logic [31:0]                 nco_step;
  logic [FILTER_TAPS/2*18-1:0] taps;

  slice_registers #(
    .TAPS (FILTER_TAPS)
  ) u_registers (
    .clk               (clk_dsp),
    .reset_n           (rst_dsp_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .status_filled     (status_filled),
    .status_adc_reset  (status_adc_reset),
    .status_fifo_error (status_fifo_error),
    .nco_step          (nco_step),
    .taps              (taps)
  );

  // CAPTURE

  logic [27:0] captured_pair;
  logic        fifo_valid;
  logic [27:0] fifo_data;

  adc_capture u_capture (
    .clk_adc       (clk_adc),
    .reset_n       (adc_reset_n),
    .adc_pulse     (adc_pulse),
    .adc_reference (adc_reference),
    .pair          (captured_pair)
  );

  capture_fifo u_fifo (
    .clk_adc       (clk_adc),
    .write_reset_n (adc_reset_n),
    .write_data    (captured_pair),
    .clk_dsp       (clk_dsp),
    .clear_n       (dsp_clear_n),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .error         (status_fifo_error)
  );

  // DEMODULATION AND DECIMATION

  logic        products_valid;
  logic [63:0] products;
  logic        word_ahead;
  logic [63:0] word;

  iq_demodulator u_demodulator (
    .clk            (clk_dsp),
    .clear_n        (dsp_clear_n),
    .nco_step       (nco_step),
    .sample_valid   (fifo_valid),
    .sample         (fifo_data),
    .products_valid (products_valid),
    .products       (products)
  );

  cic_decimator u_cic (
    .clk          (clk_dsp),
    .clear_n      (dsp_clear_n),
    .scan_en      (scan_en),
    .sample_valid (products_valid),
    .products     (products),
    .word_ahead   (word_ahead),
    .word         (word)
  );

  // FILTER

  logic        filter_valid;
  logic        filter_block_valid;
  logic [71:0] filter_sample;

  compensation_filter #(
    .TAPS (FILTER_TAPS)
  ) u_filter (
    .clk             (clk_dsp),
    .clear_n         (dsp_clear_n),
    .scan_en         (scan_en),
    .word_ahead      (word_ahead),
    .word            (word),
    .taps            (taps),
    .out_valid       (filter_valid),
    .out_block_valid (filter_block_valid),
    .out_sample      (filter_sample)
  );

  // CORDIC

  logic        cordic_pulse;
  logic        cordic_block_valid;
  logic [15:0] phi_pulse;
  logic [15:0] phi_reference;
  logic [15:0] amplitude;

  cordic u_cordic (
    .clk                (clk_dsp),
    .clear_n            (dsp_clear_n),
    .scan_en            (scan_en),
    .start              (filter_valid),
    .start_block_valid  (filter_block_valid),
    .sample             (filter_sample),
    .result_pulse       (cordic_pulse),
    .result_block_valid (cordic_block_valid),
    .phi_pulse          (phi_pulse),
    .phi_reference      (phi_reference),
    .amplitude          (amplitude)
  );

  // CORRECTION

  ampm_corrector u_corrector (
    .clk                (clk_dsp),
    .clear_n            (dsp_clear_n),
    .cordic_pulse       (cordic_pulse),
    .cordic_block_valid (cordic_block_valid),
    .phi_pulse          (phi_pulse),
    .phi_reference      (phi_reference),
    .amplitude          (amplitude),
    .setpoint_phase     (setpoint_phase),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .result_valid       (result_valid),
    .result_phase       (result_phase),
    .result_amplitude   (result_amplitude),
    .capture_phase      (capture_phase),
    .status_filled      (status_filled)
  );

endmodule
