package bench_pkg;

  import phase_detector_pkg::*;
  import phase_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // VALUE HISTORY

  // Each value is visible from its edge less early until the next value's edge plus late, so a read
  // that the DUT serves somewhere inside its window may return any value seen within it.
  class value_history;
    longint edge_q[$];
    int early_q[$];
    int late_q[$];
    logic [31:0] value_q[$];
    bit free_q[$];           // any value may be read

    function new(logic [31:0] value = 0, bit free = 0);
      edge_q.push_back(-64'sd1000000000);
      early_q.push_back(0);
      late_q.push_back(0);
      value_q.push_back(value);
      free_q.push_back(free);
    endfunction

    function void push(longint due, logic [31:0] value, bit free, int early, int late);
      edge_q.push_back(due);
      early_q.push_back(early);
      late_q.push_back(late);
      value_q.push_back(value);
      free_q.push_back(free);
      if (edge_q.size() > 32) begin
        void'(edge_q.pop_front());
        void'(early_q.pop_front());
        void'(late_q.pop_front());
        void'(value_q.pop_front());
        void'(free_q.pop_front());
      end
    endfunction

    function void set(longint due, logic [31:0] value, int early = 0, int late = 0);
      if (!free_q[$] && value_q[$] === value) return;
      push(due, value, 0, early, late);
    endfunction

    // Unknown values are marked here and never written as 'x. Verilator is 2-state, and with
    // --x-assign unique (gate-level runs) every 'x becomes a random value that no read matches.
    function void forget(longint due, int early = 0, int late = 0);
      if (free_q[$]) return;
      push(due, 0, 1, early, late);
    endfunction

    function bit known();
      return !free_q[$];
    endfunction

    function logic [31:0] now();
      return value_q[$];
    endfunction

    function bit seen(longint low, longint high, logic [31:0] value);
      longint first;
      longint last;
      for (int i = 0; i < value_q.size(); i++) begin
        first = edge_q[i] - early_q[i];
        last = (i + 1 < value_q.size()) ? edge_q[i + 1] + late_q[i + 1] : 64'sh3FFF_FFFF_FFFF_FFFF;
        if (first <= high && last >= low) begin
          if (free_q[i]) return 1;
          if (value_q[i] == value) return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // ADC STIMULUS

  typedef enum int {TONE, FULL_SCALE, ZERO, RANDOM} source_mode_t;

  class tone_source;
    real omega;              // radians per sample
    real reference_phase;
    real amplitude;          // nominal pulse amplitude in ADC LSB
    real depth;              // amplitude modulation depth
    real ampm_linear;        // radians per unit of relative amplitude
    real ampm_square;
    real offset;             // laser phase offset in radians
    int noise;               // uniform noise, plus or minus, in ADC LSB
    source_mode_t mode;

    function new(int unsigned step, real start_phase);
      omega = 2.0 * PI * real'(step) / 4294967296.0;
      reference_phase = start_phase;
      amplitude = 5000.0;
      depth = 0.35;
      ampm_linear = 0.0;
      ampm_square = 0.0;
      offset = 0.0;
      noise = 24;
      mode = TONE;
    endfunction

    function real pulse_amplitude(longint k);
      real modulation;
      modulation = 0.65 * $sin(2.0 * PI * real'(k) / 3011.0) + 0.35 * $sin(2.0 * PI * real'(k) / 547.0);
      return amplitude * (1.0 + depth * modulation);
    endfunction

    function int clip14(real v);
      int r = int'($floor(v + 0.5));
      if (r > 8191) return 8191;
      if (r < -8192) return -8192;
      return r;
    endfunction

    function int uniform(int bound);
      if (bound <= 0) return 0;
      return int'($urandom_range(2 * bound, 0)) - bound;
    endfunction

    function void sample(longint k, output int pulse, output int reference);
      real a;
      real u;
      real phase;
      if (mode == RANDOM) begin
        pulse = int'($urandom_range(16383, 0)) - 8192;
        reference = int'($urandom_range(16383, 0)) - 8192;
        return;
      end
      phase = omega * real'(k) + reference_phase;
      reference = clip14(6000.0 * $cos(phase) + real'(uniform(noise)));
      a = (mode == FULL_SCALE) ? 9000.0 : pulse_amplitude(k);
      u = (a - amplitude) / amplitude;
      if (mode == ZERO) pulse = 0;
      else pulse = clip14(a * $cos(phase + offset + ampm_linear * u + ampm_square * u * u) + real'(uniform(noise)));
    endfunction
  endclass

  // EXPECTED RESULTS

  typedef struct {
    block_result_t r;
    longint capture_edge;   // clk_dsp edges counted up to the capturing clk_adc edge of the 64th pair
    longint due;           // clk_dsp edge at which loop_valid must rise
  } expected_t;

  class track;
    slice_model model;
    longint start;          // stream position of sample 0
    int offset;             // candidate number
    expected_t queue[$];

    function new(int taps, int offset, longint start);
      model = new(taps);
      this.offset = offset;
      this.start = start;
    endfunction
  endclass

  // REGISTER MAP

  typedef enum int {
    R_UNMAPPED, R_ID, R_ENGINE_CONTROL, R_STATUS, R_REFERENCE_AMPLITUDE, R_SETPOINT, R_PASS_COUNT,
    R_COEFFICIENT, R_LANE_CONTROL, R_NCO_STEP, R_SLICE_STATUS, R_TAP, R_TABLE, R_CAPTURE
  } register_t;

  typedef struct {
    register_t kind;
    int slice;
    int index;
    bit writable;
  } decoded_t;

  function automatic decoded_t decode(int address, int taps);
    decoded_t d;
    int a = address & 16'hFFFF;
    d.kind = R_UNMAPPED;
    d.slice = 0;
    d.index = 0;
    d.writable = 0;
    if (a[1:0] != 0) return d;
    if (a == 'h0000) d.kind = R_ID;
    else if (a == 'h0004) begin
      d.kind = R_ENGINE_CONTROL;
      d.writable = 1;
    end
    else if (a == 'h0008) d.kind = R_STATUS;
    else if (a >= 'h0010 && a < 'h0020) begin
      d.kind = R_REFERENCE_AMPLITUDE;
      d.slice = (a - 'h10) / 4;
      d.writable = 1;
    end
    else if (a >= 'h0020 && a < 'h0030) begin
      d.kind = R_SETPOINT;
      d.slice = (a - 'h20) / 4;
    end
    else if (a >= 'h0030 && a < 'h0040) begin
      d.kind = R_PASS_COUNT;
      d.slice = (a - 'h30) / 4;
    end
    else if (a >= 'h0040 && a < 'h0080 && ((a - 'h40) % 16) < 12) begin
      d.kind = R_COEFFICIENT;
      d.slice = (a - 'h40) / 16;
      d.index = ((a - 'h40) % 16) / 4 + 1;
    end
    else if (a >= 'h0090 && a < 'h00A0) begin
      d.kind = R_LANE_CONTROL;
      d.slice = (a - 'h90) / 4;
      d.writable = 1;
    end
    else if (a >= 'h1000 && a < 'h1400) begin
      d.slice = (a - 'h1000) / 'h100;
      if ((a & 'hFF) == 0) begin
        d.kind = R_NCO_STEP;
        d.writable = 1;
      end
      else if ((a & 'hFF) == 4) d.kind = R_SLICE_STATUS;
      else if ((a & 'hFF) >= 'h40 && (a & 'hFF) < 'h40 + 4 * (taps / 2)) begin
        d.kind = R_TAP;
        d.index = ((a & 'hFF) - 'h40) / 4;
        d.writable = 1;
      end
    end
    else if (a >= 'h2000 && a < 'h3000) begin
      d.kind = R_TABLE;
      d.slice = (a - 'h2000) / 'h400;
      d.index = ((a - 'h2000) % 'h400) / 4;
      d.writable = 1;
    end
    else if (a >= 'h4000 && a < 'h5000) begin
      d.kind = R_CAPTURE;
      d.slice = (a - 'h4000) / 'h400;
      d.index = ((a - 'h4000) % 'h400) / 4;
    end
    return d;
  endfunction

  function automatic int address_of(register_t kind, int slice = 0, int index = 0);
    case (kind)
      R_ID: return 'h0000;
      R_ENGINE_CONTROL: return 'h0004;
      R_STATUS: return 'h0008;
      R_REFERENCE_AMPLITUDE: return 'h0010 + 4 * slice;
      R_SETPOINT: return 'h0020 + 4 * slice;
      R_PASS_COUNT: return 'h0030 + 4 * slice;
      R_COEFFICIENT: return 'h0040 + 16 * slice + 4 * (index - 1);
      R_LANE_CONTROL: return 'h0090 + 4 * slice;
      R_NCO_STEP: return 'h1000 + 'h100 * slice;
      R_SLICE_STATUS: return 'h1004 + 'h100 * slice;
      R_TAP: return 'h1040 + 'h100 * slice + 4 * index;
      R_TABLE: return 'h2000 + 'h400 * slice + 4 * index;
      R_CAPTURE: return 'h4000 + 'h400 * slice + 4 * index;
      default: return 'h000C;
    endcase
  endfunction

  // AHB TRANSFERS

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit [15:0] address;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit error;
    bit [31:0] rdata;
    int waits;
    longint address_fab;    // clk_fab edge that sampled the address phase
    longint address_dsp;
    longint response_fab;   // clk_fab edge that ended the data phase
    longint response_dsp;
  } ahb_response_t;

  function automatic ahb_request_t ahb_read(int address);
    ahb_request_t r;
    r.select = 1;
    r.trans = 2'b10;
    r.address = address[15:0];
    r.write = 0;
    r.size = 3'd2;
    r.wdata = $urandom();
    return r;
  endfunction

  function automatic ahb_request_t ahb_write(int address, bit [31:0] data);
    ahb_request_t r = ahb_read(address);
    r.write = 1;
    r.wdata = data;
    return r;
  endfunction

  function automatic ahb_request_t ahb_idle(bit [1:0] trans = 2'b00, bit select = 1);
    ahb_request_t r = ahb_write($urandom_range(16'hFFFC, 0) & 16'hFFFC, $urandom());
    r.trans = trans;
    r.select = select;
    return r;
  endfunction

  // SCOREBOARD

  localparam int TAPS = FILTER_TAPS;
  localparam int CANDIDATES = 10;
  localparam logic [31:0] ID_VALUE = 32'h5044_4554;
  localparam longint FAR = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {UNTRACKED, HELD, RUNNING, LOST} slice_state_t;

  typedef struct {
    longint due;
    int phase;
  } transfer_t;

  typedef struct {
    longint fall_dsp;
    longint rise_dsp;
    longint fall_fab;
    longint rise_fab;
  } reset_interval_t;

  typedef struct {
    int entry;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint low;
    longint high;
  } race_t;

  typedef struct {
    bit enable;
    int code;
    int shift;
    int a_ref;
  } lane_settings_t;

  typedef struct {
    int address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit old_free;            // the old value was unknown
  } uncertain_t;

  class scoreboard;


    longint dsp_edge = 0;
    longint fab_edge = 0;
    longint position [4] = '{default: 0};
    longint adc_dsp_count [4][1024];
    int sample_pulse [4][1024];
    int sample_reference [4][1024];

    int errors = 0;
    int checks = 0;
    bit test_mode = 0;       // scan_clk clocks every domain, so only the test-mode bound applies

    slice_state_t slice_state [4];
    bit locked [4];
    track tracks [4][$];
    expected_t optional_q [4][$];
    longint held_edge [4];
    int held_window [4];
    engine_model engine [4];
    int setpoint [4];
    transfer_t transfer_q [4][$];
    race_t race_q [4][$];
    uncertain_t uncertain_q [$];
    int lock_offset [4][$];

    lane_settings_t lane_settings [4];
    int global_code = 0;
    int global_shift = 0;
    longint pass_end_edge [4] = '{default: -1};

    int tap_value [4][20];
    int unsigned nco_register [4];
    logic [31:0] table_shadow [4][256];

    value_history h_engine_control;
    value_history h_lane_control [4];
    value_history h_reference_amplitude [4];
    value_history h_setpoint [4];
    value_history h_pass_count [4];
    value_history h_nco_step [4];
    value_history h_filled [4];
    value_history h_adc_reset [4];
    value_history h_fifo_error [4];
    value_history h_frozen [4];
    value_history h_neutral [4];
    value_history h_coefficient [4][4];
    value_history h_tap [4][20];
    value_history h_table [4][256];
    value_history h_capture [4][256];

    reset_interval_t dsp_resets [$];
    reset_interval_t fab_resets [$];
    logic ready_before_fall;

    logic [3:0] previous_valid = 0;
    logic [15:0] last_phase [4];
    logic [15:0] last_amplitude [4];

    longint latency_least = FAR;
    longint latency_most = 0;
    int result_total = 0;
    int result_count [4] = '{default: 0};
    longint last_result_edge [4] = '{default: -1};
    longint interval_sum = 0;
    int interval_count = 0;
    longint interval_least = FAR;
    int capture_new_words = 0;
    int transfer_total = 0;
    int capture_collision_reads = 0;
    int table_race_results = 0;
    int filter_high [4] = '{default: 0};
    int filter_low [4] = '{default: 0};

    logic dsp_level = 0;
    logic fab_level = 0;
    logic [3:0] adc_level = 0;

    function new();
      h_engine_control = new(0);
      for (int n = 0; n < 4; n++) begin
        engine[n] = new();
        lane_settings[n] = '{default: 0};
        h_lane_control[n] = new(0);
        h_reference_amplitude[n] = new(0);
        h_setpoint[n] = new(0);
        h_pass_count[n] = new(0);
        h_nco_step[n] = new(0);
        h_filled[n] = new(0);
        h_adc_reset[n] = new(1);
        h_fifo_error[n] = new(0);
        h_frozen[n] = new(0);
        h_neutral[n] = new(0);
        for (int j = 0; j < 4; j++) h_coefficient[n][j] = new(0);
        for (int k = 0; k < 20; k++) h_tap[n][k] = new(0);
        for (int k = 0; k < 256; k++) begin
          h_table[n][k] = new(0, 1);
          h_capture[n][k] = new(0, 1);
          table_shadow[n][k] = 0;
        end
        // rst_dsp_n is low from time 0, so power-up is a fall at edge 0 like any other
        slice_state[n] = HELD;
        held_edge[n] = 0;
        held_window[n] = 1;
        last_phase[n] = 0;
        last_amplitude[n] = 0;
      end
      begin
        reset_interval_t r;
        r.fall_dsp = 0;
        r.fall_fab = 0;
        r.rise_dsp = FAR;
        r.rise_fab = FAR;
        dsp_resets.push_back(r);
        fab_resets.push_back(r);
      end

    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 6000) $display("BENCH FAIL at %0.1f ns, clk_dsp edge %0d: %s", $realtime, dsp_edge, message);
    endfunction

    function void check_equal(string what, longint got, longint expected);
      checks++;
      if (got != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
    endfunction

    function int sext(longint v, int n);
      return int'((v <<< (64 - n)) >>> (64 - n));
    endfunction

    // The pair captured at the previous clk_adc edge is written into the FIFO at this one.
    function void adc_written(int n);
      longint q = position[n] - 1;
      block_result_t r;
      expected_t x;
      if (slice_state[n] != RUNNING || q < 1) return;
      foreach (tracks[n][i]) begin
        if (q >= tracks[n][i].start) begin
          if (tracks[n][i].model.push_sample(sample_pulse[n][q & 1023], sample_reference[n][q & 1023], r) && r.valid) begin
            x.r = r;
            x.capture_edge = adc_dsp_count[n][q & 1023];
            x.due = dsp_edge + 51 + 2 * TAPS;
            tracks[n][i].queue.push_back(x);
            if (i == 0) foreach (tracks[n][i].model.filter_out[c]) begin
              if (tracks[n][i].model.filter_out[c] == 131071) filter_high[n]++;
              if (tracks[n][i].model.filter_out[c] == -131072) filter_low[n]++;
            end
          end
        end
      end
    endfunction

    function void configure_model(slice_model m, int n);
      m.nco_step = nco_register[n];
      for (int k = 0; k < TAPS / 2; k++) m.tap[k] = tap_value[n][k];
    endfunction

    function void restart_slice(int n);
      track t;
      if (pass_end_edge[n] >= 0) end_pass(n, dsp_edge);
      tracks[n].delete();
      for (int c = 0; c < CANDIDATES; c++) begin
        t = new(TAPS, c, position[n] + 1 + c);
        configure_model(t.model, n);
        tracks[n].push_back(t);
      end
      locked[n] = 0;
      slice_state[n] = RUNNING;
      last_result_edge[n] = -1;
      engine[n].slice_reset();
    endfunction

    function void hold_slice(int n, int window);
      if (slice_state[n] == RUNNING && locked[n]) begin
        foreach (tracks[n][0].queue[i]) begin
          if (tracks[n][0].queue[i].due <= dsp_edge + window) optional_q[n].push_back(tracks[n][0].queue[i]);
        end
      end
      tracks[n].delete();
      locked[n] = 0;
      slice_state[n] = HELD;
      held_edge[n] = dsp_edge;
      held_window[n] = window;
      last_result_edge[n] = -1;
    endfunction

    function void apply_setpoints(int n, longint e);
      while (transfer_q[n].size() > 0 && transfer_q[n][0].due + 3 <= e) begin
        setpoint[n] = transfer_q[n][0].phase;
        engine[n].setpoint_transfer();
        void'(transfer_q[n].pop_front());
      end
    endfunction

    function int expected_phase(int n, block_result_t r);
      int correction = table_correction(engine[n].table_mem[(r.amplitude >> 8) & 255], r.amplitude);
      int capture = wrap16(longint'(r.phi_pulse) - correction - r.phi_reference);
      return wrap16(longint'(capture) - setpoint[n]);
    endfunction

    function void note_engine(int n, longint e, int pointer_before);
      int k;
      for (int i = 0; i < 256; i++) begin
        if (engine[n].table_mem[i] !== table_shadow[n][i]) begin
          table_shadow[n][i] = engine[n].table_mem[i];
          h_table[n][i].set(e, engine[n].table_mem[i], 1, 12);
        end
      end
      if (engine[n].write_pointer != pointer_before) begin
        k = pointer_before & 255;
        h_capture[n][k].set(e, engine[n].capture_mem[k], 3, 3);
      end
      h_pass_count[n].set(e, engine[n].pass_count & 16'hFFFF, 1, 10);
      h_frozen[n].set(e, engine[n].frozen, 3, 6);
      for (int j = 1; j < 4; j++) h_coefficient[n][j].set(e, sext(engine[n].c[j], 24), 1, 10);
    endfunction

    // LANE SETTINGS

    // A pass keeps the settings of its freeze, so a write during a pass reaches the model when the pass ends.
    function void sync_settings(int n);
      if (engine[n].frozen) return;
      engine[n].enable = lane_settings[n].enable;
      engine[n].fit_length = fit_length_from_code(lane_settings[n].code);
      engine[n].step_shift = lane_settings[n].shift;
      engine[n].a_ref = lane_settings[n].a_ref;
    endfunction

    function logic [31:0] engine_control_word();
      logic [31:0] w = 0;
      for (int n = 0; n < 4; n++) w[n] = lane_settings[n].enable;
      w[6:4] = global_code[2:0];
      w[11:8] = global_shift[3:0];
      return w;
    endfunction

    function logic [31:0] lane_control_word(int n);
      logic [31:0] w = 0;
      w[0] = lane_settings[n].enable;
      w[6:4] = lane_settings[n].code[2:0];
      w[11:8] = lane_settings[n].shift[3:0];
      return w;
    endfunction

    // The clk_dsp side of slice n has entered reset, and results that raced the reset have been taken.
    function void end_pass(int n, longint e);
      pass_end_edge[n] = -1;
      engine[n].slice_reset();
      h_frozen[n].set(e, 0, 4, 2);
      sync_settings(n);
    endfunction

    function void check_result(int n, longint e, expected_t x, logic [15:0] got_phase, logic [15:0] got_amplitude);
      int capture;
      int result;
      int pointer_before = engine[n].write_pointer;
      int entry = (x.r.amplitude >> 8) & 255;
      longint total = e - x.capture_edge;
      bit raced = 0;
      logic [31:0] landed;

      checks++;
      if (e != x.due) fail($sformatf("slice %0d block %0d: loop_valid at edge %0d, expected %0d (%0d edges after the capturing edge, spec %0d)",
                                       n, x.r.block, e, x.due, total, x.due - x.capture_edge));
      if (total < latency_least) latency_least = total;
      if (total > latency_most) latency_most = total;
      result_total++;

      // register-port table write racing this lookup
      foreach (race_q[n][i]) begin
        if (race_q[n][i].entry == entry && e - 4 >= race_q[n][i].low - 2 && e - 4 <= race_q[n][i].high + 2) begin
          raced = 1;
          landed = engine[n].table_mem[entry];
          engine[n].table_mem[entry] = race_q[n][i].old_word;
          if (expected_phase(n, x.r) != got_phase) engine[n].table_mem[entry] = race_q[n][i].new_word;
          table_race_results++;
        end
      end

      engine[n].process_result(x.r.amplitude, x.r.phi_pulse, x.r.phi_reference, setpoint[n], capture, result);
      if (raced) engine[n].table_mem[entry] = landed;
      check_equal($sformatf("slice %0d block %0d loop_phase", n, x.r.block), got_phase, result);
      check_equal($sformatf("slice %0d block %0d loop_amplitude", n, x.r.block), got_amplitude, x.r.amplitude);
      note_engine(n, e, pointer_before);
      sync_settings(n);
      // a result that raced a reset of the slice leaves status_filled to the reset
      if (slice_state[n] == RUNNING) h_filled[n].set(e, 1, 2, 2);

      if (last_result_edge[n] >= 0) begin
        interval_sum += e - last_result_edge[n];
        interval_count++;
        if (e - last_result_edge[n] < interval_least) interval_least = e - last_result_edge[n];
        if (e - last_result_edge[n] < 84) fail($sformatf("slice %0d: results %0d cycles apart", n, e - last_result_edge[n]));
      end
      last_result_edge[n] = e;
      result_count[n]++;
    endfunction

    function void lock_slice(int n, longint e, logic [15:0] got_phase, logic [15:0] got_amplitude);
      int matching [$];
      int timed [$];
      int chosen;
      string detail = "";
      foreach (tracks[n][c]) begin
        if (tracks[n][c].queue.size() == 0) continue;
        if (expected_phase(n, tracks[n][c].queue[0].r) == got_phase && tracks[n][c].queue[0].r.amplitude == got_amplitude) begin
          matching.push_back(c);
          if (tracks[n][c].queue[0].due == e) timed.push_back(c);
        end
        detail = {detail, $sformatf(" [%0d: phase 0x%0h amplitude 0x%0h edge %0d]", tracks[n][c].offset,
                                     expected_phase(n, tracks[n][c].queue[0].r), tracks[n][c].queue[0].r.amplitude,
                                     tracks[n][c].queue[0].due)};
      end
      checks++;
      if (matching.size() == 0) begin
        fail($sformatf("slice %0d: first result (phase 0x%0h amplitude 0x%0h at edge %0d) matches no candidate:%s",
                       n, got_phase, got_amplitude, e, detail));
        slice_state[n] = LOST;
        return;
      end
      if (matching.size() == 1) chosen = matching[0];
      else if (timed.size() == 1) chosen = timed[0];
      else begin
        fail($sformatf("slice %0d: first result matching %0d candidates", n, matching.size()));
        chosen = matching[0];
      end
      lock_offset[n].push_back(tracks[n][chosen].offset);
      $display("slice %0d locked on candidate %0d at edge %0d", n, tracks[n][chosen].offset, e);
      tracks[n] = '{tracks[n][chosen]};
      locked[n] = 1;
      check_result(n, e, tracks[n][0].queue.pop_front(), got_phase, got_amplitude);
    endfunction

    function void result_seen(int n, longint e, logic [15:0] got_phase, logic [15:0] got_amplitude);
      apply_setpoints(n, e);
      while (optional_q[n].size() > 0 && optional_q[n][0].due < e - 1) void'(optional_q[n].pop_front());
      if (optional_q[n].size() > 0 && optional_q[n][0].due <= e + 1) begin
        check_result(n, e, optional_q[n].pop_front(), got_phase, got_amplitude);
        return;
      end
      case (slice_state[n])
        UNTRACKED, LOST: return;
        HELD: begin
          if (e > held_edge[n] + held_window[n] + 1) fail($sformatf("loop_valid[%0d] while slice %0d is held in reset", n, n));
          return;
        end
        default: ;
      endcase
      if (!locked[n]) lock_slice(n, e, got_phase, got_amplitude);
      else if (tracks[n][0].queue.size() == 0) fail($sformatf("loop_valid[%0d] with no result expected", n));
      else check_result(n, e, tracks[n][0].queue.pop_front(), got_phase, got_amplitude);
    endfunction

    function void expire_results(int n, longint e);
      bit all_late = 1;
      while (optional_q[n].size() > 0 && optional_q[n][0].due < e - 1) void'(optional_q[n].pop_front());
      if (slice_state[n] != RUNNING) return;
      if (locked[n]) begin
        while (tracks[n][0].queue.size() > 0 && tracks[n][0].queue[0].due < e - 3) begin
          fail($sformatf("slice %0d block %0d: no loop_valid by edge %0d", n, tracks[n][0].queue[0].r.block,
                         tracks[n][0].queue[0].due));
          void'(tracks[n][0].queue.pop_front());
        end
        return;
      end
      foreach (tracks[n][c]) if (tracks[n][c].queue.size() == 0 || tracks[n][c].queue[0].due >= e - 40) all_late = 0;
      if (all_late) begin
        fail($sformatf("slice %0d: no first result after its reset", n));
        slice_state[n] = LOST;
      end
    endfunction

    function void record_transfer(longint t, int n, int phase);
      transfer_t x;
      transfer_total++;
      x.due = t;
      x.phase = phase;
      transfer_q[n].push_back(x);
      h_setpoint[n].set(t, phase, 0, 3);
    endfunction

    function void dsp_monitor(logic [3:0] loop_valid, logic [63:0] loop_phase, logic [63:0] loop_amplitude,
                             logic loop_setpoint_ready, logic loop_setpoint_valid, logic [1:0] loop_setpoint_slice,
                             logic [15:0] loop_setpoint_phase);
      longint e = dsp_edge;
      reset_interval_t r = dsp_resets[$];

      if (e < 2) return;

      // setpoint port
      // A transfer from the fall of rst_dsp_n until ready is driven again is cleared by the reset, and from
      // power-up ready is undefined until the clear reaches it at the third edge.
      if (loop_setpoint_valid && loop_setpoint_ready === 1'b1) begin
        if (e >= r.fall_dsp + 1 && e <= r.rise_dsp + 2)
          $display("setpoint transfer at clk_dsp edge %0d falls in the clk_dsp reset and is not counted", e + 1);
        else record_transfer(e + 1, loop_setpoint_slice, loop_setpoint_phase);
      end
      if (e >= r.fall_dsp + 1 && e <= r.fall_dsp + 2 && r.fall_dsp > 0) check_equal("loop_setpoint_ready two edges after rst_dsp_n falls", loop_setpoint_ready, ready_before_fall);
      else if (e >= r.fall_dsp + 3 && e <= r.rise_dsp + 2) check_equal("loop_setpoint_ready in reset", loop_setpoint_ready, 0);
      else if (e >= r.rise_dsp + 3) check_equal("loop_setpoint_ready out of reset", loop_setpoint_ready, 1);

      // loop port
      if (e == r.fall_dsp + 3) begin
        for (int n = 0; n < 4; n++) begin
          last_phase[n] = 0;
          last_amplitude[n] = 0;
        end
      end
      for (int n = 0; n < 4; n++) begin
        // From power-up the loop port is defined at the third edge, when the clear of rst_dsp_n reaches it.
        if (e < 3) continue;
        if ($isunknown(loop_valid[n])) fail($sformatf("loop_valid[%0d] unknown", n));
        if (loop_valid[n] === 1'b1) begin
          if (previous_valid[n]) fail($sformatf("loop_valid[%0d] high for two cycles", n));
          if (e <= r.rise_dsp + 2 && e >= r.fall_dsp + 3) fail($sformatf("loop_valid[%0d] during the clk_dsp reset", n));
          last_phase[n] = loop_phase[16 * n +: 16];
          last_amplitude[n] = loop_amplitude[16 * n +: 16];
          result_seen(n, e, loop_phase[16 * n +: 16], loop_amplitude[16 * n +: 16]);
        end
        else if (slice_state[n] == UNTRACKED && !(e >= r.fall_dsp + 3 && e <= r.rise_dsp + 2)) begin
          last_phase[n] = loop_phase[16 * n +: 16];
          last_amplitude[n] = loop_amplitude[16 * n +: 16];
        end
        else begin
          checks++;
          if (loop_phase[16 * n +: 16] !== last_phase[n] || loop_amplitude[16 * n +: 16] !== last_amplitude[n])
            fail($sformatf("slice %0d loop words changed without loop_valid: phase 0x%0h amplitude 0x%0h, held 0x%0h 0x%0h",
                           n, loop_phase[16 * n +: 16], loop_amplitude[16 * n +: 16], last_phase[n], last_amplitude[n]));
        end
        expire_results(n, e);
        if (pass_end_edge[n] >= 0 && e >= pass_end_edge[n]) end_pass(n, e);
      end
      previous_valid = loop_valid;
    endfunction

    function void clear_dsp_registers(longint e);
      h_engine_control.set(e, 0, 1, 1);
      global_code = 0;
      global_shift = 0;
      for (int n = 0; n < 4; n++) begin
        h_lane_control[n].set(e, 0, 1, 1);
        lane_settings[n] = '{default: 0};
        pass_end_edge[n] = -1;
        h_reference_amplitude[n].set(e, 0, 1, 1);
        h_setpoint[n].set(e, 0, 1, 1);
        h_pass_count[n].set(e, 0, 1, 1);
        h_nco_step[n].set(e, 0, 1, 1);
        h_filled[n].set(e, 0, 1, 4);
        h_fifo_error[n].set(e, 0, 1, 4);
        h_frozen[n].set(e, 0, 1, 1);
        h_neutral[n].set(e, 0, 1, 1);
        for (int j = 1; j < 4; j++) h_coefficient[n][j].set(e, 0, 1, 1);
        for (int k = 0; k < TAPS / 2; k++) begin
          h_tap[n][k].set(e, 0, 1, 1);
          tap_value[n][k] = 0;
        end
        // capture entries are unknown until written again, tables until the neutral write
        for (int k = 0; k < 256; k++) begin
          h_table[n][k].forget(e, 1, 1);
          h_capture[n][k].forget(e, 1, 1);
        end
        nco_register[n] = 0;
        transfer_q[n].delete();
        race_q[n].delete();
      end
      uncertain_q.delete();
    endfunction

    function void dsp_reset_event(bit level, logic ready);
      reset_interval_t r;
      if (!level && dsp_level !== 1'b0) begin
        dsp_level = 0;
        r.fall_dsp = dsp_edge;
        r.fall_fab = fab_edge;
        r.rise_dsp = FAR;
        r.rise_fab = FAR;
        dsp_resets.push_back(r);
        ready_before_fall = ready;
        for (int n = 0; n < 4; n++) hold_slice(n, 1);
        clear_dsp_registers(dsp_edge + 2);
      end
      else if (level && dsp_level !== 1'b1) begin
        dsp_level = 1;
        dsp_resets[$].rise_dsp = dsp_edge;
        dsp_resets[$].rise_fab = fab_edge;
        for (int n = 0; n < 4; n++) begin
          engine[n].reset();
          lane_settings[n] = '{default: 0};
          pass_end_edge[n] = -1;
          sync_settings(n);
          setpoint[n] = 0;
          for (int k = 0; k < 256; k++) begin
            table_shadow[n][k] = 0;
            h_table[n][k].set(dsp_edge + 3 + k, 0, 6, 12);
          end
          h_neutral[n].set(dsp_edge + 259, 1, 8, 16);
          if (adc_level[n]) restart_slice(n);
        end
      end
    endfunction

    function void fab_reset_event(bit level);
      reset_interval_t r;
      if (!level && fab_level !== 1'b0) begin
        fab_level = 0;
        r.fall_dsp = dsp_edge;
        r.fall_fab = fab_edge;
        r.rise_dsp = FAR;
        r.rise_fab = FAR;
        fab_resets.push_back(r);
      end
      else if (level && fab_level !== 1'b1) begin
        fab_level = 1;
        fab_resets[$].rise_dsp = dsp_edge;
        fab_resets[$].rise_fab = fab_edge;
      end
    endfunction

    function void adc_reset_event(int n, bit level);
      if (!level && adc_level[n] !== 1'b0) begin
        adc_level[n] = 0;
        if (dsp_level) begin
          hold_slice(n, 4);
          pass_end_edge[n] = dsp_edge + 6;
        end
        h_adc_reset[n].set(dsp_edge, 1, 0, 4);
        h_filled[n].set(dsp_edge, 0, 0, 6);
        h_fifo_error[n].set(dsp_edge, 0, 0, 4);
      end
      else if (level && adc_level[n] !== 1'b1) begin
        adc_level[n] = 1;
        h_adc_reset[n].set(dsp_edge, 0, 0, 4);
        if (dsp_level) restart_slice(n);
      end
    endfunction

    function void ahb_issue(ahb_request_t q, ahb_response_t x);
      decoded_t d = decode(q.address, TAPS);
      race_t r;
      if (!q.select || q.trans != 2'b10 || !q.write || d.kind != R_TABLE || q.size != 2) return;
      r.entry = d.index;
      r.old_word = engine[d.slice].table_mem[d.index];
      r.new_word = q.wdata;
      r.low = x.address_dsp;
      r.high = FAR;
      race_q[d.slice].push_back(r);
    endfunction

    // 0 must be OKAY, 1 must be ERROR, 2 either
    function int required_response(ahb_request_t q, ahb_response_t x, bit bad, bit on_dsp, output bit in_flight);
      bit must = bad;
      bit maybe = 0;
      in_flight = 0;
      foreach (fab_resets[i]) begin
        if (x.address_fab >= fab_resets[i].fall_fab + 3 && x.address_fab <= fab_resets[i].rise_fab + 2) must = 1;
        else if (x.address_fab >= fab_resets[i].fall_fab + 1 && x.address_fab <= fab_resets[i].fall_fab + 2) maybe = 1;
        else if (x.address_fab <= fab_resets[i].fall_fab && x.response_fab > fab_resets[i].fall_fab) begin
          // still waiting when the synchronized reset reaches the slave, so the master gets ERROR
          if (x.response_fab >= fab_resets[i].fall_fab + 4) must = 1;
          else maybe = 1;
          in_flight = 1;
        end
      end
      foreach (dsp_resets[i]) begin
        if (!on_dsp) begin
          if (x.address_dsp <= dsp_resets[i].rise_dsp + 3 && x.response_dsp >= dsp_resets[i].fall_dsp + 1) maybe = 1;
        end
        else if (x.address_dsp <= dsp_resets[i].rise_dsp + 1 && x.response_dsp >= dsp_resets[i].fall_dsp + 5
                 && x.address_fab <= dsp_resets[i].rise_fab) must = 1;
        else if (x.address_dsp <= dsp_resets[i].rise_dsp + 3 && x.response_dsp >= dsp_resets[i].fall_dsp + 1) maybe = 1;
        if (on_dsp && x.address_fab >= dsp_resets[i].rise_fab + 1 && x.address_fab <= dsp_resets[i].rise_fab + 4) maybe = 1;
      end
      if (must) return 1;
      if (maybe) return 2;
      return 0;
    endfunction

    function bit bit_seen(value_history h, longint low, longint high, logic v);
      return h.seen(low, high, {31'd0, v});
    endfunction

    function void check_read(ahb_request_t q, ahb_response_t x);
      decoded_t d = decode(q.address, TAPS);
      longint low = x.address_dsp - 2;
      longint high = x.response_dsp;
      logic [31:0] data = x.rdata;
      bit good = 1;
      int n = d.slice;
      string what = $sformatf("read 0x%04h", q.address);

      foreach (uncertain_q[i]) begin
        if (uncertain_q[i].address == q.address) begin
          checks++;
          if (!uncertain_q[i].old_free && data !== uncertain_q[i].old_value && data !== uncertain_q[i].new_value)
            fail($sformatf("%s after an interrupted write: 0x%0h is neither 0x%0h nor 0x%0h", what, data,
                           uncertain_q[i].old_value, uncertain_q[i].new_value));
          set_value(q.address, x.response_dsp, data);
          uncertain_q.delete(i);
          return;
        end
      end

      checks++;
      case (d.kind)
        R_ID: good = data == ID_VALUE;
        R_ENGINE_CONTROL: good = h_engine_control.seen(low, high, data);
        R_STATUS: begin
          good = data[31:20] == 0;
          for (int s = 0; s < 4; s++) begin
            if (!bit_seen(h_neutral[s], low, high, data[s])) good = 0;
            if (!bit_seen(h_filled[s], low, high, data[4 + s])) good = 0;
            if (!bit_seen(h_adc_reset[s], low, high, data[8 + s])) good = 0;
            if (!bit_seen(h_fifo_error[s], low, high, data[12 + s])) good = 0;
            if (!bit_seen(h_frozen[s], low, high, data[16 + s])) good = 0;
          end
        end
        R_REFERENCE_AMPLITUDE: good = h_reference_amplitude[n].seen(low, high, data);
        R_SETPOINT: good = h_setpoint[n].seen(low, high, data);
        R_PASS_COUNT: good = h_pass_count[n].seen(low, high, data);
        R_COEFFICIENT: good = h_coefficient[n][d.index].seen(low, high, data);
        R_LANE_CONTROL: good = h_lane_control[n].seen(low, high, data);
        R_NCO_STEP: good = h_nco_step[n].seen(low, high, data);
        R_SLICE_STATUS: good = data[31:3] == 0 && bit_seen(h_filled[n], low, high, data[0])
                               && bit_seen(h_adc_reset[n], low, high, data[1]) && bit_seen(h_fifo_error[n], low, high, data[2]);
        R_TAP: good = h_tap[n][d.index].seen(low, high, data);
        R_TABLE: good = h_table[n][d.index].seen(low, high, data);
        R_CAPTURE: begin
          good = h_capture[n][d.index].seen(low, high, data);
        end
        default: good = 0;
      endcase
      if (!good) fail($sformatf("%s (%s slice %0d index %0d) returned 0x%08h", what, d.kind.name(), n, d.index, data));
    endfunction

    function value_history writable_history(int address);
      decoded_t d = decode(address, TAPS);
      case (d.kind)
        R_ENGINE_CONTROL: return h_engine_control;
        R_LANE_CONTROL: return h_lane_control[d.slice];
        R_REFERENCE_AMPLITUDE: return h_reference_amplitude[d.slice];
        R_NCO_STEP: return h_nco_step[d.slice];
        R_TAP: return h_tap[d.slice][d.index];
        R_TABLE: return h_table[d.slice][d.index];
        default: return null;
      endcase
    endfunction

    function void set_value(int address, longint e, logic [31:0] v);
      value_history h = writable_history(address);
      if (h != null) h.set(e, v, 0, 0);
    endfunction

    function void forget_value(int address, longint e);
      value_history h = writable_history(address);
      if (h != null) h.forget(e);
    endfunction

    function void apply_write(ahb_request_t q, ahb_response_t x);
      decoded_t d = decode(q.address, TAPS);
      longint e = x.response_dsp;
      int early = int'(x.response_dsp - x.address_dsp);
      int n = d.slice;
      logic [31:0] v = q.wdata;
      for (int i = uncertain_q.size() - 1; i >= 0; i--) if (uncertain_q[i].address == q.address) uncertain_q.delete(i);
      case (d.kind)
        R_ENGINE_CONTROL: begin
          global_code = v[6:4];
          global_shift = v[11:8];
          for (int s = 0; s < 4; s++) begin
            lane_settings[s].enable = v[s];
            lane_settings[s].code = v[6:4];
            lane_settings[s].shift = v[11:8];
            h_lane_control[s].set(e, lane_control_word(s), early, 2);
            sync_settings(s);
          end
          h_engine_control.set(e, engine_control_word(), early, 2);
        end
        R_LANE_CONTROL: begin
          lane_settings[n].enable = v[0];
          lane_settings[n].code = v[6:4];
          lane_settings[n].shift = v[11:8];
          h_lane_control[n].set(e, lane_control_word(n), early, 2);
          h_engine_control.set(e, engine_control_word(), early, 2);
          sync_settings(n);
        end
        R_REFERENCE_AMPLITUDE: begin
          h_reference_amplitude[n].set(e, v & 32'hFFFF, early, 2);
          lane_settings[n].a_ref = v[15:0];
          sync_settings(n);
        end
        R_NCO_STEP: begin
          h_nco_step[n].set(e, v, early, 2);
          nco_register[n] = v;
        end
        R_TAP: begin
          tap_value[n][d.index] = sext(v[17:0], 18);
          h_tap[n][d.index].set(e, tap_value[n][d.index], early, 2);
          foreach (tracks[n][i]) configure_model(tracks[n][i].model, n);
        end
        R_TABLE: begin
          engine[n].table_mem[d.index] = v;
          table_shadow[n][d.index] = v;
          h_table[n][d.index].set(e, v, early, 2);
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] current_value(int address);
      value_history h = writable_history(address);
      return (h != null) ? h.now() : 0;
    endfunction

    function bit current_known(int address);
      value_history h = writable_history(address);
      return h != null && h.known();
    endfunction

    // ACCESS TIME

    // Wait states of a served access in functional mode, away from any reset and the neutral-table write.
    // Lanes 0 and 3 sit two stations out, which adds one clk_fab cycle to every access that a station answers.
    function void access_time(ahb_request_t q, output int low, output int high);
      decoded_t d = decode(q.address, TAPS);
      int far = (d.slice == 0 || d.slice == 3) ? 1 : 0;
      case (d.kind)
        R_ENGINE_CONTROL: low = q.write ? 5 : 4;
        R_STATUS: low = 5;
        R_REFERENCE_AMPLITUDE, R_SETPOINT, R_PASS_COUNT, R_COEFFICIENT, R_LANE_CONTROL: low = 4 + far;
        R_NCO_STEP, R_SLICE_STATUS, R_TAP: low = 5 + far;
        R_TABLE: low = (q.write ? 5 : 6) + far;
        R_CAPTURE: low = 6 + far;
        default: low = 0;
      endcase
      // a table access may meet a chunk write, up to four clk_dsp cycles
      high = (d.kind == R_TABLE) ? low + 2 : low;
    endfunction

    // A table access that the neutral-table write can hold up
    function bit in_neutral_write(ahb_request_t q, ahb_response_t x);
      decoded_t d = decode(q.address, TAPS);
      if (d.kind != R_TABLE) return 0;
      foreach (dsp_resets[i])
        if (x.address_dsp >= dsp_resets[i].fall_dsp && x.address_dsp <= dsp_resets[i].rise_dsp + 280) return 1;
      return 0;
    endfunction

    function void check_access_time(ahb_request_t q, ahb_response_t x, bit bad, int need);
      int low;
      int high;
      bit neutral = in_neutral_write(q, x);
      string what = $sformatf("%s 0x%04h", q.write ? "write" : "read", q.address);
      access_time(q, low, high);
      checks++;
      if (test_mode) begin
        if (!neutral && x.waits > 17) fail($sformatf("%s took %0d wait states in test mode, limit 17", what, x.waits));
      end
      else if (bad) begin
        if (x.waits != 0) fail($sformatf("%s refused after %0d wait states, expected none", what, x.waits));
      end
      else if (neutral) begin
        if (x.waits > 142) fail($sformatf("%s in the neutral-table write took %0d wait states, limit 142", what, x.waits));
      end
      else if (need == 0) begin
        if (x.waits < low || x.waits > high)
          fail($sformatf("%s took %0d wait states, access time %0d to %0d", what, x.waits, low, high));
      end
      else if (x.waits > high) fail($sformatf("%s cut by a reset took %0d wait states, access time at most %0d", what, x.waits, high));
    endfunction

    function void ahb_complete(ahb_request_t q, ahb_response_t x);
      decoded_t d = decode(q.address, TAPS);
      bit bad;
      bit in_flight;
      int need;
      uncertain_t u;
      string what;

      checks++;
      if (!q.select || q.trans[1] == 0) begin
        if (x.error || x.waits != 0) fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
        return;
      end

      bad = q.size != 3'd2 || q.address[1:0] != 0 || d.kind == R_UNMAPPED || (q.write && !d.writable);
      need = required_response(q, x, bad, d.kind != R_ID, in_flight);
      what = $sformatf("%s 0x%04h size %0d", q.write ? "write" : "read", q.address, q.size);
      if (need == 1 && !x.error)
        fail($sformatf("%s got OKAY, expected ERROR (address phase at clk_dsp edge %0d, response at %0d; rst_dsp_n fell after edge %0d, rose after %0d)",
                       what, x.address_dsp, x.response_dsp, dsp_resets[$].fall_dsp, dsp_resets[$].rise_dsp));
      if (need == 0 && x.error) fail($sformatf("%s got ERROR, expected OKAY", what));
      check_access_time(q, x, bad, need);

      if (q.write && d.kind == R_TABLE && !bad) begin
        foreach (race_q[d.slice][i]) if (race_q[d.slice][i].high == FAR) begin
          race_q[d.slice][i].high = x.response_dsp;
          if (x.error) race_q[d.slice][i].new_word = race_q[d.slice][i].old_word;
        end
      end

      if (!x.error && q.write && dsp_resets[$].fall_dsp <= x.response_dsp && x.address_dsp <= dsp_resets[$].rise_dsp + 3) begin
        // served across a clk_dsp reset, so the register holds either its reset value or the new one
        u.address = q.address;
        u.old_value = 0;
        u.old_free = 0;
        apply_write(q, x);
        u.new_value = current_value(q.address);
        forget_value(q.address, x.response_dsp);
        uncertain_q.push_back(u);
      end
      else if (!x.error) begin
        if (q.write) apply_write(q, x);
        else check_read(q, x);
      end
      else if (q.write && in_flight && !bad) begin
        u.address = q.address;
        u.old_value = current_value(q.address);
        u.old_free = !current_known(q.address);
        apply_write(q, x);
        u.new_value = current_value(q.address);
        uncertain_q.push_back(u);
      end
    endfunction

    // The slice's results are not predicted until its next reset
    function void untrack(int n);
      h_filled[n].forget(dsp_edge);
      tracks[n].delete();
      locked[n] = 0;
      slice_state[n] = UNTRACKED;
      last_result_edge[n] = -1;
    endfunction

    function bit passes_done(bit [3:0] slices);
      for (int n = 0; n < 4; n++) if (slices[n] && engine[n].pass_count < 1) return 0;
      return 1;
    endfunction
  endclass

endpackage
