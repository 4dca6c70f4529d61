// Register bridge between clk_fab and clk_dsp, timed as synchronous.
module register_bridge (
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        dsp_clk,
  input  logic        dsp_reset_n,
  // clk_fab side
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        dsp_ready,
  // clk_dsp side
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic        access_abort,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // CLK_FAB HALF

  logic        request_toggle;
  logic        outstanding;
  logic        fab_write;
  logic [15:0] fab_address;
  logic [31:0] fab_wdata;

  // CLK_DSP HALF

  logic        accept_toggle;
  logic        response_toggle;
  logic        busy;
  logic [31:0] dsp_rdata;

  // The clk_fab half samples the internal clk_dsp reset itself, at the edge where it clears the clk_dsp half.
  // A registered copy arrives one clk_dsp edge later, so a response taken at that edge would complete with
  // OKAY although the access was cleared. The reset is held for at least four clk_fab edges, so clk_fab
  // edges alone see every assertion.
  assign dsp_ready = dsp_reset_n;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n || !dsp_reset_n) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
      outstanding <= 1'b1;
    end else if (response) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (request) begin
      fab_write <= request_write;
      fab_address <= request_address;
      fab_wdata <= request_wdata;
    end
  end

  assign response = outstanding & ((response_toggle == request_toggle) | ~dsp_reset_n);
  assign response_error = ~dsp_reset_n;
  assign response_rdata = dsp_rdata;

  // Either reset clears this half too, the clk_fab one sampled here as a timed synchronous signal
  assign access_abort = ~fab_reset_n;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n || !fab_reset_n) begin
      accept_toggle <= 1'b0;
      response_toggle <= 1'b0;
      busy <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (!busy && (request_toggle != accept_toggle)) begin
        accept_toggle <= request_toggle;
        busy <= 1'b1;
        access_start <= 1'b1;
      end
      if (busy && access_done) begin
        busy <= 1'b0;
        response_toggle <= accept_toggle;
      end
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (busy && access_done) begin
      dsp_rdata <= access_rdata;
    end
  end

  // Held on clk_fab until the response, so the clk_dsp side reads them in place
  assign access_write = fab_write;
  assign access_address = fab_address;
  assign access_wdata = fab_wdata;

endmodule
