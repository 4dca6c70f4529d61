// AHB-Lite slave of the register port, word accesses with wait states and ERROR responses.
module ahb_slave
  import phase_detector_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        dsp_ready,        // clk_dsp side out of reset
  output logic        request,          // register the access in the bridge this cycle
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5044_4554;

  // One-hot state bits
  localparam int IDLE = 0;
  localparam int ISSUE = 1;
  localparam int WAIT = 2;
  localparam int ERROR_FIRST = 3;
  localparam int ERROR_SECOND = 4;

  // Synthesis keeps this encoding, since a recoded machine drops the way out of codes it cannot reach
  (* fsm_encoding = "none" *) logic [4:0] state;
  logic [4:0] state_next;

  logic hresp_registered;
  logic transfer;
  logic ready;
  logic word_access;
  logic mapped;
  logic writable;
  logic identifier;
  logic refused;
  logic [5:0] tap_word;

  // ADDRESS DECODE

  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign identifier = (haddr == 16'h0000);
  assign tap_word = haddr[7:2] - 6'd16;

  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;

    case (haddr[15:12])
      4'h0: begin
        if (haddr[11:7] == 5'd0) begin
          case (haddr[6:4])
            3'd0: begin
              mapped = (haddr[3:2] != 2'd3);
              writable = (haddr[3:2] == 2'd1);
            end
            3'd1: begin
              mapped = 1'b1;
              writable = 1'b1;
            end
            3'd2,
            3'd3: begin
              mapped = 1'b1;
            end
            default: begin
              mapped = (haddr[3:2] != 2'd3);
            end
          endcase
        end else if ((haddr[11:7] == 5'd1) && (haddr[6:4] == 3'd1)) begin
          mapped = 1'b1;
          writable = 1'b1;
        end
      end
      4'h1: begin
        if (haddr[11:10] == 2'd0) begin
          if (haddr[7:2] == 6'd0) begin
            mapped = 1'b1;
            writable = 1'b1;
          end else if (haddr[7:2] == 6'd1) begin
            mapped = 1'b1;
          end else if ((haddr[7:6] != 2'd0) && (tap_word < 6'(TAP_PAIRS))) begin
            mapped = 1'b1;
            writable = 1'b1;
          end
        end
      end
      4'h2: begin
        mapped = 1'b1;
        writable = 1'b1;
      end
      4'h4: begin
        mapped = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign refused = ~word_access | ~mapped | (hwrite & ~writable) | (~identifier & ~dsp_ready);

  // RESPONSE STATE

  // Every state but ISSUE, WAIT and ERROR_FIRST takes a new transfer, so a code with no bit set acts as IDLE
  assign ready = ~state[ISSUE] & ~state[WAIT] & ~state[ERROR_FIRST];

  // In reset every transfer gets ERROR and an access in flight is dropped. The reset terms clear ISSUE and WAIT
  // at once and look at the old state only through them and ERROR_FIRST, so any start code, unknown included,
  // is one-hot after one edge and IDLE after two edges without a transfer.
  always_comb begin
    state_next = 5'b00000;

    if (!reset_n) begin
      state_next[IDLE] = ~state[ERROR_FIRST] & ~state[ISSUE] & ~state[WAIT] & ~transfer;
      state_next[ERROR_FIRST] = ~state[ERROR_FIRST] & ~state[ISSUE] & ~state[WAIT] & transfer;
      state_next[ERROR_SECOND] = state[ERROR_FIRST] | state[ISSUE] | state[WAIT];
    end else begin
      state_next[IDLE] = (ready & (~transfer | (~refused & identifier))) | (state[WAIT] & response & ~response_error);
      state_next[ISSUE] = ready & transfer & ~refused & ~identifier;
      state_next[WAIT] = (state[ISSUE] & dsp_ready) | (state[WAIT] & ~response);
      state_next[ERROR_FIRST] = (ready & transfer & refused) | (state[ISSUE] & ~dsp_ready) | (state[WAIT] & response & response_error);
      state_next[ERROR_SECOND] = state[ERROR_FIRST];
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    hreadyout <= state_next[IDLE] | state_next[ERROR_SECOND];
    hresp_registered <= state_next[ERROR_FIRST] | state_next[ERROR_SECOND];
  end

  // An access in flight takes its first ERROR cycle straight from the synchronized reset, which changes only at
  // clk edges. A registered start would leave its ERROR_SECOND on the port a third edge into the reset.
  assign hresp = hresp_registered | (~reset_n & (state[ISSUE] | state[WAIT]));

  // READ DATA

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hrdata <= 32'd0;
    end else if (ready) begin
      if (transfer && identifier && !refused) begin
        hrdata <= IDENTIFIER;
      end
    end else if (state[WAIT] && response && !response_error) begin
      hrdata <= response_rdata;
    end
  end

  // BRIDGE REQUEST

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      request_address <= 16'd0;
    end else if (state_next[ISSUE]) begin
      request_write <= hwrite;
      request_address <= haddr;
    end
  end

  assign request = state[ISSUE] & reset_n & dsp_ready;
  assign request_wdata = hwdata;

endmodule
