`timescale 1ns/1ps

module fourstate_tb;

  localparam int RUN_CYCLES = 4000;
  localparam logic [31:0] ID_VALUE = 32'h5044_4554;

  // PINS

  logic clk_dsp = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
  logic [3:0] clk_adc = 0;
  logic rst_dsp_n = 1;
  logic rst_fab_n = 1;
  logic [3:0] rst_adc_n = 4'hF;
  logic [13:0] adc_pulse [4];
  logic [13:0] adc_reference [4];

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [3:0] loop_valid;
  logic [63:0] loop_phase;
  logic [63:0] loop_amplitude;
  logic loop_setpoint_ready;
  logic loop_setpoint_valid = 0;
  logic [1:0] loop_setpoint_slice = 0;
  logic [15:0] loop_setpoint_phase = 0;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  phase_detector dut (
    .clk_adc0            (clk_adc[0]),
    .rst_adc0_n          (rst_adc_n[0]),
    .adc0_pulse          (adc_pulse[0]),
    .adc0_reference      (adc_reference[0]),
    .clk_adc1            (clk_adc[1]),
    .rst_adc1_n          (rst_adc_n[1]),
    .adc1_pulse          (adc_pulse[1]),
    .adc1_reference      (adc_reference[1]),
    .clk_adc2            (clk_adc[2]),
    .rst_adc2_n          (rst_adc_n[2]),
    .adc2_pulse          (adc_pulse[2]),
    .adc2_reference      (adc_reference[2]),
    .clk_adc3            (clk_adc[3]),
    .rst_adc3_n          (rst_adc_n[3]),
    .adc3_pulse          (adc_pulse[3]),
    .adc3_reference      (adc_reference[3]),
    .clk_dsp             (clk_dsp),
    .clk_fab             (clk_fab),
    .scan_clk            (scan_clk),
    .rst_dsp_n           (rst_dsp_n),
    .rst_fab_n           (rst_fab_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .loop_valid          (loop_valid),
    .loop_phase          (loop_phase),
    .loop_amplitude      (loop_amplitude),
    .loop_setpoint_ready (loop_setpoint_ready),
    .loop_setpoint_valid (loop_setpoint_valid),
    .loop_setpoint_slice (loop_setpoint_slice),
    .loop_setpoint_phase (loop_setpoint_phase),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (20'd0),
    .scan_out            (scan_out)
  );

  // CLOCKS

  // clk_fab toggles in the same step as every clk_dsp rise, so both domains see aligned edges.
  initial begin
    forever begin
      #3.75;
      clk_dsp = 1;
      clk_fab = ~clk_fab;
      #3.75;
      clk_dsp = 0;
    end
  end

  initial forever #20.0 scan_clk = ~scan_clk;

  for (genvar n = 0; n < 4; n++) begin : g_adc
    initial begin
      adc_pulse[n] = 0;
      adc_reference[n] = 0;
      #(1.85 + 2.45 * n);
      forever begin
        clk_adc[n] = 1;
        #5.0;
        clk_adc[n] = 0;
        #5.0;
      end
    end

    // ADC traffic
    always @(posedge clk_adc[n]) begin
      #1.5;
      adc_pulse[n] = $random;
      adc_reference[n] = $random;
    end
  end

  // CHECKS

  int passed = 0;
  int failed = 0;
  bit checking = 0;
  int edges = 0;
  int results = 0;

  function automatic void judge(bit good, string message);
    if (good) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk_dsp) if (checking) begin
    edges++;
    if ((^loop_valid) !== 1'bx && loop_valid != 4'b0000) results++;
    judge((^{loop_valid, loop_setpoint_ready, ahb_hreadyout, ahb_hresp, scan_out}) !== 1'bx,
          $sformatf("control output unknown: loop_valid %b loop_setpoint_ready %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
                    loop_valid, loop_setpoint_ready, ahb_hreadyout, ahb_hresp, scan_out));
    judge((^{loop_phase, loop_amplitude}) !== 1'bx,
          $sformatf("loop words unknown: loop_phase %h loop_amplitude %h", loop_phase, loop_amplitude));
  end

  // AHB READS

  task automatic ahb_read(input logic [15:0] address);
    int waits = 0;
    @(posedge clk_fab);
    #1.0;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;

    // address phase
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    #1.0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;

    // data phase
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    judge(waits < 200, $sformatf("read 0x%04h never completed", address));
    judge(ahb_hresp === 1'b0, $sformatf("read 0x%04h: response %b, expected OKAY", address, ahb_hresp));
    judge((^ahb_hrdata) !== 1'bx, $sformatf("read 0x%04h: data 0x%08h unknown", address, ahb_hrdata));
    if (address == 16'h0000) judge(ahb_hrdata === ID_VALUE, $sformatf("ID read 0x%08h", ahb_hrdata));
    if (address == 16'h0008) judge((^ahb_hrdata[23:20]) !== 1'bx, $sformatf("STATUS table_mixed bits 23:20 unknown: %b", ahb_hrdata[23:20]));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge clk_fab);
    #1.0;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;

    // address phase
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    #1.0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;

    // data phase
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    judge(waits < 200 && ahb_hresp === 1'b0, $sformatf("write 0x%04h: response %b after %0d waits", address, ahb_hresp, waits));
  endtask

  task automatic read_defined_registers();
    ahb_read(16'h0000);
    ahb_read(16'h0004);
    ahb_read(16'h0008);
    for (int n = 0; n < 4; n++) begin
      ahb_read(16'h0020 + 4 * n);
      ahb_read(16'h1000 + 16'h0100 * n);
    end
  endtask

  // SETPOINT TRANSFER

  task automatic offer_setpoint(logic [1:0] slice, logic [15:0] phase);
    int waits = 0;
    @(posedge clk_dsp);
    #1.0;
    loop_setpoint_valid = 1;
    loop_setpoint_slice = slice;
    loop_setpoint_phase = phase;
    do begin
      @(posedge clk_dsp);
      waits++;
    end while (loop_setpoint_ready !== 1'b1 && waits < 200);
    judge(waits < 200, "setpoint never accepted");
    #1.0;
    loop_setpoint_valid = 0;
  endtask

  // RESETS

  task automatic release_adc_reset(int n);
    repeat (4) @(posedge clk_adc[n]);
    #1.0;
    rst_adc_n[n] = 1;
  endtask

  // Registers and SRAM words start unknown. The resets fall together, each held for its minimum length.
  initial begin
    repeat (6) @(posedge clk_fab);
    #1.0;
    rst_dsp_n = 0;
    rst_fab_n = 0;
    rst_adc_n = 4'h0;
    fork
      begin
        repeat (4) @(posedge clk_fab);
        #1.0;
        rst_dsp_n = 1;
        rst_fab_n = 1;
      end
      release_adc_reset(0);
      release_adc_reset(1);
      release_adc_reset(2);
      release_adc_reset(3);
    join
    checking = 1;

    repeat (20) @(posedge clk_fab);
    read_defined_registers();

    // nonzero data through the slices
    for (int n = 0; n < 4; n++) begin
      ahb_write(16'h1000 + 16'h0100 * n, 32'h3C6E_F1A5 + 32'h0123_4567 * n);
      ahb_write(16'h1040 + 16'h0100 * n, 32'h0000_4000);
      ahb_write(16'h1044 + 16'h0100 * n, 32'h0000_4000);
    end
    offer_setpoint(2'd1, 16'h1234);
    repeat (RUN_CYCLES) @(posedge clk_dsp);
    read_defined_registers();

    $display("%0d clk_dsp edges checked, loop_valid rose %0d times", edges, results);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "four-state simulation failed");
    $finish;
  end

  // WATCHDOG

  initial begin
    #(3.0 * RUN_CYCLES * 7.5);
    $display("watchdog: still running at %0.1f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state simulation hung");
  end

endmodule
