// Slice register bank on the configuration bus.
module slice_registers #(
  parameter int TAPS = phase_detector_pkg::FILTER_TAPS
) (
  input  logic                 clk,
  input  logic                 reset_n,          // rst_dsp_n, synchronous
  input  logic                 scan_en,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_address,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,
  input  logic                 status_filled,
  input  logic                 status_adc_reset,
  input  logic                 status_fifo_error,
  output logic [31:0]          nco_step,
  output logic [TAPS/2*18-1:0] taps
);

  localparam int PAIRS = TAPS / 2;
  localparam int INDEX_WIDTH = $clog2(PAIRS);

  localparam logic [7:0] NCO_STEP_ADDRESS = 8'h00;
  localparam logic [7:0] SLICE_STATUS_ADDRESS = 8'h04;
  localparam logic [7:0] TAP_ADDRESS = 8'h40;

  // DECODE

  logic [7:0] tap_offset;
  logic [5:0] tap_index;
  logic       tap_selected;
  logic       write_access;
  logic       read_access;
  logic       bank_enable;
  logic       bank_clk;

  assign tap_offset = cfg_address - TAP_ADDRESS;
  assign tap_index = tap_offset[7:2];
  assign tap_selected = (cfg_address >= TAP_ADDRESS) && (tap_index < 6'(PAIRS));
  assign write_access = cfg_valid && cfg_write;
  assign read_access = cfg_valid && !cfg_write;
  assign bank_enable = !reset_n || cfg_valid;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // WRITE

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      nco_step <= 32'd0;
    end else if (write_access && cfg_address == NCO_STEP_ADDRESS) begin
      nco_step <= cfg_wdata;
    end
  end

  logic [17:0] tap_words [PAIRS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      if (!reset_n) begin
        tap_words[k] <= 18'd0;
      end else if (write_access && tap_selected && tap_index == 6'(k)) begin
        tap_words[k] <= cfg_wdata[17:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      taps[18*k +: 18] = tap_words[k];
    end
  end

  // READ

  logic [31:0] read_value;
  logic [17:0] tap_value;

  assign tap_value = tap_selected ? tap_words[tap_index[INDEX_WIDTH-1:0]] : 18'd0;

  always_comb begin
    if (cfg_address == NCO_STEP_ADDRESS) begin
      read_value = nco_step;
    end else if (cfg_address == SLICE_STATUS_ADDRESS) begin
      read_value = {29'd0, status_fifo_error, status_adc_reset, status_filled};
    end else if (tap_selected) begin
      read_value = 32'(signed'(tap_value));
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      cfg_rdata <= 32'd0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
