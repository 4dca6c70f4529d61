// Phase detector top level with four slices, register port, capture buffers, engine and loop port.
module phase_detector (
  input  logic        clk_adc0,
  input  logic        rst_adc0_n,
  input  logic [13:0] adc0_pulse,
  input  logic [13:0] adc0_reference,
  input  logic        clk_adc1,
  input  logic        rst_adc1_n,
  input  logic [13:0] adc1_pulse,
  input  logic [13:0] adc1_reference,
  input  logic        clk_adc2,
  input  logic        rst_adc2_n,
  input  logic [13:0] adc2_pulse,
  input  logic [13:0] adc2_reference,
  input  logic        clk_adc3,
  input  logic        rst_adc3_n,
  input  logic [13:0] adc3_pulse,
  input  logic [13:0] adc3_reference,
  input  logic        clk_dsp,
  input  logic        clk_fab,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [3:0]  loop_valid,
  output logic [63:0] loop_phase,
  output logic [63:0] loop_amplitude,
  output logic        loop_setpoint_ready,
  input  logic        loop_setpoint_valid,
  input  logic [1:0]  loop_setpoint_slice,
  input  logic [15:0] loop_setpoint_phase,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                  dsp_clk;
  logic                  fab_clk;
  logic [3:0]            adc_clk;
  logic                  dsp_reset_n;
  logic                  fab_reset_n;

  // register port
  logic                  request;
  logic                  request_write;
  logic [15:0]           request_address;
  logic [31:0]           request_wdata;
  logic                  response;
  logic                  response_error;
  logic [31:0]           response_rdata;
  logic                  dsp_ready;
  logic                  access_start;
  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_wdata;
  logic                  access_abort;
  logic                  access_done;
  logic [31:0]           access_rdata;

  // settings and status
  logic [3:0]            engine_enable;
  logic [2:0]            length_code;
  logic [3:0]            step_shift;
  logic [3:0][15:0]      reference_amplitude;
  logic [8:0]            fit_length;
  logic [19:0]           status;
  logic [3:0][15:0]      pass_count;
  logic [3:0][2:0][23:0] coefficient;

  // slices
  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [7:0]            cfg_address;
  logic [31:0]           cfg_wdata;
  logic [3:0][31:0]      cfg_rdata;
  logic [3:0]            table_enable;
  logic [3:0]            table_write;
  logic [3:0][7:0]       table_address;
  logic [3:0][31:0]      table_wdata;
  logic [3:0][31:0]      table_rdata;
  logic [3:0]            result_valid;
  logic [3:0][15:0]      result_phase;
  logic [3:0][15:0]      result_amplitude;
  logic [3:0][15:0]      capture_phase;
  logic [3:0][15:0]      setpoint;
  logic [3:0]            setpoint_transfer;
  logic [3:0]            status_filled;
  logic [3:0]            status_adc_reset;
  logic [3:0]            status_fifo_error;

  // capture buffers and engine
  logic [3:0]            freeze;
  logic [3:0]            frozen;
  logic [3:0][7:0]       write_pointer;
  logic [3:0]            capture_slot;
  logic [3:0]            engine_capture_read;
  logic [3:0][7:0]       engine_capture_address;
  logic [3:0]            register_capture_read;
  logic [7:0]            register_capture_address;
  logic [3:0]            register_capture_grant;
  logic [3:0][31:0]      capture_rdata;
  logic [3:0]            engine_table_request;
  logic [3:0][7:0]       engine_table_address;
  logic [3:0][31:0]      engine_table_wdata;
  logic                  neutral_done;
  logic [3:0]            pass_end;

  // CLOCKS

  clock_mux u_clock_mux_dsp (
    .functional_clk (clk_dsp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (dsp_clk)
  );

  clock_mux u_clock_mux_fab (
    .functional_clk (clk_fab),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (fab_clk)
  );

  clock_mux u_clock_mux_adc0 (
    .functional_clk (clk_adc0),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (adc_clk[0])
  );

  clock_mux u_clock_mux_adc1 (
    .functional_clk (clk_adc1),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (adc_clk[1])
  );

  clock_mux u_clock_mux_adc2 (
    .functional_clk (clk_adc2),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (adc_clk[2])
  );

  clock_mux u_clock_mux_adc3 (
    .functional_clk (clk_adc3),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (adc_clk[3])
  );

  // RESETS

  reset_synchronizer u_reset_dsp (
    .clk         (dsp_clk),
    .reset_pin_n (rst_dsp_n),
    .test_mode   (test_mode),
    .reset_n     (dsp_reset_n)
  );

  reset_synchronizer u_reset_fab (
    .clk         (fab_clk),
    .reset_pin_n (rst_fab_n),
    .test_mode   (test_mode),
    .reset_n     (fab_reset_n)
  );

  // REGISTER PORT

  ahb_slave u_ahb_slave (
    .clk             (fab_clk),
    .reset_n         (fab_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .dsp_ready       (dsp_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  register_bridge u_register_bridge (
    .fab_clk         (fab_clk),
    .fab_reset_n     (fab_reset_n),
    .dsp_clk         (dsp_clk),
    .dsp_reset_n     (dsp_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .dsp_ready       (dsp_ready),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_abort    (access_abort),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  assign status = {frozen, status_fifo_error, status_adc_reset, status_filled, {4{neutral_done}}};

  register_bank u_register_bank (
    .clk                  (dsp_clk),
    .reset_n              (dsp_reset_n),
    .scan_en              (scan_en),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_abort         (access_abort),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .engine_enable        (engine_enable),
    .length_code          (length_code),
    .step_shift           (step_shift),
    .reference_amplitude  (reference_amplitude),
    .status               (status),
    .setpoint             (setpoint),
    .pass_count           (pass_count),
    .coefficient          (coefficient),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata            (cfg_rdata),
    .engine_table_request (engine_table_request),
    .engine_table_address (engine_table_address),
    .engine_table_wdata   (engine_table_wdata),
    .table_enable         (table_enable),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_wdata          (table_wdata),
    .table_rdata          (table_rdata),
    .capture_read         (register_capture_read),
    .capture_address      (register_capture_address),
    .capture_grant        (register_capture_grant),
    .capture_rdata        (capture_rdata)
  );

  // SLICES

  phase_slice u_slice0 (
    .clk_adc           (adc_clk[0]),
    .rst_adc_n         (rst_adc0_n),
    .adc_pulse         (adc0_pulse),
    .adc_reference     (adc0_reference),
    .clk_dsp           (dsp_clk),
    .rst_dsp_n         (dsp_reset_n),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0]),
    .table_enable      (table_enable[0]),
    .table_write       (table_write[0]),
    .table_address     (table_address[0]),
    .table_wdata       (table_wdata[0]),
    .table_rdata       (table_rdata[0]),
    .result_valid      (result_valid[0]),
    .result_phase      (result_phase[0]),
    .result_amplitude  (result_amplitude[0]),
    .capture_phase     (capture_phase[0]),
    .setpoint_phase    (setpoint[0]),
    .status_filled     (status_filled[0]),
    .status_adc_reset  (status_adc_reset[0]),
    .status_fifo_error (status_fifo_error[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  phase_slice u_slice1 (
    .clk_adc           (adc_clk[1]),
    .rst_adc_n         (rst_adc1_n),
    .adc_pulse         (adc1_pulse),
    .adc_reference     (adc1_reference),
    .clk_dsp           (dsp_clk),
    .rst_dsp_n         (dsp_reset_n),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1]),
    .table_enable      (table_enable[1]),
    .table_write       (table_write[1]),
    .table_address     (table_address[1]),
    .table_wdata       (table_wdata[1]),
    .table_rdata       (table_rdata[1]),
    .result_valid      (result_valid[1]),
    .result_phase      (result_phase[1]),
    .result_amplitude  (result_amplitude[1]),
    .capture_phase     (capture_phase[1]),
    .setpoint_phase    (setpoint[1]),
    .status_filled     (status_filled[1]),
    .status_adc_reset  (status_adc_reset[1]),
    .status_fifo_error (status_fifo_error[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  phase_slice u_slice2 (
    .clk_adc           (adc_clk[2]),
    .rst_adc_n         (rst_adc2_n),
    .adc_pulse         (adc2_pulse),
    .adc_reference     (adc2_reference),
    .clk_dsp           (dsp_clk),
    .rst_dsp_n         (dsp_reset_n),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2]),
    .table_enable      (table_enable[2]),
    .table_write       (table_write[2]),
    .table_address     (table_address[2]),
    .table_wdata       (table_wdata[2]),
    .table_rdata       (table_rdata[2]),
    .result_valid      (result_valid[2]),
    .result_phase      (result_phase[2]),
    .result_amplitude  (result_amplitude[2]),
    .capture_phase     (capture_phase[2]),
    .setpoint_phase    (setpoint[2]),
    .status_filled     (status_filled[2]),
    .status_adc_reset  (status_adc_reset[2]),
    .status_fifo_error (status_fifo_error[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  phase_slice u_slice3 (
    .clk_adc           (adc_clk[3]),
    .rst_adc_n         (rst_adc3_n),
    .adc_pulse         (adc3_pulse),
    .adc_reference     (adc3_reference),
    .clk_dsp           (dsp_clk),
    .rst_dsp_n         (dsp_reset_n),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3]),
    .table_enable      (table_enable[3]),
    .table_write       (table_write[3]),
    .table_address     (table_address[3]),
    .table_wdata       (table_wdata[3]),
    .table_rdata       (table_rdata[3]),
    .result_valid      (result_valid[3]),
    .result_phase      (result_phase[3]),
    .result_amplitude  (result_amplitude[3]),
    .capture_phase     (capture_phase[3]),
    .setpoint_phase    (setpoint[3]),
    .status_filled     (status_filled[3]),
    .status_adc_reset  (status_adc_reset[3]),
    .status_fifo_error (status_fifo_error[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // CAPTURE BUFFERS

  // Codes 5 to 7 act as 4
  assign fit_length = (length_code > 3'd4) ? 9'd256 : (9'd16 << length_code);

  for (genvar n = 0; n < 4; n++) begin : g_capture
    capture_buffer u_capture_buffer (
      .clk              (dsp_clk),
      .reset_n          (dsp_reset_n),
      .result_valid     (result_valid[n]),
      .result_amplitude (result_amplitude[n]),
      .capture_phase    (capture_phase[n]),
      .engine_enable    (engine_enable[n]),
      .fit_length       (fit_length),
      .slice_held       (status_adc_reset[n]),
      .setpoint_transfer (setpoint_transfer[n]),
      .pass_end         (pass_end[n]),
      .freeze           (freeze[n]),
      .frozen           (frozen[n]),
      .write_pointer    (write_pointer[n]),
      .engine_slot      (capture_slot[n]),
      .engine_read      (engine_capture_read[n]),
      .engine_address   (engine_capture_address[n]),
      .register_read    (register_capture_read[n]),
      .register_address (register_capture_address),
      .register_grant   (register_capture_grant[n]),
      .rdata            (capture_rdata[n])
    );
  end

  // ENGINE

  adaptation_engine u_adaptation_engine (
    .clk                 (dsp_clk),
    .reset_n             (dsp_reset_n),
    .scan_en             (scan_en),
    .length_code         (length_code),
    .step_shift          (step_shift),
    .reference_amplitude (reference_amplitude),
    .result_valid        (result_valid),
    .freeze              (freeze),
    .write_pointer       (write_pointer),
    .capture_slot        (capture_slot),
    .capture_read        (engine_capture_read),
    .capture_address     (engine_capture_address),
    .capture_rdata       (capture_rdata),
    .table_request       (engine_table_request),
    .table_address       (engine_table_address),
    .table_wdata         (engine_table_wdata),
    .neutral_done        (neutral_done),
    .pass_end            (pass_end),
    .pass_count          (pass_count),
    .coefficient         (coefficient)
  );

  // LOOP PORT

  loop_port u_loop_port (
    .clk                 (dsp_clk),
    .reset_n             (dsp_reset_n),
    .result_valid        (result_valid),
    .result_phase        (result_phase),
    .result_amplitude    (result_amplitude),
    .table_ready         (neutral_done),
    .loop_valid          (loop_valid),
    .loop_phase          (loop_phase),
    .loop_amplitude      (loop_amplitude),
    .loop_setpoint_ready (loop_setpoint_ready),
    .loop_setpoint_valid (loop_setpoint_valid),
    .loop_setpoint_slice (loop_setpoint_slice),
    .loop_setpoint_phase (loop_setpoint_phase),
    .setpoint            (setpoint),
    .setpoint_transfer   (setpoint_transfer)
  );

  // SCAN

  // Chains are stitched after placement, so the top's own scan outputs are tied low here
  assign scan_out[19:16] = 4'd0;

endmodule
