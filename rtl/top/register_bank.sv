// clk_dsp register bank and address decode for the slice, table and capture windows.
module register_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  // bridge
  input  logic              access_start,
  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [31:0]       access_wdata,
  input  logic              access_abort,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  // engine settings
  output logic [3:0]        engine_enable,
  output logic [2:0]        length_code,
  output logic [3:0]        step_shift,
  output logic [3:0][15:0]  reference_amplitude,
  // read-only sources
  input  logic [19:0]       status,
  input  logic [3:0][15:0]  setpoint,
  input  logic [3:0][15:0]  pass_count,
  input  logic [3:0][2:0][23:0] coefficient,
  // slice configuration bus
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_address,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0][31:0]  cfg_rdata,
  // table port B
  input  logic [3:0]        engine_table_request,
  input  logic [3:0][7:0]   engine_table_address,
  input  logic [3:0][31:0]  engine_table_wdata,
  output logic [3:0]        table_enable,
  output logic [3:0]        table_write,
  output logic [3:0][7:0]   table_address,
  output logic [3:0][31:0]  table_wdata,
  input  logic [3:0][31:0]  table_rdata,
  // capture buffer port B
  output logic [3:0]        capture_read,
  output logic [7:0]        capture_address,
  input  logic [3:0]        capture_grant,
  input  logic [3:0][31:0]  capture_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    SLICE_ISSUE,
    SLICE_READ,
    TABLE_PENDING,
    TABLE_WAIT,
    TABLE_HOLD,
    TABLE_READ,
    CAPTURE_PENDING,
    CAPTURE_WAIT,
    CAPTURE_READ
  } state_t;

  state_t state;

  logic [1:0]  slice;
  logic        top_window;
  logic        slice_window;
  logic        table_window;
  logic        capture_window;
  logic        settings_write;
  logic        settings_clk;
  logic [31:0] top_rdata;
  logic [3:0]  table_grant;

  // WINDOWS

  assign top_window = (access_address[15:12] == 4'h0);
  assign slice_window = (access_address[15:12] == 4'h1);
  assign table_window = (access_address[15:12] == 4'h2);
  assign capture_window = (access_address[15:12] == 4'h4);

  always_comb begin
    if (slice_window) begin
      slice = access_address[9:8];
    end else begin
      slice = access_address[11:10];
    end
  end

  // SETTINGS

  assign settings_write = access_start & access_write & top_window;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      engine_enable <= 4'd0;
      length_code <= 3'd0;
      step_shift <= 4'd0;
      reference_amplitude <= '0;
    end else if (settings_write) begin
      if (access_address[6:2] == 5'd1) begin
        engine_enable <= access_wdata[3:0];
        length_code <= access_wdata[6:4];
        step_shift <= access_wdata[11:8];
      end
      if (access_address[6:4] == 3'd1) begin
        reference_amplitude[access_address[3:2]] <= access_wdata[15:0];
      end
    end
  end

  // TOP READ

  always_comb begin
    top_rdata = 32'd0;

    case (access_address[6:4])
      3'd0: begin
        if (access_address[3:2] == 2'd1) begin
          top_rdata = {20'd0, step_shift, 1'b0, length_code, engine_enable};
        end else if (access_address[3:2] == 2'd2) begin
          top_rdata = {12'd0, status};
        end
      end
      3'd1: begin
        top_rdata = {16'd0, reference_amplitude[access_address[3:2]]};
      end
      3'd2: begin
        top_rdata = {16'd0, setpoint[access_address[3:2]]};
      end
      3'd3: begin
        top_rdata = {16'd0, pass_count[access_address[3:2]]};
      end
      default: begin
        if (access_address[3:2] != 2'd3) begin
          top_rdata = {{8{coefficient[access_address[5:4]][access_address[3:2]][23]}},
                       coefficient[access_address[5:4]][access_address[3:2]]};
        end
      end
    endcase
  end

  // ACCESS SEQUENCE

  always_ff @(posedge clk) begin
    if (!reset_n || access_abort) begin
      state <= IDLE;
      access_done <= 1'b0;
      cfg_valid <= 4'd0;
    end else begin
      access_done <= 1'b0;
      cfg_valid <= 4'd0;

      case (state)
        IDLE: begin
          if (access_start) begin
            if (top_window) begin
              access_done <= 1'b1;
            end else if (slice_window) begin
              cfg_valid[slice] <= 1'b1;
              state <= SLICE_ISSUE;
            end else if (table_window) begin
              state <= TABLE_PENDING;
            end else if (capture_window) begin
              state <= CAPTURE_PENDING;
            end else begin
              access_done <= 1'b1;
            end
          end
        end
        SLICE_ISSUE: begin
          if (access_write) begin
            access_done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= SLICE_READ;
          end
        end
        SLICE_READ: begin
          access_done <= 1'b1;
          state <= IDLE;
        end
        TABLE_PENDING: begin
          if (table_grant[slice]) begin
            if (access_write) begin
              access_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= TABLE_WAIT;
            end
          end
        end
        TABLE_WAIT: begin
          state <= TABLE_HOLD;
        end
        TABLE_HOLD: begin
          state <= TABLE_READ;
        end
        TABLE_READ: begin
          access_done <= 1'b1;
          state <= IDLE;
        end
        CAPTURE_PENDING: begin
          if (capture_grant[slice]) begin
            state <= CAPTURE_WAIT;
          end
        end
        CAPTURE_WAIT: begin
          state <= CAPTURE_READ;
        end
        CAPTURE_READ: begin
          access_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE DATA

  always_ff @(posedge clk) begin
    if ((state == IDLE) && access_start && top_window) begin
      access_rdata <= top_rdata;
    end else if (state == SLICE_READ) begin
      access_rdata <= cfg_rdata[slice];
    end else if (state == TABLE_READ) begin
      access_rdata <= table_rdata[slice];
    end else if (state == CAPTURE_READ) begin
      access_rdata <= capture_rdata[slice];
    end
  end

  // SLICE BUS

  always_ff @(posedge clk) begin
    if (access_start && slice_window) begin
      cfg_write <= access_write;
      cfg_address <= access_address[7:0];
      cfg_wdata <= access_wdata;
    end
  end

  // TABLE PORT

  // The engine goes first, so a register-port access waits for a cycle in which the engine leaves the table alone
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      table_grant[n] = (state == TABLE_PENDING) && (slice == 2'(n)) && !engine_table_request[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= 4'd0;
    end else begin
      table_enable <= engine_table_request | table_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (engine_table_request[n]) begin
        table_write[n] <= 1'b1;
        table_address[n] <= engine_table_address[n];
        table_wdata[n] <= engine_table_wdata[n];
      end else if (table_grant[n]) begin
        table_write[n] <= access_write;
        table_address[n] <= access_address[9:2];
        table_wdata[n] <= access_wdata;
      end
    end
  end

  // CAPTURE PORT

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      capture_read[n] = (state == CAPTURE_PENDING) && (slice == 2'(n));
    end
  end

  assign capture_address = access_address[9:2];

endmodule
