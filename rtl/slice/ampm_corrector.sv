// AM-PM table lookup with interpolation, reference and setpoint subtraction.
module ampm_corrector (
  input  logic        clk,
  input  logic        clear_n,          // either reset, synchronous
  input  logic        cordic_pulse,
  input  logic        cordic_block_valid,
  input  logic [15:0] phi_pulse,
  input  logic [15:0] phi_reference,
  input  logic [15:0] amplitude,
  input  logic [15:0] setpoint_phase,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic        result_valid,
  output logic [15:0] result_phase,
  output logic [15:0] result_amplitude,
  output logic [15:0] capture_phase,
  output logic        status_filled
);

  // TABLE

  logic [31:0] port_a_rdata;
  logic [31:0] port_b_rdata;

  sram_2p_256x32 u_table (
    .clk       (clk),
    .a_enable  (cordic_pulse),
    .a_write   (1'b0),
    .a_address (amplitude[15:8]),
    .a_wdata   (32'd0),
    .a_rdata   (port_a_rdata),
    .b_enable  (table_enable),
    .b_write   (table_write),
    .b_address (table_address),
    .b_wdata   (table_wdata),
    .b_rdata   (port_b_rdata)
  );

  // Port B read data is registered at the macro pins with nothing in front.
  always_ff @(posedge clk) begin
    table_rdata <= port_b_rdata;
  end

  // EDGE 1, TABLE ADDRESS

  logic        lookup_pulse;
  logic        lookup_block_valid;
  logic [15:0] lookup_phi_pulse;
  logic [15:0] lookup_phi_reference;
  logic [15:0] lookup_amplitude;
  logic        lookup_bypass;
  logic [31:0] bypass_word;
  logic        collision;

  // A port B write of the entry being looked up gives its new word to the corrector.
  assign collision = table_enable && table_write && (table_address == amplitude[15:8]);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      lookup_pulse <= 1'b0;
      lookup_block_valid <= 1'b0;
      lookup_phi_pulse <= 16'd0;
      lookup_phi_reference <= 16'd0;
      lookup_amplitude <= 16'd0;
      lookup_bypass <= 1'b0;
      bypass_word <= 32'd0;
    end else begin
      lookup_pulse <= cordic_pulse;
      lookup_block_valid <= cordic_block_valid;
      if (cordic_pulse) begin
        lookup_phi_pulse <= phi_pulse;
        lookup_phi_reference <= phi_reference;
        lookup_amplitude <= amplitude;
        lookup_bypass <= collision;
        bypass_word <= table_wdata;
      end
    end
  end

  // EDGE 2, TABLE WORD

  logic [31:0] table_word;
  logic        word_pulse;
  logic        word_block_valid;
  logic [15:0] word_phi_pulse;
  logic [15:0] word_phi_reference;
  logic [15:0] word_amplitude;
  logic        word_bypass;

  // Port A read data is registered at the macro pins with nothing in front.
  always_ff @(posedge clk) begin
    table_word <= port_a_rdata;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      word_pulse <= 1'b0;
      word_block_valid <= 1'b0;
      word_phi_pulse <= 16'd0;
      word_phi_reference <= 16'd0;
      word_amplitude <= 16'd0;
      word_bypass <= 1'b0;
    end else begin
      word_pulse <= lookup_pulse;
      word_block_valid <= lookup_block_valid;
      if (lookup_pulse) begin
        word_phi_pulse <= lookup_phi_pulse;
        word_phi_reference <= lookup_phi_reference;
        word_amplitude <= lookup_amplitude;
        word_bypass <= lookup_bypass;
      end
    end
  end

  // EDGE 3, INTERPOLATION

  logic        [31:0] entry;
  logic signed [15:0] slope;
  logic signed [24:0] slope_product;
  logic               product_pulse;
  logic               product_block_valid;
  logic        [15:0] interpolation;
  logic        [15:0] value;
  logic        [15:0] phase_difference;
  logic        [15:0] product_amplitude;

  assign entry = word_bypass ? bypass_word : table_word;
  assign slope = signed'(entry[31:16]);
  assign slope_product = slope * signed'({1'b0, word_amplitude[7:0]});

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      product_pulse <= 1'b0;
      product_block_valid <= 1'b0;
      interpolation <= 16'd0;
      value <= 16'd0;
      phase_difference <= 16'd0;
      product_amplitude <= 16'd0;
    end else begin
      product_pulse <= word_pulse;
      product_block_valid <= word_block_valid;
      if (word_pulse) begin
        interpolation <= slope_product[23:8];
        value <= entry[15:0];
        phase_difference <= word_phi_pulse - word_phi_reference;
        product_amplitude <= word_amplitude;
      end
    end
  end

  // EDGE 4, RESULT REGISTERS

  logic [15:0] corrected_phase;

  assign corrected_phase = phase_difference - value - interpolation;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      result_valid <= 1'b0;
      result_phase <= 16'd0;
      result_amplitude <= 16'd0;
      capture_phase <= 16'd0;
    end else begin
      result_valid <= product_pulse && product_block_valid;
      if (product_pulse && product_block_valid) begin
        result_phase <= corrected_phase - setpoint_phase;
        result_amplitude <= product_amplitude;
        capture_phase <= corrected_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      status_filled <= 1'b0;
    end else if (product_pulse && product_block_valid) begin
      status_filled <= 1'b1;
    end
  end

  // Stage counts from the CORDIC result to the result registers.
  assert property (@(posedge clk) disable iff (!clear_n) cordic_pulse |=> lookup_pulse);
  assert property (@(posedge clk) disable iff (!clear_n) lookup_pulse |=> word_pulse);
  assert property (@(posedge clk) disable iff (!clear_n) word_pulse |=> product_pulse);
  assert property (@(posedge clk) disable iff (!clear_n) result_valid |-> $past(cordic_pulse && cordic_block_valid, 4));

endmodule
