`timescale 1ns/1ps

module phase_detector_tb;

  import phase_detector_pkg::*;
  import phase_model_pkg::*;
  import bench_pkg::*;

  localparam int TAPS = FILTER_TAPS;
  localparam int UPSTREAM = 47 + 2 * TAPS;
  localparam logic [31:0] ID_VALUE = 32'h5044_4554;
  localparam longint FAR = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int WAIT_GIVE_UP = 300;      // past the neutral-table write in test mode

  // CLOCKS AND PINS

  real period_ns = 7.5;
  real adc_period_ns;
  real adc_period [4];
  real adc_offset_ns [4] = '{1.85, 4.35, 6.65, 9.55};
  real dsp_drive_ns;
  real adc_drive_ns;

  logic clk_dsp = 0;
  logic clk_fab = 0;
  logic scan_clk = 0;
  logic [3:0] clk_adc = 0;
  logic rst_dsp_n = 0;
  logic rst_fab_n = 0;
  logic [3:0] rst_adc_n = 0;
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
  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_out;

  // single slave, so the bus ready is the slave's own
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (20'd0),
    .scan_out            (scan_out)
  );

  // BENCH STATE

  string test_name = "workload";
  int seed = 1;
  bit [3:0] adc_running = 4'hF;
  tone_source source [4];
  int unsigned stimulus_step [4];
  scoreboard sb;
  logic s_hreadyout;
  logic s_hresp;
  logic [31:0] s_hrdata;
  // REPORTING




  // CLOCK GENERATION

  task automatic run_dsp_clock();
    forever begin
      #(period_ns / 2.0);
      sb.dsp_edge++;
      if (!clk_fab) sb.fab_edge++;
      clk_dsp = 1;
      clk_fab = ~clk_fab;
      #(period_ns / 2.0);
      clk_dsp = 0;
    end
  endtask

  task automatic run_adc_clock(int n);
    #(adc_offset_ns[n] * period_ns / 7.5);
    forever begin
      if (adc_running[n]) begin
        sb.position[n]++;
        sb.adc_dsp_count[n][sb.position[n] & 1023] = sb.dsp_edge;
        clk_adc[n] = 1;
      end
      #(adc_period[n] / 2.0);
      clk_adc[n] = 0;
      #(adc_period[n] / 2.0);
    end
  endtask

  // Rise time is noted before the edge, so a change that the edge causes never sees an older one.
  realtime scan_rise_time = -1.0;

  task automatic run_scan_clock();
    forever begin
      #20.0;
      if (!scan_clk) scan_rise_time = $realtime;
      scan_clk = ~scan_clk;
    end
  endtask

  // ADC STIMULUS AND MODELS

  function automatic void drive_sample(int n);
    longint p = sb.position[n] + 1;
    int pulse;
    int reference;
    source[n].sample(p, pulse, reference);
    sb.sample_pulse[n][p & 1023] = pulse;
    sb.sample_reference[n][p & 1023] = reference;
    adc_pulse[n] = pulse[13:0];
    adc_reference[n] = reference[13:0];
  endfunction


  for (genvar n = 0; n < 4; n++) begin : g_adc
    always @(posedge clk_adc[n]) begin
      sb.adc_written(n);
      #(adc_drive_ns);
      drive_sample(n);
    end
  end




  // RESULT CHECKS








  // CLK_DSP MONITOR




  // RESET PINS





  // AHB EXPECTATIONS









  // RESET PINS

  function automatic void dsp_reset_pin(bit level);
    rst_dsp_n = level;
    sb.dsp_reset_event(level, loop_setpoint_ready);
  endfunction

  function automatic void fab_reset_pin(bit level);
    rst_fab_n = level;
    sb.fab_reset_event(level);
  endfunction

  function automatic void adc_reset_pin(int n, bit level);
    rst_adc_n[n] = level;
    sb.adc_reset_event(n, level);
  endfunction

  // CLK_DSP MONITOR

  always @(negedge clk_dsp) begin
    if (!test_mode) begin
      if (!clk_fab) begin
        s_hreadyout = ahb_hreadyout;
        s_hresp = ahb_hresp;
        s_hrdata = ahb_hrdata;
      end
      sb.dsp_monitor(loop_valid, loop_phase, loop_amplitude, loop_setpoint_ready, loop_setpoint_valid, loop_setpoint_slice,
                     loop_setpoint_phase);
    end
  end

  // TEST MODE MONITOR

  // scan_clk clocks both register domains and the reset pins reach them without a synchronizer, so the
  // clk_dsp port registers follow the pins at every scan_clk edge.
  always @(negedge scan_clk) begin
    if (test_mode) begin
      s_hreadyout = ahb_hreadyout;
      s_hresp = ahb_hresp;
      s_hrdata = ahb_hrdata;
    end
  end

  always @(posedge scan_clk) begin
    logic pin;
    if (test_mode) begin
      pin = rst_dsp_n;
      #(dsp_drive_ns);
      sb.check_equal("loop_setpoint_ready after a scan_clk edge in test mode", loop_setpoint_ready, pin);
      if (!pin) begin
        sb.check_equal("loop_valid in reset in test mode", loop_valid, 0);
        sb.check_equal("loop_phase in reset in test mode", loop_phase, 0);
        sb.check_equal("loop_amplitude in reset in test mode", loop_amplitude, 0);
      end
      else sb.check_equal("loop_valid with the slices held in test mode", loop_valid, 0);
    end
  end

  always @(loop_setpoint_ready or loop_valid) begin
    if (test_mode && scan_rise_time > 0.0 && $realtime != scan_rise_time)
      sb.fail($sformatf("clk_dsp port register changed %0.2f ns after the scan_clk edge in test mode", $realtime - scan_rise_time));
  end

  // AHB MASTER

  task automatic drive_address(ahb_request_t q);
    ahb_hsel = q.select;
    ahb_htrans = q.trans;
    ahb_haddr = q.address;
    ahb_hwrite = q.write;
    ahb_hsize = q.size;
  endtask

  // Transfers go back to back; with now set the first address phase is driven at once instead of after the next edge.
  ahb_request_t bus_request [$];
  ahb_response_t bus_response [$];
  bit bus_now = 0;
  int bus_started = 0;
  int bus_finished = 0;

  // One master process serves every run, so its body is built once.
  task automatic ahb_sequence(input ahb_request_t request [$], output ahb_response_t response [$], input bit now = 0);
    int ticket;
    bus_request = request;
    bus_now = now;
    bus_started++;
    ticket = bus_started;
    wait (bus_finished == ticket);
    response = bus_response;
  endtask

  initial begin
    forever begin
      wait (bus_started != bus_finished);
      bus_master(bus_request, bus_response, bus_now);
      bus_finished++;
    end
  end

  // In test mode the AHB slave runs on scan_clk.
  task automatic bus_edge();
    if (test_mode) @(posedge scan_clk);
    else @(posedge clk_fab);
  endtask

  task automatic bus_master(input ahb_request_t request [$], output ahb_response_t response [$], input bit now);
    ahb_response_t x;
    int waits;
    bit first_error;
    response.delete();
    if (request.size() == 0) return;
    if (!now) begin
      bus_edge();
      #(dsp_drive_ns);
    end
    drive_address(request[0]);
    bus_edge();
    waits = 0;
    while (s_hreadyout !== 1'b1 && waits < WAIT_GIVE_UP) begin
      bus_edge();
      waits++;
    end
    for (int i = 0; i < request.size(); i++) begin
      x.address_fab = sb.fab_edge;
      x.address_dsp = sb.dsp_edge;
      sb.ahb_issue(request[i], x);
      #(dsp_drive_ns);
      ahb_hwdata = request[i].write ? request[i].wdata : $urandom();
      if (i + 1 < request.size()) drive_address(request[i + 1]);
      else drive_address(ahb_idle());
      waits = 0;
      first_error = 0;
      forever begin
        bus_edge();
        if (s_hreadyout === 1'b1) break;
        if (s_hresp === 1'b1) first_error = 1;
        else waits++;
        if (waits > WAIT_GIVE_UP) break;
      end
      if (waits > WAIT_GIVE_UP) sb.fail($sformatf("access to 0x%04h never completed", request[i].address));
      x.error = s_hresp === 1'b1;
      x.rdata = s_hrdata;
      x.waits = waits;
      x.response_fab = sb.fab_edge;
      x.response_dsp = sb.dsp_edge;
      if (x.error && !first_error) sb.fail($sformatf("one-cycle ERROR response to 0x%04h", request[i].address));
      if (!x.error && first_error) sb.fail($sformatf("ERROR first cycle then OKAY for 0x%04h", request[i].address));
      sb.ahb_complete(request[i], x);
      response.push_back(x);
    end
  endtask

  task automatic ahb_one(ahb_request_t q, output ahb_response_t x, input bit now = 0);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    list.push_back(q);
    ahb_sequence(list, answers, now);
    x = answers[0];
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    ahb_response_t x;
    ahb_one(ahb_write(address, data), x);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    ahb_response_t x;
    ahb_one(ahb_read(address), x);
    data = x.rdata;
  endtask

  task automatic reg_check(int address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  // WAITS AND PULSES

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
    #(dsp_drive_ns);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
    #(dsp_drive_ns);
  endtask

  task automatic wait_scan(int cycles);
    repeat (cycles) @(posedge scan_clk);
    #(dsp_drive_ns);
  endtask

  task automatic wait_adc(int n, int cycles);
    repeat (cycles) begin
      case (n)
        0: @(posedge clk_adc[0]);
        1: @(posedge clk_adc[1]);
        2: @(posedge clk_adc[2]);
        default: @(posedge clk_adc[3]);
      endcase
    end
    #(adc_drive_ns);
  endtask

  task automatic pulse_adc_reset(int n);
    wait_adc(n, 1);
    adc_reset_pin(n, 0);
    wait_adc(n, 4);
    adc_reset_pin(n, 1);
  endtask

  task automatic pulse_dsp_reset();
    wait_fab(1);
    dsp_reset_pin(0);
    wait_fab(4);
    dsp_reset_pin(1);
  endtask

  task automatic pulse_fab_reset();
    wait_fab(1);
    fab_reset_pin(0);
    wait_fab(4);
    fab_reset_pin(1);
  endtask

  task automatic wait_results(int count, int limit_cycles);
    int target [4];
    int waited = 0;
    for (int n = 0; n < 4; n++) target[n] = sb.result_count[n] + count;
    while (waited < limit_cycles) begin
      bit done = 1;
      for (int n = 0; n < 4; n++) if (adc_running[n] && sb.slice_state[n] == RUNNING && sb.result_count[n] < target[n]) done = 0;
      if (done) break;
      wait_dsp(16);
      waited += 16;
    end
  endtask

  // A setpoint stays offered until the scoreboard counts its transfer, so that one taken while rst_dsp_n
  // clears it is offered again.
  task automatic offer_setpoints(int slices [$], int phases [$]);
    int waited;
    int counted;
    @(posedge clk_dsp);
    #(dsp_drive_ns);
    for (int i = 0; i < slices.size(); i++) begin
      loop_setpoint_valid = 1;
      loop_setpoint_slice = slices[i];
      loop_setpoint_phase = phases[i];
      counted = sb.transfer_total;
      waited = 0;
      do begin
        @(posedge clk_dsp);
        waited++;
      end while (sb.transfer_total == counted && waited < 4000);
      if (waited >= 4000) sb.fail("setpoint never accepted");
      #(dsp_drive_ns);
    end
    loop_setpoint_valid = 0;
    loop_setpoint_phase = $urandom();
  endtask

  // CONFIGURATION

  function automatic int nominal_amplitude();
    return int'(source[0].amplitude * 2.0 * 1.6467602);
  endfunction

  function automatic void design_taps(output int h [20]);
    real w [20];
    real sum = 0.0;
    for (int k = 0; k < TAPS / 2; k++) begin
      w[k] = $sin(PI * (real'(k) + 0.5) / real'(TAPS)) ** 2 + 0.02;
      sum += w[k];
    end
    for (int k = 0; k < TAPS / 2; k++) h[k] = int'($floor(65536.0 * w[k] / sum + 0.5)) + int'($urandom_range(40, 0)) - 20;
    h[0] = -h[0];
  endfunction

  task automatic write_taps(int n);
    int h [20];
    ahb_request_t list [$];
    ahb_response_t answers [$];
    design_taps(h);
    for (int k = 0; k < TAPS / 2; k++) list.push_back(ahb_write(address_of(R_TAP, n, k), h[k]));
    ahb_sequence(list, answers);
  endtask

  task automatic write_engine(bit [3:0] enable, int code, int shift);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    for (int n = 0; n < 4; n++) list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), nominal_amplitude()));
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), {20'd0, shift[3:0], 1'b0, code[2:0], enable}));
    ahb_sequence(list, answers);
  endtask

  // Slices held in reset take their NCO step, then restart.
  task automatic restart_with_step(bit [3:0] slices);
    for (int n = 0; n < 4; n++) if (slices[n]) begin
      wait_adc(n, 1);
      adc_reset_pin(n, 0);
    end
    for (int n = 0; n < 4; n++) if (slices[n]) reg_write(address_of(R_NCO_STEP, n), stimulus_step[n]);
    for (int n = 0; n < 4; n++) if (slices[n] && adc_running[n]) begin
      wait_adc(n, 1);
      adc_reset_pin(n, 1);
    end
  endtask

  task automatic start_block(bit [3:0] enable, int code, int shift);
    wait_fab(6);
    fab_reset_pin(1);
    dsp_reset_pin(1);
    wait_fab(6);
    for (int n = 0; n < 4; n++) reg_write(address_of(R_NCO_STEP, n), stimulus_step[n]);
    for (int n = 0; n < 4; n++) write_taps(n);
    write_engine(enable, code, shift);
    for (int n = 0; n < 4; n++) begin
      wait_adc(n, 1);
      adc_reset_pin(n, 1);
    end
  endtask

  task automatic read_engine_state();
    ahb_request_t list [$];
    ahb_response_t answers [$];
    list.push_back(ahb_read(address_of(R_STATUS)));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_read(address_of(R_PASS_COUNT, n)));
      list.push_back(ahb_read(address_of(R_SETPOINT, n)));
      for (int j = 1; j < 4; j++) list.push_back(ahb_read(address_of(R_COEFFICIENT, n, j)));
    end
    ahb_sequence(list, answers);
  endtask

  task automatic read_table_range(int n, int first, int last);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    for (int k = first; k <= last; k++) list.push_back(ahb_read(address_of(R_TABLE, n, k)));
    ahb_sequence(list, answers);
  endtask

  task automatic read_capture_range(int n, int first, int count);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    for (int k = 0; k < count; k++) list.push_back(ahb_read(address_of(R_CAPTURE, n, (first + k) & 255)));
    ahb_sequence(list, answers);
  endtask

  // RUNS


  function automatic void set_ampm(real linear, real square, real offset);
    for (int n = 0; n < 4; n++) begin
      source[n].ampm_linear = linear;
      source[n].ampm_square = square;
      source[n].offset = offset;
    end
  endfunction

  task automatic light_reads(int round);
    int n = round % 4;
    case ((round / 4) % 4)
      0: reg_check(address_of(R_STATUS));
      1: reg_check(address_of(R_COEFFICIENT, n, 1 + round % 3));
      2: reg_check(address_of(R_CAPTURE, n, (sb.engine[n].write_pointer - 1) & 255));
      default: reg_check(address_of(R_TABLE, n, 24 + (round * 7) % 80));
    endcase
  endtask

  task automatic run_workload();
    real mean_interval;
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'hF, 0, 3);
    wait_results(1, 6000);
    for (int round = 0; round < 400 && !(sb.passes_done(4'hF) && sb.result_count[0] >= 100); round++) begin
      if (round == 30) source[3].mode = FULL_SCALE;
      if (round == 34) source[3].mode = TONE;
      if (round == 50) source[2].mode = ZERO;
      if (round == 53) source[2].mode = TONE;
      if (round % 25 == 7) offer_setpoints('{round % 4}, '{int'($urandom_range(65535, 0))});
      light_reads(round);
      wait_dsp(60);
    end
    read_engine_state();
    for (int n = 0; n < 4; n++) begin
      read_table_range(n, 40, 52);
      read_capture_range(n, sb.engine[n].write_pointer - 8, 8);
      if (sb.engine[n].pass_count < 1) sb.fail($sformatf("slice %0d finished no pass", n));
    end
    mean_interval = real'(sb.interval_sum) / real'(sb.interval_count);
    $display("FIGURE output_interval_cycles %0.2f", mean_interval);
    $display("FIGURE loop_latency_cycles %0d", sb.latency_least - UPSTREAM);
    sb.check_equal("least edges from the capturing clk_adc due to loop_valid", sb.latency_least, UPSTREAM + 5);
    if (sb.interval_count < 100) sb.fail("too few results for the output interval");
    for (int n = 0; n < 4; n++) $display("slice %0d: %0d results, %0d passes", n, sb.result_count[n], sb.engine[n].pass_count);
  endtask

  task automatic run_resets();
    ahb_response_t x;
    ahb_request_t list [$];
    ahb_response_t answers [$];
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'hF, 0, 3);
    wait_results(2, 7000);

    // each clk_adc reset alone, then an access at the first clk_fab edge
    for (int n = 0; n < 4; n++) begin
      pulse_adc_reset(n);
      ahb_one(ahb_read(address_of(R_SLICE_STATUS, n)), x, 1);
      reg_check(address_of(R_NCO_STEP, n));
      wait_dsp(300);
    end

    // clk_fab reset alone, with the first access at edge 1, 2 and 3 after it
    for (int k = 1; k <= 3; k++) begin
      pulse_fab_reset();
      if (k > 1) wait_fab(k - 1);
      ahb_one(ahb_read(address_of(R_ENGINE_CONTROL)), x, 1);
      wait_fab(4);
    end
    wait_fab(1);
    fab_reset_pin(0);
    wait_fab(3);
    ahb_one(ahb_write(address_of(R_ENGINE_CONTROL), 0), x, 1);
    ahb_one(ahb_read(address_of(R_ID)), x, 1);
    wait_fab(1);
    fab_reset_pin(1);
    ahb_one(ahb_read(address_of(R_ID)), x, 1);
    reg_check(address_of(R_ENGINE_CONTROL));
    wait_results(2, 7000);

    // clk_dsp reset alone
    pulse_dsp_reset();
    ahb_one(ahb_read(address_of(R_ENGINE_CONTROL)), x, 1);
    wait_fab(5);
    read_engine_state();
    for (int n = 0; n < 4; n++) begin
      reg_check(address_of(R_NCO_STEP, n));
      reg_check(address_of(R_TAP, n, n));
      reg_check(address_of(R_REFERENCE_AMPLITUDE, n));
    end
    for (int n = 0; n < 4; n++) write_taps(n);
    write_engine(4'hF, 0, 3);
    wait_dsp(300);
    for (int n = 0; n < 4; n++) read_table_range(n, 0, 3);
    reg_check(address_of(R_STATUS));
    wait_results(2, 7000);
    restart_with_step(4'hF);
    wait_results(2, 7000);

    // random state, then every reset together
    for (int n = 0; n < 4; n++) begin
      sb.slice_state[n] = UNTRACKED;
      source[n].mode = RANDOM;
      sb.h_filled[n].forget(sb.dsp_edge);
      sb.h_frozen[n].forget(sb.dsp_edge);
      sb.h_pass_count[n].forget(sb.dsp_edge);
      for (int j = 1; j < 4; j++) sb.h_coefficient[n][j].forget(sb.dsp_edge);
      for (int k = 0; k < 256; k++) begin
        sb.h_table[n][k].forget(sb.dsp_edge);
        sb.h_capture[n][k].forget(sb.dsp_edge);
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < TAPS / 2; k++) list.push_back(ahb_write(address_of(R_TAP, n, k), $urandom()));
      list.push_back(ahb_write(address_of(R_NCO_STEP, n), $urandom()));
      list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), $urandom()));
      for (int k = 0; k < 6; k++) list.push_back(ahb_write(address_of(R_TABLE, n, $urandom_range(255, 0)), $urandom()));
    end
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), $urandom() & 32'hF0F));
    ahb_sequence(list, answers);
    for (int i = 0; i < 6; i++) offer_setpoints('{i % 4}, '{int'($urandom_range(65535, 0))});
    wait_dsp(1200);
    wait_fab(1);
    for (int n = 0; n < 4; n++) source[n].mode = TONE;
    dsp_reset_pin(0);
    fab_reset_pin(0);
    for (int n = 0; n < 4; n++) adc_reset_pin(n, 0);
    wait_fab(4);
    dsp_reset_pin(1);
    fab_reset_pin(1);
    for (int n = 0; n < 4; n++) adc_reset_pin(n, 1);
    ahb_one(ahb_read(address_of(R_ID)), x, 1);
    wait_fab(5);
    read_engine_state();
    for (int n = 0; n < 4; n++) write_taps(n);
    write_engine(4'hF, 0, 3);
    wait_results(2, 7000);
    read_engine_state();
  endtask

  task automatic sweep_transfer(bit fab_side, int k);
    ahb_response_t x;
    int n = k % 4;
    fork
      begin
        if (k % 2) ahb_one(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), $urandom()), x);
        else ahb_one(ahb_read(address_of(R_NCO_STEP, n)), x);
      end
      begin
        @(posedge clk_fab);
        repeat (k) @(posedge clk_dsp);
        #(dsp_drive_ns);
        if (fab_side) fab_reset_pin(0);
        else dsp_reset_pin(0);
        wait_fab(4);
        if (fab_side) fab_reset_pin(1);
        else dsp_reset_pin(1);
      end
    join
    wait_fab(fab_side ? 2 : 4);
    reg_check(address_of(R_ID));
    reg_check(address_of(R_REFERENCE_AMPLITUDE, n));
    reg_check(address_of(R_NCO_STEP, (n + 1) % 4));
  endtask

  task automatic reset_at_phase(int n, real phase);
    wait_adc(n, 1);
    #(phase - adc_drive_ns);
    adc_reset_pin(n, 0);
    wait_adc(n, 4);
    #(phase - adc_drive_ns);
    adc_reset_pin(n, 1);
  endtask

  task automatic run_reset_sweeps();
    real phase;
    set_ampm(0.1, 0.0, 0.2);
    start_block(4'h0, 0, 3);
    wait_results(1, 7000);

    // a reset in each cycle of a bridge transfer
    for (int k = 0; k < 14; k++) sweep_transfer(1, k);
    wait_results(1, 2000);
    for (int k = 0; k < 14; k++) sweep_transfer(0, k);
    for (int n = 0; n < 4; n++) write_taps(n);
    restart_with_step(4'hF);
    wait_results(1, 7000);

    // a clk_adc reset at each phase of a FIFO transfer
    for (int i = 0; i < 13; i++) begin
      phase = (1.6 + 0.77 * i) * period_ns / 7.5;
      fork
        reset_at_phase(0, phase);
        reset_at_phase(1, phase);
        reset_at_phase(2, phase);
        reset_at_phase(3, phase);
      join
      wait_dsp(21 + 5 * i);
    end
    wait_results(2, 7000);
    for (int n = 0; n < 4; n++) reg_check(address_of(R_SLICE_STATUS, n));
    reg_check(address_of(R_STATUS));
  endtask

  // Back-to-back capture reads while the engine fits from the same buffer, newest entry first. An IDLE after
  // every ten moves the reads by two clk_dsp cycles against the engine's slots, so that some fall right before
  // or after an engine read of another entry.
  task automatic engine_read_burst(int n);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    for (int i = 0; i < 48; i++) begin
      list.push_back(ahb_read(address_of(R_CAPTURE, n, (sb.engine[n].write_pointer - 1 - i % 16) & 255)));
      if (i % 10 == 9) list.push_back(ahb_idle());
    end
    ahb_sequence(list, answers);
  endtask

  task automatic run_collisions();
    ahb_response_t x;
    longint target;
    int n;
    int entry;
    int shift;
    int lead;
    logic [31:0] word;
    bit burst_done = 0;
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'h3, 0, 3);
    wait_results(1, 7000);
    for (int round = 0; round < 400 && !(sb.passes_done(4'h3) && round >= 120); round++) begin
      if (!burst_done && sb.engine[0].frozen) begin
        engine_read_burst(0);
        burst_done = 1;
      end
      n = round % 4;
      shift = (round / 4) % 15 - 9;
      if (!sb.locked[n] || sb.tracks[n][0].queue.size() == 0) begin
        wait_dsp(10);
        continue;
      end
      // A table write reaches port B about six edges after a capture read would, and the stations add two
      // edges in lanes 1 and 2 and four in lanes 0 and 3, so it starts earlier to meet the lookup it races
      lead = (round % 2 == 1 && n >= 2) ? 6 + station_lead(n) : 0;
      target = sb.tracks[n][0].queue[0].due + shift - lead;
      while (sb.dsp_edge < target - 2) wait_dsp(1);
      if (round % 2 == 0) begin
        // capture entry being written
        entry = sb.engine[n].write_pointer;
        target = sb.tracks[n][0].queue[0].due;
        ahb_one(ahb_read(address_of(R_CAPTURE, n, entry)), x);
        sb.capture_collision_reads++;
        if (!x.error && x.rdata === sb.engine[n].capture_mem[entry] && x.address_dsp <= target) sb.capture_new_words++;
      end
      else if (n >= 2) begin
        // table entry in use, written while results flow
        entry = (sb.tracks[n][0].queue[0].r.amplitude >> 8) & 255;
        word = {16'(int'($urandom_range(80, 0)) - 40), 16'(int'($urandom_range(3000, 0)) - 1500)};
        ahb_one(ahb_write(address_of(R_TABLE, n, entry), word), x);
        reg_check(address_of(R_TABLE, n, entry));
      end
      else reg_check(address_of(R_TABLE, n, 20 + (round * 13) % 90));
    end
    read_engine_state();
    for (int s = 0; s < 4; s++) read_capture_range(s, sb.engine[s].write_pointer - 4, 6);
    $display("%0d capture reads at a write, %0d of them issued before the result returned its new word, %0d results under a racing table write",
             sb.capture_collision_reads, sb.capture_new_words, sb.table_race_results);
  endtask

  task automatic run_setpoint();
    int phase_now [4] = '{default: 0};
    int n;
    int largest;
    int value;
    set_ampm(0.0, 0.0, 0.5236);
    fork
      offer_setpoints('{1}, '{16'h1234});
    join_none
    start_block(4'hF, 0, 2);
    wait_dsp(40);
    reg_check(address_of(R_SETPOINT, 1));
    phase_now[1] = 16'h1234;
    wait_results(1, 6000);
    for (int round = 0; round < 400 && !sb.passes_done(4'hF); round++) begin
      n = (round / 20) % 4;
      if (round == 5) offer_setpoints('{0, 1, 2, 3}, '{phase_now[0], phase_now[1], phase_now[2], phase_now[3]});
      else if (round % 20 == 0) begin
        phase_now[n] = (phase_now[n] + int'($urandom_range(8000, 4000)) * ((round % 40) ? 1 : -1)) & 16'hFFFF;
        offer_setpoints('{n}, '{phase_now[n]});
      end
      else if (round % 20 == 10) begin
        n = (n + 2) % 4;
        phase_now[n] = (phase_now[n] + int'($urandom_range(8000, 4000))) & 16'hFFFF;
        offer_setpoints('{n, n}, '{int'($urandom_range(65535, 0)), phase_now[n]});
      end
      else light_reads(round);
      wait_dsp(110);
    end
    wait_results(3, 2000);
    read_engine_state();
    for (int s = 0; s < 4; s++) begin
      read_table_range(s, 28, 36);
      largest = 0;
      for (int k = 20; k < 100; k++) begin
        value = sb.sext(sb.engine[s].table_mem[k][15:0], 16);
        if (value < 0) value = -value;
        if (value > largest) largest = value;
      end
      $display("slice %0d: %0d passes, c = %0d %0d %0d, largest table value %0d", s, sb.engine[s].pass_count,
               sb.engine[s].c[1], sb.engine[s].c[2], sb.engine[s].c[3], largest);
      if (sb.engine[s].pass_count < 1) sb.fail($sformatf("slice %0d finished no pass", s));
      if (largest > 90) sb.fail($sformatf("slice %0d table follows the setpoint or the offset: %0d phase LSB", s, largest));
      for (int j = 1; j < 4; j++)
        if (sb.engine[s].c[j] > 250 || sb.engine[s].c[j] < -250)
          sb.fail($sformatf("slice %0d coefficient c%0d = %0d follows the setpoint or the offset", s, j, sb.engine[s].c[j]));
    end
  endtask

  task automatic run_adc_stop();
    ahb_response_t x;
    bit [31:0] status;
    int stopped_results;
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'hF, 0, 3);
    wait_results(3, 7000);
    adc_running[2] = 0;
    for (int round = 0; round < 300 && !sb.passes_done(4'hB); round++) begin
      light_reads(round);
      if (round % 10 == 3) reg_check(address_of(R_SLICE_STATUS, 2));
      wait_dsp(60);
    end
    if (!sb.passes_done(4'hB)) sb.fail("the running slices finished no pass with clk_adc2 stopped");
    wait_fab(1);
    adc_reset_pin(2, 0);
    wait_dsp(12);
    reg_check(address_of(R_SLICE_STATUS, 2));
    wait_fab(1);
    adc_reset_pin(2, 1);
    ahb_one(ahb_read(address_of(R_SLICE_STATUS, 2)), x, 1);
    wait_dsp(200);
    adc_running[2] = 1;
    wait_results(3, 7000);
    if (sb.result_count[2] < 6) sb.fail("slice 2 did not resume after its reset");
    read_engine_state();

    // clk_dsp reset with clk_adc2 stopped
    adc_running[2] = 0;
    wait_dsp(200);
    stopped_results = sb.result_count[2];
    pulse_dsp_reset();
    ahb_one(ahb_read(address_of(R_ENGINE_CONTROL)), x, 1);
    wait_fab(5);

    // Slice 2 takes its step while stopped. The tap writes after it load the step into the slice model.
    reg_write(address_of(R_NCO_STEP, 2), stimulus_step[2]);
    for (int n = 0; n < 4; n++) write_taps(n);
    write_engine(4'hF, 0, 3);
    restart_with_step(4'hB);
    wait_dsp(300);

    // neutral tables without slice 2
    reg_read(address_of(R_STATUS), status);
    sb.check_equal("STATUS neutral tables written with clk_adc2 stopped", status[3:0], 4'hF);
    read_table_range(2, 0, 3);
    read_table_range(2, 252, 255);

    // passes of the running slices
    for (int round = 0; round < 300 && !sb.passes_done(4'hB); round++) begin
      light_reads(round);
      if (round % 10 == 3) reg_check(address_of(R_SLICE_STATUS, 2));
      wait_dsp(60);
    end
    if (!sb.passes_done(4'hB)) sb.fail("the running slices finished no pass after rst_dsp_n with clk_adc2 stopped");
    sb.check_equal("slice 2 results after rst_dsp_n with clk_adc2 stopped", sb.result_count[2], stopped_results);

    // slice 2 leaves its reset once clk_adc2 runs
    adc_running[2] = 1;
    wait_results(3, 7000);
    if (sb.result_count[2] < stopped_results + 3) sb.fail("slice 2 did not resume when clk_adc2 ran again after rst_dsp_n");
    read_engine_state();
  endtask

  // STATION-HELD ACCESSES

  // Words that differ in every register of lanes 0 and 3, so that an answer taken for the wrong access shows
  function automatic logic [31:0] lane_word(int n, int index);
    return 32'h0000_2400 + 32'h0000_1000 * n + 32'h0000_0013 * index;
  endfunction

  task automatic reset_after(bit fab_side, int offset);
    @(posedge clk_fab);
    repeat (offset) @(posedge clk_dsp);
    #(dsp_drive_ns);
    if (fab_side) fab_reset_pin(0);
    else dsp_reset_pin(0);
    wait_fab(4);
    if (fab_side) fab_reset_pin(1);
    else dsp_reset_pin(1);
  endtask

  // rst_dsp_n clears them, so the sweep writes them again for the next access of the lane
  task automatic restore_lane(int n, int index);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), lane_word(n, index)));
    list.push_back(ahb_write(address_of(R_TAP, n, index % (TAPS / 2)), lane_word(n, index + 1)));
    list.push_back(ahb_write(address_of(R_TAP, n, (index + 1) % (TAPS / 2)), lane_word(n, index + 2)));
    ahb_sequence(list, answers);
  endtask

  // An access of lane n held in its station while a reset starts offset clk_dsp edges after the launching
  // clk_fab edge. Accesses follow from the first clk_fab edge after the reset ends, each to a register whose
  // word differs from the held one's.
  task automatic station_sweep(bit fab_side, int n, int offset);
    ahb_request_t held;
    ahb_request_t list [$];
    ahb_response_t answers [$];
    ahb_response_t x;
    int tap = offset % (TAPS / 2);
    case ({fab_side, 2'(offset % 4)})
      3'b100: held = ahb_read(address_of(R_NCO_STEP, n));
      3'b101: held = ahb_read(address_of(R_TABLE, n, offset));
      3'b110: held = ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), lane_word(n, offset + 7));
      3'b111: held = ahb_write(address_of(R_LANE_CONTROL, n), lane_word(n, offset + 9) & 32'hFFFF_FFF0);
      3'b000: held = ahb_read(address_of(R_TAP, n, tap));
      3'b001: held = ahb_read(address_of(R_REFERENCE_AMPLITUDE, n));
      3'b010: held = ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), lane_word(n, offset + 7));
      default: held = ahb_write(address_of(R_TAP, n, tap), lane_word(n, offset + 9));
    endcase
    fork
      ahb_one(held, x);
      reset_after(fab_side, offset);
    join
    list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
    list.push_back(ahb_read(address_of(R_TAP, n, (tap + 1) % (TAPS / 2))));
    list.push_back(ahb_read(fab_side ? address_of(R_NCO_STEP, n) : address_of(R_SETPOINT, n)));
    list.push_back(ahb_read(address_of(R_TAP, n, tap)));
    list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
    list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
    ahb_sequence(list, answers, 1);
    // lane 3 is next at this offset, lane 0 at the next
    if (!fab_side) begin
      wait_fab(5);
      restore_lane(3 - n, (n == 0) ? offset : offset + 1);
    end
  endtask

  int held_edges;                        // launch to answer of a table read held by the neutral-table write

  // A table access of lane n waits in its station for the neutral-table write. rst_fab_n or rst_dsp_n starts
  // offset clk_dsp edges after its launch. Reads of two other registers of the lane follow back to back
  // from the first clk_fab edge after the reset until the held access would have been answered.
  task automatic neutral_hold(bit fab_side, int n, int offset, bit write, int entry);
    ahb_request_t list [$];
    ahb_response_t answers [$];
    ahb_response_t x;
    ahb_request_t held;
    logic [31:0] word = lane_word(n, entry) | 32'h0001_0000;
    logic [31:0] data;
    longint launch;
    bit aborted_early;
    pulse_dsp_reset();
    wait_fab(5);
    list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), lane_word(n, entry)));
    list.push_back(ahb_write(address_of(R_LANE_CONTROL, n), {20'd0, 4'(entry), 1'b0, 3'(entry + 1), 4'd0}));
    ahb_sequence(list, answers);
    held = write ? ahb_write(address_of(R_TABLE, n, entry), word) : ahb_read(address_of(R_TABLE, n, entry));
    launch = sb.dsp_edge;
    if (offset < 0) begin
      ahb_one(held, x);
      held_edges = int'(x.response_dsp - launch);
      if (x.error) sb.fail($sformatf("table access of lane %0d in the neutral-table write got ERROR", n));
      return;
    end
    fork
      ahb_one(held, x);
      reset_after(fab_side, offset);
    join
    aborted_early = offset + 24 < held_edges;
    list.delete();
    for (int i = 0; i < 8; i++) begin
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
    end
    ahb_sequence(list, answers, 1);
    while (sb.dsp_edge < launch + held_edges + 24) begin
      list.delete();
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
      ahb_sequence(list, answers);
    end
    while (sb.dsp_edge < sb.dsp_resets[$].rise_dsp + 300) wait_dsp(8);

    // A write that the station still held when the abort or the reset reached it is never made
    reg_read(address_of(R_TABLE, n, entry), data);
    $display("lane %0d table %s held %0d edges, %s from edge %0d of it; entry %0d then 0x%08h", n, write ? "write" : "read",
             held_edges, fab_side ? "rst_fab_n" : "rst_dsp_n", offset, entry, data);
    if (write && (aborted_early || !fab_side))
      sb.check_equal($sformatf("table %0d entry %0d after a held write was aborted %0d edges after its launch", n, entry,
                               offset), data, 0);
  endtask

  task automatic run_station_reset();
    ahb_request_t list [$];
    ahb_response_t answers [$];
    int near_end [] = '{30, 22, 18, 16, 14, 12, 10, 8, 6, 4, 2, 0};
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'h0, 0, 3);
    restore_lane(0, 0);
    restore_lane(3, 0);
    for (int n = 0; n < 4; n += 3)
      for (int k = 0; k < 24; k++) list.push_back(ahb_write(address_of(R_TABLE, n, k), lane_word(n, k + 40)));
    ahb_sequence(list, answers);

    // each reset in each cycle of an access held in station 0 or 3
    for (int k = 0; k < 22; k++) begin
      station_sweep(1, 0, k);
      station_sweep(1, 3, k);
    end
    for (int k = 0; k < 22; k++) begin
      station_sweep(0, 0, k);
      station_sweep(0, 3, k);
    end

    // table accesses held by the neutral-table write, from early in the hold to its last cycles
    neutral_hold(1, 0, -1, 0, 3);
    $display("a table read of lane 0 in the neutral-table write took %0d clk_dsp edges", held_edges);
    foreach (near_end[i]) neutral_hold(1, (i % 2) ? 3 : 0, held_edges - near_end[i], (i / 2) % 2, 4 + i);
    neutral_hold(1, 0, 2, 1, 20);
    neutral_hold(1, 3, 6, 0, 21);
    neutral_hold(1, 3, held_edges / 2, 1, 22);
    neutral_hold(0, 0, held_edges / 2, 1, 23);
    neutral_hold(0, 3, held_edges / 3, 1, 24);
  endtask

  // STOPPED LANE

  // Settings writes keep clear of the lanes' results, so that every freeze decision sees a known word
  task automatic write_clear_of_results(bit [3:0] lanes, int address, logic [31:0] data);
    bit near;
    do begin
      near = 0;
      for (int n = 0; n < 4; n++)
        if (lanes[n] && sb.locked[n] && sb.tracks[n][0].queue.size() > 0 && sb.tracks[n][0].queue[0].due < sb.dsp_edge + 40)
          near = 1;
      if (near) wait_dsp(2);
    end while (near);
    reg_write(address, data);
  endtask

  // clk_adc2 stops in the rewrite of a pass on slice 2. The other lanes take new settings and run their
  // passes meanwhile, then rst_adc2_n ends the waiting pass and slice 2 runs on from a part-written table.
  // Two more passes end at a reset while their clocks run: lane 3's at a chunk result in its rewrite, and
  // slice 2's next pass in its fit.
  task automatic run_stopped_lane();
    int chunks;
    int pass_count;
    longint due;
    set_ampm(0.25, 0.2, 0.4);
    start_block(4'h4, 0, 3);
    wait_results(1, 6000);
    for (int round = 0; round < 200 && !(sb.engine[2].frozen && sb.engine[2].results_since_freeze >= sb.engine[2].pass_delay() + 3); round++) begin
      light_reads(round);
      wait_dsp(40);
    end
    if (!sb.engine[2].frozen) sb.fail("slice 2 started no pass");
    adc_running[2] = 0;
    wait_dsp(200);
    chunks = sb.engine[2].results_since_freeze - sb.engine[2].pass_delay() + 1;
    pass_count = sb.engine[2].pass_count;
    $display("clk_adc2 stopped with %0d chunks of slice 2's table written", chunks);
    read_engine_state();

    // new settings on every lane while lane 2 waits
    write_clear_of_results(4'hB, address_of(R_ENGINE_CONTROL), 32'h0000_0207);
    write_clear_of_results(4'hB, address_of(R_LANE_CONTROL, 1), 32'h0000_0401);
    write_clear_of_results(4'hB, address_of(R_LANE_CONTROL, 3), 32'h0000_0311);
    write_clear_of_results(4'hB, address_of(R_REFERENCE_AMPLITUDE, 0), nominal_amplitude() + 1024);
    write_clear_of_results(4'hB, address_of(R_REFERENCE_AMPLITUDE, 2), nominal_amplitude() - 2048);
    reg_write(address_of(R_REFERENCE_AMPLITUDE, 1), nominal_amplitude() - 512);
    begin
      ahb_request_t list [$];
      ahb_response_t answers [$];
      list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
      for (int n = 0; n < 4; n++) list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
      ahb_sequence(list, answers);
    end
    for (int round = 0; round < 100 && !(sb.engine[0].frozen && sb.engine[1].frozen && sb.engine[3].frozen); round++) begin
      light_reads(round);
      wait_dsp(40);
    end
    if (!(sb.engine[0].frozen && sb.engine[1].frozen && sb.engine[3].frozen)) sb.fail("lanes 0, 1 and 3 started no pass");
    read_engine_state();

    // rst_adc2_n ends the waiting pass
    wait_fab(1);
    adc_reset_pin(2, 0);
    wait_dsp(12);
    read_engine_state();
    read_table_range(2, 0, 4 * chunks + 3);
    read_table_range(2, 252, 255);
    adc_reset_pin(2, 1);
    wait_dsp(100);
    sb.check_equal("PASS_COUNT_2 after rst_adc2_n ended its pass", sb.engine[2].pass_count, pass_count);
    if (sb.engine[2].frozen) sb.fail("slice 2's pass did not end at rst_adc2_n");
    adc_running[2] = 1;

    // rst_adc3_n falls the edge before a result of lane 3's rewrite, so the reset lands in that result's chunk
    for (int round = 0; round < 100 && !(sb.engine[3].frozen && sb.engine[3].results_since_freeze >= sb.engine[3].pass_delay() + 6); round++) begin
      light_reads(round);
      wait_dsp(40);
    end
    while (!sb.locked[3] || sb.tracks[3][0].queue.size() == 0) wait_dsp(1);
    due = sb.tracks[3][0].queue[0].due;
    chunks = sb.engine[3].results_since_freeze - sb.engine[3].pass_delay() + 1;
    while (sb.dsp_edge < due - 1) wait_dsp(1);
    adc_reset_pin(3, 0);
    wait_adc(3, 4);
    read_engine_state();
    read_table_range(3, 4 * chunks - 4, 4 * chunks + 7);
    adc_reset_pin(3, 1);
    if (sb.engine[3].frozen || sb.engine[3].pass_count != 0) sb.fail("lane 3's pass did not end at rst_adc3_n");

    // slice 2's next pass, with the settings written while it waited, ends in its fit
    for (int round = 0; round < 200 && !sb.engine[2].frozen; round++) begin
      light_reads(round);
      wait_dsp(40);
    end
    if (!sb.engine[2].frozen) sb.fail("slice 2 started no second pass");
    wait_dsp(60);
    adc_reset_pin(2, 0);
    wait_adc(2, 4);
    adc_reset_pin(2, 1);
    wait_dsp(20);
    read_engine_state();

    // lanes 0 and 1 finish their passes with their new settings
    for (int round = 0; round < 400 && !sb.passes_done(4'h3); round++) begin
      light_reads(round);
      wait_dsp(60);
    end
    if (!sb.passes_done(4'h3)) sb.fail("lanes 0 and 1 did not finish their passes");
    read_engine_state();
    for (int n = 0; n < 4; n++) read_table_range(n, 60, 66);
    for (int n = 0; n < 4; n++) $display("slice %0d: %0d results, %0d passes, c = %0d %0d %0d", n, sb.result_count[n],
                                         sb.engine[n].pass_count, sb.engine[n].c[1], sb.engine[n].c[2], sb.engine[n].c[3]);
  endtask

  function automatic int station_lead(int n);
    return (n == 0 || n == 3) ? 4 : 2;
  endfunction

  // A register-port write of the entry that slice n's next result looks up. With shift zero it reaches port B
  // in the cycle of that lookup or the next, by the phase of clk_fab.
  task automatic race_table_write(int n, int shift);
    ahb_response_t x;
    longint target;
    int entry;
    logic [31:0] word;
    if (!sb.locked[n] || sb.tracks[n][0].queue.size() == 0) return;
    target = sb.tracks[n][0].queue[0].due + shift - 11 - station_lead(n);
    if (sb.dsp_edge > target - 2) return;
    while (sb.dsp_edge < target - 2) wait_dsp(1);
    entry = (sb.tracks[n][0].queue[0].r.amplitude >> 8) & 255;
    word = {16'(int'($urandom_range(80, 0)) - 40), 16'(int'($urandom_range(3000, 0)) - 1500)};
    ahb_one(ahb_write(address_of(R_TABLE, n, entry), word), x);
    reg_check(address_of(R_TABLE, n, entry));
  endtask

  // clk_adc3 runs above its rate until the FIFO has been found full, then at its rate again. Slice 3 is not
  // predicted meanwhile, and its status_fifo_error must then stay high until a reset.
  task automatic overfill_fifo();
    sb.untrack(3);
    sb.h_fifo_error[3].forget(sb.dsp_edge);
    adc_period[3] = 6.0 * period_ns / 7.5;
    wait_dsp(150);
    adc_period[3] = adc_period_ns;
    wait_dsp(20);
    sb.h_fifo_error[3].set(sb.dsp_edge, 1);
    reg_check(address_of(R_SLICE_STATUS, 3));
    reg_check(address_of(R_STATUS));
  endtask

  // Outcomes outside the stated operating range. Taps at full scale saturate the filter output of slices 0 and 1.
  // Slice 2 fits from zero amplitudes with A_ref at its top, so x is -32768, and with no step shift the fit
  // diverges until the engine's sums saturate (L = 32). The FIFO of slice 3 is overfilled twice, and each reset
  // must clear its flag. The second time rst_dsp_n also ends slice 2's pass early in its rewrite, and the next
  // pass must fit from zero coefficients.
  task automatic run_saturation();
    ahb_response_t x;
    ahb_request_t list [$];
    ahb_response_t answers [$];
    int h [20];
    bit diverged = 0;
    set_ampm(0.25, 0.2, 0.4);
    source[2].mode = ZERO;
    // The fit diverges only from a spread of captured phases. With the usual noise the reference phase of a
    // window can stay on one code, so slice 2 gets more.
    source[2].noise = 600;
    wait_fab(6);
    fab_reset_pin(1);
    dsp_reset_pin(1);
    wait_fab(6);
    design_taps(h);
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_write(address_of(R_NCO_STEP, n), stimulus_step[n]));
      for (int k = 0; k < TAPS / 2; k++) begin
        case (n)
          0: list.push_back(ahb_write(address_of(R_TAP, n, k), 32'h0001_FFFF));
          1: list.push_back(ahb_write(address_of(R_TAP, n, k), 32'hFFFE_0000));
          default: list.push_back(ahb_write(address_of(R_TAP, n, k), h[k]));
        endcase
      end
      list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), (n == 2) ? 32'h0000_FFFF : nominal_amplitude()));
    end
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0014));
    ahb_sequence(list, answers);
    for (int n = 0; n < 4; n++) begin
      wait_adc(n, 1);
      adc_reset_pin(n, 1);
    end
    wait_results(2, 7000);

    // FIFO full, sticky, cleared by rst_adc3_n
    overfill_fifo();
    for (int round = 0; round < 400 && !(sb.engine[2].frozen && sb.engine[2].results_since_freeze >= sb.engine[2].pass_delay() + 4); round++) begin
      case (round % 4)
        0: reg_check(address_of(R_STATUS));
        1: reg_check(address_of(R_COEFFICIENT, 2, 1 + round % 3));
        2: reg_check(address_of(R_CAPTURE, 2, (sb.engine[2].write_pointer - 1) & 255));
        default: reg_check(address_of(R_TABLE, 2, (round * 7) % 80));
      endcase
      if (round % 4 == 1) race_table_write(round % 8 == 1 ? 0 : 1, (round / 8) % 5 - 2);
      if (round == 40) begin
        reg_check(address_of(R_SLICE_STATUS, 3));
        pulse_adc_reset(3);
        ahb_one(ahb_read(address_of(R_SLICE_STATUS, 3)), x, 1);
        wait_dsp(20);
        reg_check(address_of(R_STATUS));
      end
      wait_dsp(60);
    end
    if (!sb.engine[2].frozen) sb.fail("slice 2 is not in a pass");
    read_engine_state();
    read_table_range(2, 0, 3);
    read_table_range(2, 60, 63);
    for (int j = 1; j < 4; j++) if (sb.engine[2].c[j] > 4194304 || sb.engine[2].c[j] < -4194304) diverged = 1;
    if (!diverged) sb.fail("the fit of slice 2 did not diverge");
    if (sb.filter_high[0] + sb.filter_high[1] == 0 || sb.filter_low[0] + sb.filter_low[1] == 0)
      sb.fail($sformatf("filter outputs at full scale %0d times, at the negative limit %0d times",
                        sb.filter_high[0] + sb.filter_high[1], sb.filter_low[0] + sb.filter_low[1]));
    $display("slice 2: c = %0d %0d %0d; filter outputs at the limits %0d and %0d times", sb.engine[2].c[1],
             sb.engine[2].c[2], sb.engine[2].c[3], sb.filter_high[0] + sb.filter_high[1], sb.filter_low[0] + sb.filter_low[1]);

    // FIFO full again, then rst_dsp_n in the rewrite of slice 2's pass
    overfill_fifo();
    pulse_dsp_reset();
    wait_fab(5);
    reg_check(address_of(R_SLICE_STATUS, 3));
    reg_check(address_of(R_STATUS));

    // A new pass from zero coefficients, with A well above A_ref this time. Its first entry meets the
    // rewrite's last table words, which the reset left in the datapath.
    source[2].mode = FULL_SCALE;
    list.delete();
    for (int n = 0; n < 4; n++) list.push_back(ahb_write(address_of(R_NCO_STEP, n), stimulus_step[n]));
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0304));
    ahb_sequence(list, answers);
    for (int n = 0; n < 4; n++) write_taps(n);
    restart_with_step(4'hF);
    for (int round = 0; round < 200 && !sb.engine[2].frozen; round++) begin
      light_reads(round);
      wait_dsp(60);
    end
    if (!sb.engine[2].frozen) sb.fail("slice 2 started no pass after rst_dsp_n");
    wait_dsp(900);
    read_engine_state();
  endtask

  task automatic run_ahb();
    ahb_response_t x;
    ahb_request_t list [$];
    ahb_response_t answers [$];
    int unmapped [] = '{'h000C, 'h004C, 'h005C, 'h007C, 'h0080, 'h008C, 'h00A0, 'h0100, 'h0FFC, 'h1008, 'h103C,
                        'h1040 + 2 * TAPS, 'h10FC, 'h1400, 'h1FFC, 'h3000, 'h3FFC, 'h5000, 'h8000, 'hFFFC};
    int read_only [] = '{'h0000, 'h0008, 'h0020, 'h0034, 'h0040, 'h0078, 'h1004, 'h1304, 'h4000, 'h4FFC};
    set_ampm(0.1, 0.0, 0.2);
    start_block(4'h0, 0, 3);
    wait_dsp(400);

    // every register
    list.push_back(ahb_read(address_of(R_ID)));
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    list.push_back(ahb_read(address_of(R_STATUS)));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      list.push_back(ahb_read(address_of(R_SETPOINT, n)));
      list.push_back(ahb_read(address_of(R_PASS_COUNT, n)));
      for (int j = 1; j < 4; j++) list.push_back(ahb_read(address_of(R_COEFFICIENT, n, j)));
      list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
      list.push_back(ahb_read(address_of(R_NCO_STEP, n)));
      list.push_back(ahb_read(address_of(R_SLICE_STATUS, n)));
      for (int k = 0; k < TAPS / 2; k++) list.push_back(ahb_read(address_of(R_TAP, n, k)));
      list.push_back(ahb_read(address_of(R_TABLE, n, 0)));
      list.push_back(ahb_read(address_of(R_TABLE, n, 255)));
      list.push_back(ahb_read(address_of(R_CAPTURE, n, 0)));
    end
    ahb_sequence(list, answers);

    // read and write registers
    list.delete();
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), 32'hFFFF_F0F0));
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0A20));
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    for (int n = 0; n < 4; n++) list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_write(address_of(R_LANE_CONTROL, n), $urandom() & 32'hFFFF_FFFE));
      list.push_back(ahb_read(address_of(R_LANE_CONTROL, n)));
      list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
      list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), $urandom()));
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      for (int k = 0; k < 4; k++) begin
        list.push_back(ahb_write(address_of(R_TABLE, n, k), $urandom()));
        list.push_back(ahb_write(address_of(R_TABLE, n, 255 - k), $urandom()));
      end
      for (int k = 0; k < 4; k++) begin
        list.push_back(ahb_read(address_of(R_TABLE, n, k)));
        list.push_back(ahb_read(address_of(R_TABLE, n, 255 - k)));
      end
    end
    ahb_sequence(list, answers);

    // slice registers of a slice held in reset
    wait_adc(3, 1);
    adc_reset_pin(3, 0);
    list.delete();
    list.push_back(ahb_write(address_of(R_NCO_STEP, 3), $urandom()));
    list.push_back(ahb_read(address_of(R_NCO_STEP, 3)));
    list.push_back(ahb_read(address_of(R_SLICE_STATUS, 3)));
    for (int k = 0; k < TAPS / 2; k++) begin
      list.push_back(ahb_write(address_of(R_TAP, 3, k), $urandom()));
      list.push_back(ahb_read(address_of(R_TAP, 3, k)));
    end
    ahb_sequence(list, answers);
    write_taps(3);
    reg_write(address_of(R_NCO_STEP, 3), stimulus_step[3]);
    wait_adc(3, 1);
    adc_reset_pin(3, 1);

    // ERROR responses
    list.delete();
    for (int size = 0; size < 8; size++) if (size != 2) begin
      ahb_request_t q = ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0333);
      q.size = size;
      list.push_back(q);
      q.write = 0;
      list.push_back(q);
    end
    foreach (unmapped[i]) begin
      list.push_back(ahb_read(unmapped[i]));
      list.push_back(ahb_write(unmapped[i], $urandom()));
    end
    foreach (read_only[i]) list.push_back(ahb_write(read_only[i], $urandom()));
    list.push_back(ahb_write('h0005, 32'h333));
    list.push_back(ahb_read('h0006));
    list.push_back(ahb_write('h1013, 32'h333));
    list.push_back(ahb_read('h2002));
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    list.push_back(ahb_read(address_of(R_SETPOINT, 0)));
    list.push_back(ahb_read(address_of(R_ID)));
    ahb_sequence(list, answers);

    // IDLE and BUSY, and a transfer without select
    list.delete();
    list.push_back(ahb_read(address_of(R_ID)));
    list.push_back(ahb_idle(2'b00));
    begin
      ahb_request_t q = ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0F7F);
      q.trans = 2'b01;
      list.push_back(q);
      list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
      q.trans = 2'b00;
      list.push_back(q);
      q.trans = 2'b10;
      q.select = 0;
      list.push_back(q);
      list.push_back(ahb_idle(2'b01, 0));
      list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    end
    ahb_sequence(list, answers);

    // back to back mixed
    list.delete();
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(5, 0))
        0: list.push_back(ahb_read(address_of(R_ID)));
        1: list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, i % 4), $urandom()));
        2: list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, i % 4)));
        3: list.push_back(ahb_read(unmapped[i % unmapped.size()]));
        4: list.push_back(ahb_read(address_of(R_TABLE, i % 4, 250)));
        default: list.push_back(ahb_idle($urandom_range(1, 0)));
      endcase
    end
    ahb_sequence(list, answers);

    // accesses while a reset is held
    wait_fab(1);
    fab_reset_pin(0);
    wait_fab(3);
    ahb_one(ahb_read(address_of(R_ID)), x, 1);
    ahb_one(ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0555), x, 1);
    wait_fab(1);
    fab_reset_pin(1);
    wait_fab(2);
    reg_check(address_of(R_ENGINE_CONTROL));
    wait_fab(1);
    dsp_reset_pin(0);
    wait_fab(4);
    ahb_one(ahb_read(address_of(R_NCO_STEP, 1)), x, 1);
    ahb_one(ahb_write(address_of(R_REFERENCE_AMPLITUDE, 2), 32'h1234), x, 1);
    ahb_one(ahb_read(address_of(R_ID)), x, 1);
    wait_fab(1);
    dsp_reset_pin(1);
    ahb_one(ahb_read(address_of(R_NCO_STEP, 1)), x, 1);
    wait_fab(5);
    reg_check(address_of(R_REFERENCE_AMPLITUDE, 2));
    reg_check(address_of(R_NCO_STEP, 1));
    wait_dsp(300);
    read_table_range(0, 0, 2);
  endtask

  // Static test mode with scan_en low. scan_clk is the only clock that the design sees and the tester holds the
  // resets, so each pin acts at the next scan_clk edge.
  task automatic run_test_mode();
    ahb_response_t x;
    ahb_request_t list [$];
    ahb_response_t answers [$];
    bit [31:0] status;
    bit level;
    int h [20];

    sb.test_mode = 1;
    wait_scan(4);
    fab_reset_pin(1);
    dsp_reset_pin(1);
    wait_scan(3);

    // register port as in functional mode
    design_taps(h);
    list.push_back(ahb_read(address_of(R_ID)));
    list.push_back(ahb_write(address_of(R_ENGINE_CONTROL), 32'h0000_0A35));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_write(address_of(R_REFERENCE_AMPLITUDE, n), $urandom()));
      list.push_back(ahb_write(address_of(R_NCO_STEP, n), stimulus_step[n]));
      for (int k = 0; k < 3; k++) list.push_back(ahb_write(address_of(R_TAP, n, 3 * k + n), h[3 * k + n]));
    end
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      list.push_back(ahb_read(address_of(R_NCO_STEP, n)));
      list.push_back(ahb_read(address_of(R_SETPOINT, n)));
      list.push_back(ahb_read(address_of(R_SLICE_STATUS, n)));
      for (int k = 0; k < 3; k++) list.push_back(ahb_read(address_of(R_TAP, n, 3 * k + n)));
    end
    list.push_back(ahb_read('h0100));
    list.push_back(ahb_write(address_of(R_STATUS), 32'h1));
    ahb_sequence(list, answers);

    // setpoint transfer at a scan_clk edge
    wait_scan(1);
    loop_setpoint_valid = 1;
    loop_setpoint_slice = 2;
    loop_setpoint_phase = 16'h5A3C;
    @(posedge scan_clk);
    if (loop_setpoint_ready === 1'b1) sb.record_transfer(sb.dsp_edge + 1, 2, 16'h5A3C);
    else sb.fail("no setpoint transfer in test mode");
    #(dsp_drive_ns);
    loop_setpoint_valid = 0;
    loop_setpoint_phase = $urandom();
    wait_scan(2);
    reg_check(address_of(R_SETPOINT, 2));

    // neutral tables, then the table port
    wait_scan(270);
    reg_read(address_of(R_STATUS), status);
    sb.check_equal("STATUS neutral tables written in test mode", status[3:0], 4'hF);
    list.delete();
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_read(address_of(R_TABLE, n, 5 * n)));
      list.push_back(ahb_write(address_of(R_TABLE, n, 255 - n), $urandom()));
      list.push_back(ahb_read(address_of(R_TABLE, n, 255 - n)));
    end
    ahb_sequence(list, answers);

    // All four clk_adc resets move together at every offset of a STATUS read. The slices are alike and share
    // scan_clk, so their clk_dsp holds must change at the same edge.
    level = 1;
    for (int i = 0; i < 24; i++) begin
      fork
        ahb_one(ahb_read(address_of(R_STATUS)), x, 1);
        begin
          wait_scan(i / 2);
          for (int n = 0; n < 4; n++) adc_reset_pin(n, level);
        end
      join
      if (x.rdata[11:8] != 4'h0 && x.rdata[11:8] != 4'hF)
        sb.fail($sformatf("STATUS shows the clk_adc resets apart in test mode: 0x%08h", x.rdata));
      sb.checks++;
      level = !level;
      wait_scan(5);
    end

    // rst_dsp_n clears the clk_dsp registers at the next edge
    wait_scan(1);
    dsp_reset_pin(0);
    wait_scan(4);
    dsp_reset_pin(1);
    wait_scan(3);
    list.delete();
    list.push_back(ahb_read(address_of(R_ENGINE_CONTROL)));
    for (int n = 0; n < 4; n++) begin
      list.push_back(ahb_read(address_of(R_REFERENCE_AMPLITUDE, n)));
      list.push_back(ahb_read(address_of(R_SETPOINT, n)));
      list.push_back(ahb_read(address_of(R_NCO_STEP, n)));
    end
    list.push_back(ahb_read(address_of(R_ID)));
    ahb_sequence(list, answers);

    // rst_fab_n alone keeps the clk_dsp state
    reg_write(address_of(R_REFERENCE_AMPLITUDE, 1), 32'h0000_2468);
    wait_scan(1);
    fab_reset_pin(0);
    wait_scan(4);
    fab_reset_pin(1);
    wait_scan(3);
    reg_check(address_of(R_REFERENCE_AMPLITUDE, 1));
    reg_check(address_of(R_ID));
  endtask

  // MAIN

  int limit_cycles = 60000;
  bit started = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_mode = test_name == "test_mode";
    adc_period_ns = 10.0 * period_ns / 7.5;
    adc_period = '{default: adc_period_ns};
    dsp_drive_ns = 0.15 * period_ns;
    adc_drive_ns = 1.5 * period_ns / 7.5;

    sb = new();
    for (int n = 0; n < 4; n++) begin
      stimulus_step[n] = 32'h3C6E_F1A5 + n * 32'h0123_4567;
      source[n] = new(stimulus_step[n], 0.7 * n + 0.3);
      drive_sample(n);
    end

    fork
      run_dsp_clock();
      run_adc_clock(0);
      run_adc_clock(1);
      run_adc_clock(2);
      run_adc_clock(3);
      run_scan_clock();
    join_none

    case (test_name)
      "workload": limit_cycles = 30000;
      "resets": limit_cycles = 45000;
      "reset_sweeps": limit_cycles = 35000;
      "collisions": limit_cycles = 30000;
      "setpoint": limit_cycles = 30000;
      "adc_stop": limit_cycles = 50000;
      "test_mode": limit_cycles = 10000;
      "saturation": limit_cycles = 30000;
      "station_reset": limit_cycles = 30000;
      "stopped_lane": limit_cycles = 30000;
      default: limit_cycles = 20000;
    endcase
    $display("test %s seed %0d period %0.3f ns, FILTER_TAPS %0d, upstream count %0d", test_name, seed, period_ns, TAPS, UPSTREAM);
    started = 1;
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_sweeps": run_reset_sweeps();
      "collisions": run_collisions();
      "setpoint": run_setpoint();
      "adc_stop": run_adc_stop();
      "ahb": run_ahb();
      "test_mode": run_test_mode();
      "saturation": run_saturation();
      "station_reset": run_station_reset();
      "stopped_lane": run_stopped_lane();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // DESIGN ASSERTIONS
  // The RTL's own assertions start at the first release of rst_dsp_n. Gate-level runs start from random flop
  // states, which the design defines only after its reset synchronizers have cleared.
  initial begin
    $assertoff;
    wait (rst_dsp_n === 1'b1);
    $asserton;
  end

  // WATCHDOG

  initial begin
    wait (started);
    #(limit_cycles * period_ns);
    sb.fail($sformatf("watchdog: test %s still running after %0d clk_dsp cycles", test_name, limit_cycles));
    finish_bench();
  end

  task automatic finish_bench();
    $display("%0d results checked, %0d checks, latency %0d to %0d edges from the capturing edge", sb.result_total, sb.checks,
             sb.latency_least, sb.latency_most);
    if (sb.checks == 0) sb.fail("nothing was checked");
    begin
      int least = 1000;
      int most = -1;
      for (int n = 0; n < 4; n++) foreach (sb.lock_offset[n][i]) begin
        if (sb.lock_offset[n][i] < least) least = sb.lock_offset[n][i];
        if (sb.lock_offset[n][i] > most) most = sb.lock_offset[n][i];
      end
      if (most >= 0) $display("first accepted pairs %0d to %0d clk_adc edges after the release", least + 1, most + 1);
      if (most - least > 2) sb.fail($sformatf("first accepted pairs spread over %0d clk_adc edges", most - least + 1));
    end
    if (sb.errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", sb.errors);
      $error("bench found %0d errors", sb.errors);
    end
    $finish;
  endtask

endmodule
