// Lane of the north strip serving one slice: register station, capture buffer, engine sequencer and table port.
module top_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  // register bus from the centre side, and on outwards
  input  logic              bus_valid_in,
  input  logic              bus_write_in,
  input  logic [15:0]       bus_address_in,
  input  logic [31:0]       bus_wdata_in,
  input  logic              bus_tag_in,
  input  logic              bus_abort_in,
  output logic              bus_valid,
  output logic              bus_write,
  output logic [15:0]       bus_address,
  output logic [31:0]       bus_wdata,
  output logic              bus_tag,
  output logic              bus_abort,
  // read-data return
  input  logic              return_valid_in,
  input  logic              return_tag_in,
  input  logic [31:0]       return_data_in,
  output logic              return_valid,
  output logic              return_tag,
  output logic [31:0]       return_data,
  // setpoint bus from the loop port
  input  logic              setpoint_valid,
  input  logic [1:0]        setpoint_slice,
  input  logic [15:0]       setpoint_phase_in,
  // slice
  output logic              cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_address,
  output logic [31:0]       cfg_wdata,
  input  logic [31:0]       cfg_rdata,
  output logic              table_enable,
  output logic              table_write,
  output logic [7:0]        table_address,
  output logic [31:0]       table_wdata,
  input  logic [31:0]       table_rdata,
  input  logic              result_valid,
  input  logic [15:0]       result_amplitude,
  input  logic [15:0]       capture_phase,
  output logic [15:0]       setpoint_phase,
  input  logic              status_filled,
  input  logic              status_adc_reset,
  input  logic              status_fifo_error,
  // loop port
  output logic              table_ready       // neutral table written
);

  logic              engine_enable;
  logic [2:0]        length_code;
  logic [3:0]        step_shift;
  logic [15:0]       reference_amplitude;
  logic [8:0]        fit_length;
  logic              setpoint_transfer;
  logic [4:0]        status;
  logic [15:0]       pass_count;
  logic [2:0][23:0]  coefficient;
  logic              pass_end;
  logic              freeze;
  logic              frozen;
  logic [7:0]        write_pointer;
  logic              capture_slot;
  logic              engine_capture_read;
  logic [7:0]        engine_capture_address;
  logic              register_capture_read;
  logic [7:0]        register_capture_address;
  logic              register_capture_grant;
  logic [31:0]       capture_rdata;
  logic              register_table_pending;
  logic [7:0]        register_table_address;
  logic              register_table_grant;
  logic              sequencer_request;
  logic [7:0]        sequencer_address;
  logic [31:0]       sequencer_wdata;
  logic [7:0]        neutral_address;
  logic              neutral_request;
  logic              engine_request;

  // REGISTER STATION

  assign status = {frozen, status_fifo_error, status_adc_reset, status_filled, table_ready};

  register_station #(
    .LANE (LANE)
  ) u_station (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .bus_valid_in        (bus_valid_in),
    .bus_write_in        (bus_write_in),
    .bus_address_in      (bus_address_in),
    .bus_wdata_in        (bus_wdata_in),
    .bus_tag_in          (bus_tag_in),
    .bus_abort_in        (bus_abort_in),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_wdata           (bus_wdata),
    .bus_tag             (bus_tag),
    .bus_abort           (bus_abort),
    .return_valid_in     (return_valid_in),
    .return_tag_in       (return_tag_in),
    .return_data_in      (return_data_in),
    .return_valid        (return_valid),
    .return_tag          (return_tag),
    .return_data         (return_data),
    .engine_enable       (engine_enable),
    .length_code         (length_code),
    .step_shift          (step_shift),
    .reference_amplitude (reference_amplitude),
    .status              (status),
    .pass_count          (pass_count),
    .coefficient         (coefficient),
    .setpoint_valid      (setpoint_valid),
    .setpoint_slice      (setpoint_slice),
    .setpoint_phase      (setpoint_phase_in),
    .setpoint            (setpoint_phase),
    .setpoint_transfer   (setpoint_transfer),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .table_pending       (register_table_pending),
    .table_address       (register_table_address),
    .table_grant         (register_table_grant),
    .table_rdata         (table_rdata),
    .capture_read        (register_capture_read),
    .capture_address     (register_capture_address),
    .capture_grant       (register_capture_grant),
    .capture_rdata       (capture_rdata)
  );

  // CAPTURE BUFFER

  // Codes 5 to 7 act as 4
  assign fit_length = (length_code > 3'd4) ? 9'd256 : (9'd16 << length_code);

  capture_buffer u_capture_buffer (
    .clk               (clk),
    .reset_n           (reset_n),
    .result_valid      (result_valid),
    .result_amplitude  (result_amplitude),
    .capture_phase     (capture_phase),
    .engine_enable     (engine_enable),
    .fit_length        (fit_length),
    .slice_held        (status_adc_reset),
    .setpoint_transfer (setpoint_transfer),
    .pass_end          (pass_end),
    .freeze            (freeze),
    .frozen            (frozen),
    .write_pointer     (write_pointer),
    .engine_slot       (capture_slot),
    .engine_read       (engine_capture_read),
    .engine_address    (engine_capture_address),
    .register_read     (register_capture_read),
    .register_address  (register_capture_address),
    .register_grant    (register_capture_grant),
    .rdata             (capture_rdata)
  );

  // ENGINE SEQUENCER

  engine_sequencer #(
    .LANE (LANE)
  ) u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .length_code         (length_code),
    .step_shift          (step_shift),
    .reference_amplitude (reference_amplitude),
    .result_valid        (result_valid),
    .slice_held          (status_adc_reset),
    .freeze              (freeze),
    .write_pointer       (write_pointer),
    .capture_slot        (capture_slot),
    .capture_read        (engine_capture_read),
    .capture_address     (engine_capture_address),
    .capture_rdata       (capture_rdata),
    .table_request       (sequencer_request),
    .table_address       (sequencer_address),
    .table_wdata         (sequencer_wdata),
    .pass_end            (pass_end),
    .pass_count          (pass_count),
    .coefficient         (coefficient)
  );

  // NEUTRAL TABLE

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      neutral_address <= 8'd0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      neutral_address <= neutral_address + 8'd1;
      if (neutral_address == 8'd255) begin
        table_ready <= 1'b1;
      end
    end
  end

  assign neutral_request = reset_n & ~table_ready;

  // TABLE PORT

  // The engine goes first, so a register-port access waits for a cycle in which the engine leaves the table alone
  assign engine_request = neutral_request | sequencer_request;
  assign register_table_grant = register_table_pending & ~engine_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= 1'b0;
    end else begin
      table_enable <= engine_request | register_table_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (neutral_request) begin
      table_write <= 1'b1;
      table_address <= neutral_address;
      table_wdata <= 32'd0;
    end else if (sequencer_request) begin
      table_write <= 1'b1;
      table_address <= sequencer_address;
      table_wdata <= sequencer_wdata;
    end else if (register_table_grant) begin
      table_write <= bus_write;
      table_address <= register_table_address;
      table_wdata <= bus_wdata;
    end
  end

endmodule
