// Register station of one lane, holding its slice's top registers on a registered hop of the register bus.
module register_station #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  // register bus from the centre side
  input  logic              bus_valid_in,
  input  logic              bus_write_in,
  input  logic [15:0]       bus_address_in,
  input  logic [31:0]       bus_wdata_in,
  input  logic              bus_tag_in,
  input  logic              bus_abort_in,
  // registered copy, also on to the next station outwards
  output logic              bus_valid,
  output logic              bus_write,
  output logic [15:0]       bus_address,
  output logic [31:0]       bus_wdata,
  output logic              bus_tag,
  output logic              bus_abort,
  // return from the next station outwards
  input  logic              return_valid_in,
  input  logic              return_tag_in,
  input  logic [31:0]       return_data_in,
  // return towards the centre
  output logic              return_valid,
  output logic              return_tag,
  output logic [31:0]       return_data,
  // engine settings of the lane
  output logic              engine_enable,
  output logic [2:0]        length_code,
  output logic [3:0]        step_shift,
  output logic [15:0]       reference_amplitude,
  // read-only sources
  input  logic [4:0]        status,             // frozen, fifo error, adc reset, filled, neutral table written
  input  logic [15:0]       pass_count,
  input  logic [2:0][23:0]  coefficient,
  // setpoint bus from the loop port
  input  logic              setpoint_valid,
  input  logic [1:0]        setpoint_slice,
  input  logic [15:0]       setpoint_phase,
  output logic [15:0]       setpoint,
  output logic              setpoint_transfer,
  // slice configuration bus
  output logic              cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_address,
  output logic [31:0]       cfg_wdata,
  input  logic [31:0]       cfg_rdata,
  // table port B
  output logic              table_pending,
  output logic [7:0]        table_address,
  input  logic              table_grant,
  input  logic [31:0]       table_rdata,
  // capture buffer port B
  output logic              capture_read,
  output logic [7:0]        capture_address,
  input  logic              capture_grant,
  input  logic [31:0]       capture_rdata
);

  localparam logic [1:0] INDEX = 2'(LANE);
  localparam bit END = (LANE == 0) || (LANE == 3);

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

  logic        request_tag;
  logic        top_window;
  logic        slice_window;
  logic        table_window;
  logic        capture_window;
  logic        own_register;
  logic        all_control;
  logic        all_status;
  logic        control_write;
  logic        amplitude_write;
  logic        settings_write;
  logic        settings_clk;
  logic [31:0] status_word;
  logic [31:0] top_rdata;
  logic        answer;
  logic [31:0] answer_data;
  logic        merge_arm;
  logic        merge_pending;
  logic        merge_tag;
  logic [31:0] merge_word;
  logic [31:0] merge_data;

  // BUS HOP

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      bus_tag <= 1'b0;
      bus_abort <= 1'b0;
    end else begin
      bus_valid <= bus_valid_in;
      bus_tag <= bus_tag_in;
      bus_abort <= bus_abort_in;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= bus_write_in;
    bus_address <= bus_address_in;
    bus_wdata <= bus_wdata_in;
  end

  // DECODE

  assign top_window = (bus_address[15:12] == 4'h0);
  assign slice_window = (bus_address[15:12] == 4'h1) && (bus_address[9:8] == INDEX);
  assign table_window = (bus_address[15:12] == 4'h2) && (bus_address[11:10] == INDEX);
  assign capture_window = (bus_address[15:12] == 4'h4) && (bus_address[11:10] == INDEX);

  // ENGINE_CONTROL writes and STATUS reads reach every station
  assign all_control = top_window && (bus_address[11:2] == 10'd1) && bus_write;
  assign all_status = top_window && (bus_address[11:2] == 10'd2) && !bus_write;

  always_comb begin
    own_register = 1'b0;
    if (top_window && (bus_address[11:7] == 5'd0)) begin
      if ((bus_address[6:4] >= 3'd1) && (bus_address[6:4] <= 3'd3)) begin
        own_register = (bus_address[3:2] == INDEX);
      end else if (bus_address[6]) begin
        own_register = (bus_address[5:4] == INDEX) && (bus_address[3:2] != 2'd3);
      end
    end else if (top_window && (bus_address[11:7] == 5'd1)) begin
      own_register = (bus_address[6:4] == 3'd1) && (bus_address[3:2] == INDEX);
    end
  end

  // SETTINGS

  assign control_write = bus_valid && bus_write && own_register && (bus_address[7] == 1'b1);
  assign amplitude_write = bus_valid && bus_write && own_register && (bus_address[7:4] == 4'd1);
  assign settings_write = control_write | amplitude_write | (bus_valid & all_control);

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      engine_enable <= 1'b0;
      length_code <= 3'd0;
      step_shift <= 4'd0;
      reference_amplitude <= 16'd0;
    end else if (settings_write) begin
      if (control_write) begin
        engine_enable <= bus_wdata[0];
        length_code <= bus_wdata[6:4];
        step_shift <= bus_wdata[11:8];
      end
      if (bus_valid && all_control) begin
        engine_enable <= bus_wdata[LANE];
        length_code <= bus_wdata[6:4];
        step_shift <= bus_wdata[11:8];
      end
      if (amplitude_write) begin
        reference_amplitude <= bus_wdata[15:0];
      end
    end
  end

  // SETPOINT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setpoint <= 16'd0;
      setpoint_transfer <= 1'b0;
    end else begin
      setpoint_transfer <= setpoint_valid & (setpoint_slice == INDEX);
      if (setpoint_valid && (setpoint_slice == INDEX)) begin
        setpoint <= setpoint_phase;
      end
    end
  end

  // TOP READ

  always_comb begin
    status_word = 32'd0;
    status_word[LANE] = status[0];
    status_word[4 + LANE] = status[1];
    status_word[8 + LANE] = status[2];
    status_word[12 + LANE] = status[3];
    status_word[16 + LANE] = status[4];
  end

  always_comb begin
    top_rdata = 32'd0;
    if (bus_address[7]) begin
      top_rdata = {20'd0, step_shift, 1'b0, length_code, 3'd0, engine_enable};
    end else begin
      case (bus_address[6:4])
        3'd0: begin
          top_rdata = status_word;
        end
        3'd1: begin
          top_rdata = {16'd0, reference_amplitude};
        end
        3'd2: begin
          top_rdata = {16'd0, setpoint};
        end
        3'd3: begin
          top_rdata = {16'd0, pass_count};
        end
        default: begin
          top_rdata = {{8{coefficient[bus_address[3:2]][23]}}, coefficient[bus_address[3:2]]};
        end
      endcase
    end
  end

  // ACCESS SEQUENCE

  // An abort drops the access held here, so a request cut by rst_fab_n is never performed later
  always_ff @(posedge clk) begin
    if (!reset_n || bus_abort) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (bus_valid) begin
            if (slice_window) begin
              cfg_valid <= 1'b1;
              state <= SLICE_ISSUE;
            end else if (table_window) begin
              state <= TABLE_PENDING;
            end else if (capture_window) begin
              state <= CAPTURE_PENDING;
            end
          end
        end
        SLICE_ISSUE: begin
          if (bus_write) begin
            state <= IDLE;
          end else begin
            state <= SLICE_READ;
          end
        end
        SLICE_READ: begin
          state <= IDLE;
        end
        TABLE_PENDING: begin
          if (table_grant) begin
            if (bus_write) begin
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
          state <= IDLE;
        end
        CAPTURE_PENDING: begin
          if (capture_grant) begin
            state <= CAPTURE_WAIT;
          end
        end
        CAPTURE_WAIT: begin
          state <= CAPTURE_READ;
        end
        CAPTURE_READ: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      request_tag <= bus_tag;
    end
  end

  // SLICE BUS

  // The bus copy is a register of this lane and holds still until the response, so it drives the slice as is
  assign cfg_write = bus_write;
  assign cfg_address = bus_address[7:0];
  assign cfg_wdata = bus_wdata;

  // TABLE AND CAPTURE PORTS

  // Nothing of a held access goes out once the abort is here, so it is dropped whole
  assign table_pending = (state == TABLE_PENDING) & ~bus_abort;
  assign table_address = bus_address[9:2];
  assign capture_read = (state == CAPTURE_PENDING) & ~bus_abort;
  assign capture_address = bus_address[9:2];

  // ANSWER

  always_comb begin
    answer = 1'b0;
    answer_data = 32'd0;

    case (state)
      IDLE: begin
        if (bus_valid && (own_register || (END && (all_control || all_status)))) begin
          answer = 1'b1;
          answer_data = bus_write ? 32'd0 : top_rdata;
        end
      end
      SLICE_ISSUE: begin
        answer = bus_write;
      end
      SLICE_READ: begin
        answer = 1'b1;
        answer_data = cfg_rdata;
      end
      TABLE_PENDING: begin
        answer = table_grant & bus_write;
      end
      TABLE_READ: begin
        answer = 1'b1;
        answer_data = table_rdata;
      end
      CAPTURE_READ: begin
        answer = 1'b1;
        answer_data = capture_rdata;
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  // STATUS MERGE

  // The inner stations add their bits to the STATUS answer of the end station as it passes. They sample one
  // edge after the request reaches them, at the edge where the end station samples, so the four lanes'
  // bits in one answer come from one edge.
  always_ff @(posedge clk) begin
    if (!reset_n || bus_abort) begin
      merge_arm <= 1'b0;
      merge_pending <= 1'b0;
    end else begin
      merge_arm <= bus_valid & all_status & !END;
      if (merge_arm) begin
        merge_pending <= 1'b1;
      end else if (return_valid_in || bus_valid) begin
        merge_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      merge_tag <= bus_tag;
    end
    if (merge_arm) begin
      merge_word <= status_word;
    end
  end

  assign merge_data = (merge_pending && (return_tag_in == merge_tag)) ? merge_word : 32'd0;

  // RETURN HOP

  // Only one access is outstanding, so an answer of our own never meets one passing from outwards
  always_ff @(posedge clk) begin
    if (!reset_n || bus_abort) begin
      return_valid <= 1'b0;
      return_tag <= 1'b0;
      return_data <= 32'd0;
    end else begin
      return_valid <= return_valid_in | answer;
      if (answer) begin
        return_tag <= (state == IDLE) ? bus_tag : request_tag;
        return_data <= answer_data;
      end else if (return_valid_in) begin
        return_tag <= return_tag_in;
        return_data <= return_data_in | merge_data;
      end else begin
        return_data <= 32'd0;
      end
    end
  end

endmodule
