// Phase detector top level with four slices, one lane of top logic over each, register port and loop port.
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

  // register bus, one hop a lane: [0] and [1] west of the centre, [2] and [3] east, index by lane
  logic                  centre_valid;
  logic                  centre_write;
  logic [15:0]           centre_address;
  logic [31:0]           centre_wdata;
  logic                  centre_tag;
  logic                  centre_abort;
  logic [3:0]            bus_valid;
  logic [3:0]            bus_write;
  logic [3:0][15:0]      bus_address;
  logic [3:0][31:0]      bus_wdata;
  logic [3:0]            bus_tag;
  logic [3:0]            bus_abort;
  logic [3:0]            return_valid;
  logic [3:0]            return_tag;
  logic [3:0][31:0]      return_data;

  // setpoint bus
  logic                  setpoint_valid;
  logic [1:0]            setpoint_slice;
  logic [15:0]           setpoint_phase;

  // slices
  logic [3:0]            cfg_valid;
  logic [3:0]            cfg_write;
  logic [3:0][7:0]       cfg_address;
  logic [3:0][31:0]      cfg_wdata;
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
  logic [3:0]            status_filled;
  logic [3:0]            status_adc_reset;
  logic [3:0]            status_fifo_error;
  logic [3:0]            table_ready;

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

  register_centre u_centre (
    .clk            (dsp_clk),
    .reset_n        (dsp_reset_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_abort   (access_abort),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .bus_valid      (centre_valid),
    .bus_write      (centre_write),
    .bus_address    (centre_address),
    .bus_wdata      (centre_wdata),
    .bus_tag        (centre_tag),
    .bus_abort      (centre_abort),
    .west_valid     (return_valid[1]),
    .west_tag       (return_tag[1]),
    .west_data      (return_data[1]),
    .east_valid     (return_valid[2]),
    .east_tag       (return_tag[2]),
    .east_data      (return_data[2])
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
    .cfg_write         (cfg_write[0]),
    .cfg_address       (cfg_address[0]),
    .cfg_wdata         (cfg_wdata[0]),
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
    .cfg_write         (cfg_write[1]),
    .cfg_address       (cfg_address[1]),
    .cfg_wdata         (cfg_wdata[1]),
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
    .cfg_write         (cfg_write[2]),
    .cfg_address       (cfg_address[2]),
    .cfg_wdata         (cfg_wdata[2]),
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
    .cfg_write         (cfg_write[3]),
    .cfg_address       (cfg_address[3]),
    .cfg_wdata         (cfg_wdata[3]),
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

  // LANES

  // Each station registers the bus once and hands its copy outwards, and each return comes back one hop at a
  // time, so no register-bus net runs further than one lane.
  top_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk               (dsp_clk),
    .reset_n           (dsp_reset_n),
    .scan_en           (scan_en),
    .bus_valid_in      (centre_valid),
    .bus_write_in      (centre_write),
    .bus_address_in    (centre_address),
    .bus_wdata_in      (centre_wdata),
    .bus_tag_in        (centre_tag),
    .bus_abort_in      (centre_abort),
    .bus_valid         (bus_valid[1]),
    .bus_write         (bus_write[1]),
    .bus_address       (bus_address[1]),
    .bus_wdata         (bus_wdata[1]),
    .bus_tag           (bus_tag[1]),
    .bus_abort         (bus_abort[1]),
    .return_valid_in   (return_valid[0]),
    .return_tag_in     (return_tag[0]),
    .return_data_in    (return_data[0]),
    .return_valid      (return_valid[1]),
    .return_tag        (return_tag[1]),
    .return_data       (return_data[1]),
    .setpoint_valid    (setpoint_valid),
    .setpoint_slice    (setpoint_slice),
    .setpoint_phase_in (setpoint_phase),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_address       (cfg_address[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .table_enable      (table_enable[1]),
    .table_write       (table_write[1]),
    .table_address     (table_address[1]),
    .table_wdata       (table_wdata[1]),
    .table_rdata       (table_rdata[1]),
    .result_valid      (result_valid[1]),
    .result_amplitude  (result_amplitude[1]),
    .capture_phase     (capture_phase[1]),
    .setpoint_phase    (setpoint[1]),
    .status_filled     (status_filled[1]),
    .status_adc_reset  (status_adc_reset[1]),
    .status_fifo_error (status_fifo_error[1]),
    .table_ready       (table_ready[1])
  );

  top_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk               (dsp_clk),
    .reset_n           (dsp_reset_n),
    .scan_en           (scan_en),
    .bus_valid_in      (bus_valid[1]),
    .bus_write_in      (bus_write[1]),
    .bus_address_in    (bus_address[1]),
    .bus_wdata_in      (bus_wdata[1]),
    .bus_tag_in        (bus_tag[1]),
    .bus_abort_in      (bus_abort[1]),
    .bus_valid         (bus_valid[0]),
    .bus_write         (bus_write[0]),
    .bus_address       (bus_address[0]),
    .bus_wdata         (bus_wdata[0]),
    .bus_tag           (bus_tag[0]),
    .bus_abort         (bus_abort[0]),
    .return_valid_in   (1'b0),
    .return_tag_in     (1'b0),
    .return_data_in    (32'd0),
    .return_valid      (return_valid[0]),
    .return_tag        (return_tag[0]),
    .return_data       (return_data[0]),
    .setpoint_valid    (setpoint_valid),
    .setpoint_slice    (setpoint_slice),
    .setpoint_phase_in (setpoint_phase),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_address       (cfg_address[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .table_enable      (table_enable[0]),
    .table_write       (table_write[0]),
    .table_address     (table_address[0]),
    .table_wdata       (table_wdata[0]),
    .table_rdata       (table_rdata[0]),
    .result_valid      (result_valid[0]),
    .result_amplitude  (result_amplitude[0]),
    .capture_phase     (capture_phase[0]),
    .setpoint_phase    (setpoint[0]),
    .status_filled     (status_filled[0]),
    .status_adc_reset  (status_adc_reset[0]),
    .status_fifo_error (status_fifo_error[0]),
    .table_ready       (table_ready[0])
  );

  top_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk               (dsp_clk),
    .reset_n           (dsp_reset_n),
    .scan_en           (scan_en),
    .bus_valid_in      (centre_valid),
    .bus_write_in      (centre_write),
    .bus_address_in    (centre_address),
    .bus_wdata_in      (centre_wdata),
    .bus_tag_in        (centre_tag),
    .bus_abort_in      (centre_abort),
    .bus_valid         (bus_valid[2]),
    .bus_write         (bus_write[2]),
    .bus_address       (bus_address[2]),
    .bus_wdata         (bus_wdata[2]),
    .bus_tag           (bus_tag[2]),
    .bus_abort         (bus_abort[2]),
    .return_valid_in   (return_valid[3]),
    .return_tag_in     (return_tag[3]),
    .return_data_in    (return_data[3]),
    .return_valid      (return_valid[2]),
    .return_tag        (return_tag[2]),
    .return_data       (return_data[2]),
    .setpoint_valid    (setpoint_valid),
    .setpoint_slice    (setpoint_slice),
    .setpoint_phase_in (setpoint_phase),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_address       (cfg_address[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .table_enable      (table_enable[2]),
    .table_write       (table_write[2]),
    .table_address     (table_address[2]),
    .table_wdata       (table_wdata[2]),
    .table_rdata       (table_rdata[2]),
    .result_valid      (result_valid[2]),
    .result_amplitude  (result_amplitude[2]),
    .capture_phase     (capture_phase[2]),
    .setpoint_phase    (setpoint[2]),
    .status_filled     (status_filled[2]),
    .status_adc_reset  (status_adc_reset[2]),
    .status_fifo_error (status_fifo_error[2]),
    .table_ready       (table_ready[2])
  );

  top_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk               (dsp_clk),
    .reset_n           (dsp_reset_n),
    .scan_en           (scan_en),
    .bus_valid_in      (bus_valid[2]),
    .bus_write_in      (bus_write[2]),
    .bus_address_in    (bus_address[2]),
    .bus_wdata_in      (bus_wdata[2]),
    .bus_tag_in        (bus_tag[2]),
    .bus_abort_in      (bus_abort[2]),
    .bus_valid         (bus_valid[3]),
    .bus_write         (bus_write[3]),
    .bus_address       (bus_address[3]),
    .bus_wdata         (bus_wdata[3]),
    .bus_tag           (bus_tag[3]),
    .bus_abort         (bus_abort[3]),
    .return_valid_in   (1'b0),
    .return_tag_in     (1'b0),
    .return_data_in    (32'd0),
    .return_valid      (return_valid[3]),
    .return_tag        (return_tag[3]),
    .return_data       (return_data[3]),
    .setpoint_valid    (setpoint_valid),
    .setpoint_slice    (setpoint_slice),
    .setpoint_phase_in (setpoint_phase),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_address       (cfg_address[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .table_enable      (table_enable[3]),
    .table_write       (table_write[3]),
    .table_address     (table_address[3]),
    .table_wdata       (table_wdata[3]),
    .table_rdata       (table_rdata[3]),
    .result_valid      (result_valid[3]),
    .result_amplitude  (result_amplitude[3]),
    .capture_phase     (capture_phase[3]),
    .setpoint_phase    (setpoint[3]),
    .status_filled     (status_filled[3]),
    .status_adc_reset  (status_adc_reset[3]),
    .status_fifo_error (status_fifo_error[3]),
    .table_ready       (table_ready[3])
  );

  // LOOP PORT

  loop_port u_loop_port (
    .clk                 (dsp_clk),
    .reset_n             (dsp_reset_n),
    .result_valid        (result_valid),
    .result_phase        (result_phase),
    .result_amplitude    (result_amplitude),
    .table_ready         (table_ready),
    .loop_valid          (loop_valid),
    .loop_phase          (loop_phase),
    .loop_amplitude      (loop_amplitude),
    .loop_setpoint_ready (loop_setpoint_ready),
    .loop_setpoint_valid (loop_setpoint_valid),
    .loop_setpoint_slice (loop_setpoint_slice),
    .loop_setpoint_phase (loop_setpoint_phase),
    .transfer            (setpoint_valid),
    .transfer_slice      (setpoint_slice),
    .transfer_phase      (setpoint_phase)
  );

  // SCAN

  // Chains are stitched after placement, so the top's own scan outputs are tied low here
  assign scan_out[19:16] = 4'd0;

endmodule
