// Capture buffer of one slice's results, with capture count and freeze for the engine.
module capture_buffer (
  input  logic        clk,
  input  logic        reset_n,
  // slice results
  input  logic        result_valid,
  input  logic [15:0] result_amplitude,
  input  logic [15:0] capture_phase,
  // capture count
  input  logic        engine_enable,
  input  logic [8:0]  fit_length,
  input  logic        slice_held,         // slice clk_dsp side in reset
  input  logic        setpoint_transfer,  // setpoint register of this slice loaded at the last edge
  input  logic        pass_end,           // pass completed or ended by a slice reset
  output logic        freeze,             // the pass begins after this result
  output logic        frozen,
  output logic [7:0]  write_pointer,
  // port B
  input  logic        engine_slot,        // this cycle belongs to the engine
  input  logic        engine_read,
  input  logic [7:0]  engine_address,
  input  logic        register_read,
  input  logic [7:0]  register_address,
  output logic        register_grant,
  output logic [31:0] rdata
);

  logic        capture;
  logic [8:0]  count;
  logic [8:0]  count_base;
  logic [8:0]  count_next;
  logic        setpoint_restart;
  logic        port_b_enable;
  logic [7:0]  port_b_address;
  logic [31:0] write_word;
  logic [31:0] macro_rdata;
  logic [31:0] read_word;
  logic        bypass;
  logic        bypass_delayed;
  logic [31:0] bypass_word;

  // PORT A

  assign capture = result_valid & ~frozen;
  assign write_word = {result_amplitude, capture_phase};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
    end else if (capture) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // CAPTURE COUNT

  // A setpoint accepted at edge t reaches the results whose loop_valid rises at t + 3, so the count
  // restarts just before the result captured at that edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setpoint_restart <= 1'b0;
    end else begin
      setpoint_restart <= setpoint_transfer;
    end
  end

  // Saturates at 256, so the freeze condition also holds for a count that passed L while the enable was low
  always_comb begin
    count_base = setpoint_restart ? 9'd0 : count;
    count_next = count_base;
    if (capture && (count_base != 9'd256)) begin
      count_next = count_base + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || slice_held || pass_end) begin
      count <= 9'd0;
      freeze <= 1'b0;
    end else begin
      count <= count_next;
      freeze <= capture & engine_enable & (count_next >= fit_length);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_end) begin
      frozen <= 1'b0;
    end else if (capture && engine_enable && (count_next >= fit_length) && !slice_held) begin
      frozen <= 1'b1;
    end
  end

  // PORT B

  assign register_grant = register_read & ~engine_slot;
  assign port_b_enable = engine_slot ? engine_read : register_read;
  assign port_b_address = engine_slot ? engine_address : register_address;

  sram_2p_256x32 u_sram (
    .clk       (clk),
    .a_enable  (capture),
    .a_write   (1'b1),
    .a_address (write_pointer),
    .a_wdata   (write_word),
    .a_rdata   (),
    .b_enable  (port_b_enable),
    .b_write   (1'b0),
    .b_address (port_b_address),
    .b_wdata   (32'd0),
    .b_rdata   (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // SAME-ENTRY BYPASS

  // The macro gives no defined word when both ports meet on one entry, so the written word is kept aside
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass <= 1'b0;
      bypass_delayed <= 1'b0;
    end else begin
      bypass <= port_b_enable & capture & (port_b_address == write_pointer);
      bypass_delayed <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      bypass_word <= write_word;
    end
  end

  assign rdata = bypass_delayed ? bypass_word : read_word;

endmodule
