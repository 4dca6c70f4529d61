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

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  logic transfer;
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

  always_comb begin
    state_next = state;

    case (state)
      ISSUE: begin
        state_next = dsp_ready ? WAIT : ERROR_FIRST;
      end
      WAIT: begin
        if (response) begin
          state_next = response_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
        if (transfer) begin
          if (refused) begin
            state_next = ERROR_FIRST;
          end else if (!identifier) begin
            state_next = ISSUE;
          end
        end
      end
    endcase

    // Every transfer gets ERROR while the slave is in reset, and an access in flight is dropped
    if (!reset_n) begin
      if (state == ERROR_FIRST) begin
        state_next = ERROR_SECOND;
      end else if ((state == ISSUE) || (state == WAIT)) begin
        state_next = ERROR_FIRST;
      end else if (transfer) begin
        state_next = ERROR_FIRST;
      end else begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
    hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
  end

  // READ DATA

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hrdata <= 32'd0;
    end else if ((state == IDLE) || (state == ERROR_SECOND)) begin
      if (transfer && identifier && !refused) begin
        hrdata <= IDENTIFIER;
      end
    end else if ((state == WAIT) && response && !response_error) begin
      hrdata <= response_rdata;
    end
  end

  // BRIDGE REQUEST

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      request_address <= 16'd0;
    end else if (transfer && (state_next == ISSUE)) begin
      request_write <= hwrite;
      request_address <= haddr;
    end
  end

  assign request = (state == ISSUE) & reset_n & dsp_ready;
  assign request_wdata = hwdata;

endmodule
