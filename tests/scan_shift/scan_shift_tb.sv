`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 40;
  localparam logic [7:0] FIXED_PATTERN = 8'b0110_1001;
  localparam int MARGIN = 16;
  localparam int BROKEN_LIMIT = 4096;
  localparam real HALF_PERIOD = 20.0;

  logic scan_clk = 0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  // DESIGN IN SHIFT MODE

`ifdef TOP_LEVEL
  phase_detector dut (
    .clk_adc0            (1'b0),
    .rst_adc0_n          (1'b1),
    .adc0_pulse          (14'd0),
    .adc0_reference      (14'd0),
    .clk_adc1            (1'b0),
    .rst_adc1_n          (1'b1),
    .adc1_pulse          (14'd0),
    .adc1_reference      (14'd0),
    .clk_adc2            (1'b0),
    .rst_adc2_n          (1'b1),
    .adc2_pulse          (14'd0),
    .adc2_reference      (14'd0),
    .clk_adc3            (1'b0),
    .rst_adc3_n          (1'b1),
    .adc3_pulse          (14'd0),
    .adc3_reference      (14'd0),
    .clk_dsp             (1'b0),
    .clk_fab             (1'b0),
    .scan_clk            (scan_clk),
    .rst_dsp_n           (1'b1),
    .rst_fab_n           (1'b1),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (16'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hrdata          (),
    .ahb_hreadyout       (),
    .ahb_hresp           (),
    .loop_valid          (),
    .loop_phase          (),
    .loop_amplitude      (),
    .loop_setpoint_ready (),
    .loop_setpoint_valid (1'b0),
    .loop_setpoint_slice (2'd0),
    .loop_setpoint_phase (16'd0),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`else
  // Both slice clocks come from the one scan clock, as the top's clock muxes give them in shift mode.
  phase_slice dut (
    .clk_dsp           (scan_clk),
    .clk_adc           (scan_clk),
    .rst_dsp_n         (1'b1),
    .rst_adc_n         (1'b1),
    .adc_pulse         (14'd0),
    .adc_reference     (14'd0),
    .cfg_valid         (1'b0),
    .cfg_write         (1'b0),
    .cfg_address       (8'd0),
    .cfg_wdata         (32'd0),
    .cfg_rdata         (),
    .table_enable      (1'b0),
    .table_write       (1'b0),
    .table_address     (8'd0),
    .table_wdata       (32'd0),
    .table_rdata       (),
    .setpoint_phase    (16'd0),
    .result_valid      (),
    .result_phase      (),
    .result_amplitude  (),
    .capture_phase     (),
    .status_adc_reset  (),
    .status_fifo_error (),
    .status_filled     (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // PATTERNS
  // Eight fixed bits, then random ones that differ by chain, so that crossed chains of one length are caught.

  logic [PATTERN_BITS-1:0] pattern [CHAIN_COUNT];
  int seed = 1;
  int first_seed;
  int window;

  task automatic make_patterns;
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    window = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 8 ? FIXED_PATTERN[7 - bit_index] : $random(seed);
      end
      window = chain_expected[chain] > window ? chain_expected[chain] : window;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_expected[chain] < 0) begin
        window = BROKEN_LIMIT;
      end
    end
    window += MARGIN;
  endtask

  // SHIFT
  // The flush value is the complement of the first pattern bit, so its arrival gives the length.

  int arrival [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int passed = 0;
  int failed = 0;

  function automatic logic stimulus(int chain, int cycle);
    if (cycle >= window && cycle < window + PATTERN_BITS) begin
      return pattern[chain][cycle - window];
    end
    return ~pattern[chain][0];
  endfunction

  initial begin
    logic value;
    int length;
    string measured;
    string expected;

    #1;
    make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      arrival[chain] = -1;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < 2 * window + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain_in[chain]] = stimulus(chain, cycle);
      end
      #(HALF_PERIOD);
      scan_clk = 1;
      #(HALF_PERIOD);
      scan_clk = 0;

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        value = scan_out[chain_out[chain]] ^ chain_inverted[chain];
        if (cycle < window) begin
          continue;
        end
        if (arrival[chain] < 0) begin
          if (value === pattern[chain][0]) begin
            arrival[chain] = cycle;
          end
        end else if (cycle - arrival[chain] < PATTERN_BITS) begin
          if (value !== pattern[chain][cycle - arrival[chain]]) begin
            errors[chain]++;
          end
        end
      end
    end

    // RESULTS

    $display("scan shift: %0d chains, %0d pattern bits, seed %0d", CHAIN_COUNT, PATTERN_BITS, first_seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = arrival[chain] < 0 ? -1 : arrival[chain] - window + 1;
      if (length > 0 && length == chain_expected[chain] && errors[chain] == 0) begin
        passed++;
        $display("chain scan_in[%0d] to scan_out[%0d]: length %0d, expected %0d, pattern intact, PASS",
                 chain_in[chain], chain_out[chain], length, chain_expected[chain]);
      end else begin
        failed++;
        measured = "none";
        expected = "broken chain";
        if (length > 0) begin
          measured = $sformatf("%0d", length);
        end
        if (chain_expected[chain] >= 0) begin
          expected = $sformatf("%0d", chain_expected[chain]);
        end
        $display("chain scan_in[%0d] to scan_out[%0d]: length %s, expected %s, %0d pattern bits wrong, FAIL",
                 chain_in[chain], chain_out[chain], measured, expected,
                 arrival[chain] < 0 ? PATTERN_BITS : errors[chain]);
      end
    end
    if (UNCHAINED == 0) begin
      passed++;
      $display("scan flops on no chain: 0, PASS");
    end else begin
      failed++;
      $display("scan flops on no chain: %0d, FAIL", UNCHAINED);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
