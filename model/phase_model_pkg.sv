package phase_model_pkg;

  typedef struct {
    bit valid;
    int block;
    int phi_pulse;      // 16-bit phase, 0 to 65535
    int phi_reference;  // 16-bit phase, 0 to 65535
    int amplitude;      // 0 to 65535
  } block_result_t;

  // CONSTANTS

  localparam real PI = 3.14159265358979323846;

  int sine_table[256];
  int cordic_angle[16];
  bit constants_built = 0;

  function automatic int round_real(real v);
    return $rtoi($floor(v + 0.5));
  endfunction

  function automatic void build_constants();
    if (constants_built) return;
    for (int i = 0; i < 256; i++) sine_table[i] = round_real(32767.0 * $sin(2.0 * PI * (i + 0.5) / 1024.0));
    for (int i = 0; i < 16; i++) cordic_angle[i] = round_real(262144.0 * $atan(1.0 / (2.0 ** i)) / (2.0 * PI));
    constants_built = 1;
  endfunction

  // ARITHMETIC

  function automatic longint sext(longint v, int n);
    return (v <<< (64 - n)) >>> (64 - n);
  endfunction

  function automatic longint sat(longint v, int n);
    longint high = (longint'(1) <<< (n - 1)) - 1;
    longint low = -(longint'(1) <<< (n - 1));
    if (v > high) return high;
    if (v < low) return low;
    return v;
  endfunction

  function automatic longint usat(longint v, int n);
    longint high = (longint'(1) <<< n) - 1;
    if (v > high) return high;
    if (v < 0) return 0;
    return v;
  endfunction

  function automatic int wrap16(longint v);
    return int'(v & 64'hFFFF);
  endfunction

  // SINE LOOKUP

  function automatic int nco_sine(int p);
    int q = (p >> 8) & 3;
    int i = p & 255;
    build_constants();
    case (q)
      0: return sine_table[i];
      1: return sine_table[255 - i];
      2: return -sine_table[i];
      default: return -sine_table[255 - i];
    endcase
  endfunction

  function automatic int nco_cosine(int p);
    return nco_sine((p + 256) & 1023);
  endfunction

  // CORDIC

  function automatic void cordic(int vector_x, int vector_y, output int phase, output int magnitude);
    longint x = sext(longint'(vector_x), 21);
    longint y = sext(longint'(vector_y), 21);
    longint z = 0;
    longint x_shifted;
    longint y_shifted;
    build_constants();

    if (x < 0) begin
      x = sext(-x, 21);
      y = sext(-y, 21);
      z = 1 << 17;
    end

    for (int i = 0; i < 16; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (y >= 0) begin
        x = sext(x + y_shifted, 21);
        y = sext(y - x_shifted, 21);
        z = (z + longint'(cordic_angle[i])) & 64'h3FFFF;
      end
      else begin
        x = sext(x - y_shifted, 21);
        y = sext(y + x_shifted, 21);
        z = (z - longint'(cordic_angle[i])) & 64'h3FFFF;
      end
    end

    phase = int'(z >> 2);
    magnitude = int'(usat(x, 16));
  endfunction

  // AM-PM CORRECTION

  function automatic int table_correction(logic [31:0] word, int amplitude);
    longint value = sext(longint'(word[15:0]), 16);
    longint slope = sext(longint'(word[31:16]), 16);
    longint fraction = longint'(amplitude[7:0]);
    return int'(value + ((slope * fraction) >>> 8));
  endfunction

  // SLICE

  class slice_model;
    int taps;
    int unsigned nco_step;
    int tap[20];

    int unsigned nco_phase;
    int sample_count;
    int block_count;
    longint integrator[4][4];   // [channel][stage], modulo 2^40
    longint comb[4][4];         // previous comb inputs, modulo 2^40
    int history[256][4];
    int cic_out[4];             // pulse_i, pulse_q, reference_i, reference_q
    int filter_out[4];

    function new(int taps);
      this.taps = taps;
      nco_step = 0;
      foreach (tap[k]) tap[k] = 0;
      build_constants();
      reset();
    endfunction

    function void reset();
      nco_phase = 0;
      sample_count = 0;
      block_count = 0;
      foreach (integrator[c, k]) integrator[c][k] = 0;
      foreach (comb[c, k]) comb[c][k] = 0;
      foreach (history[j, c]) history[j][c] = 0;
      foreach (cic_out[c]) cic_out[c] = 0;
      foreach (filter_out[c]) filter_out[c] = 0;
    endfunction

    function void integrate(int channel, int x);
      longint mask = (longint'(1) <<< 40) - 1;
      longint previous[4];
      foreach (previous[k]) previous[k] = integrator[channel][k];
      integrator[channel][0] = (previous[0] + longint'(x)) & mask;
      for (int k = 1; k < 4; k++) integrator[channel][k] = (previous[k] + previous[k - 1]) & mask;
    endfunction

    function int decimate(int channel);
      longint mask = (longint'(1) <<< 40) - 1;
      longint stage = integrator[channel][3];
      longint difference;
      for (int k = 0; k < 4; k++) begin
        difference = (stage - comb[channel][k]) & mask;
        comb[channel][k] = stage;
        stage = difference;
      end
      return int'(sext(stage >> 24, 16));
    endfunction

    function int history_word(int block, int channel);
      if (block < 0) return 0;
      return history[block % 256][channel];
    endfunction

    function int compensate(int block, int channel);
      longint accumulator = 0;
      longint coefficient;
      longint pair;
      for (int k = 0; k < taps / 2; k++) begin
        coefficient = sext(longint'(tap[k]), 18);
        pair = longint'(history_word(block - k, channel)) + longint'(history_word(block - taps + 1 + k, channel));
        accumulator += coefficient * pair;
      end
      return int'(sat(accumulator >>> 17, 18));
    endfunction

    function bit push_sample(int pulse, int reference, output block_result_t r);
      int p = int'(nco_phase >> 22);
      int sine = nco_sine(p);
      int cosine = nco_cosine(p);
      int pulse_value = int'(sext(longint'(pulse), 14));
      int reference_value = int'(sext(longint'(reference), 14));
      int product[4];
      int block;
      int reference_amplitude;
      r = '{default: 0};

      // demodulator
      product[0] = int'(sext((pulse_value * cosine) >>> 13, 16));
      product[1] = int'(sext((pulse_value * sine) >>> 13, 16));
      product[2] = int'(sext((reference_value * cosine) >>> 13, 16));
      product[3] = int'(sext((reference_value * sine) >>> 13, 16));
      nco_phase = nco_phase + nco_step;

      // integrators
      for (int c = 0; c < 4; c++) integrate(c, product[c]);
      sample_count++;
      if (sample_count % 64 != 0) return 0;

      // combs and history
      block = block_count;
      block_count++;
      for (int c = 0; c < 4; c++) begin
        cic_out[c] = decimate(c);
        history[block % 256][c] = cic_out[c];
      end

      // filter and CORDIC
      for (int c = 0; c < 4; c++) filter_out[c] = compensate(block, c);
      cordic(filter_out[0], filter_out[1], r.phi_pulse, r.amplitude);
      cordic(filter_out[2], filter_out[3], r.phi_reference, reference_amplitude);
      r.block = block;
      r.valid = block >= taps + 2;
      return 1;
    endfunction
  endclass

  // ENGINE

  function automatic int fit_length_from_code(int code);
    return 16 << ((code > 4) ? 4 : code);
  endfunction

  class engine_model;
    bit enable;
    int fit_length;
    int pass_length;              // L of the pass in progress, kept from its freeze
    int step_shift;
    int a_ref;
    logic [31:0] table_mem[256];
    int c[4];
    int c_new[4];                 // polynomial of the pass, taken into c when chunk 0 is written
    logic [31:0] capture_mem[256];
    int write_pointer;
    int capture_count;
    bit frozen;
    int pass_count;

    int d[4];
    int results_since_freeze;
    logic [31:0] rewrite_mem[256];

    function new();
      enable = 0;
      fit_length = 16;
      pass_length = 16;
      step_shift = 0;
      a_ref = 0;
      foreach (capture_mem[k]) capture_mem[k] = 'x;
      reset();
    endfunction

    function void reset();
      foreach (table_mem[k]) table_mem[k] = 0;
      foreach (rewrite_mem[k]) rewrite_mem[k] = 0;
      foreach (c[j]) c[j] = 0;
      foreach (c_new[j]) c_new[j] = 0;
      foreach (d[j]) d[j] = 0;
      write_pointer = 0;
      capture_count = 0;
      frozen = 0;
      results_since_freeze = 0;
      pass_count = 0;
    endfunction

    function void setpoint_transfer();
      capture_count = 0;
    endfunction

    // A reset of the slice ends its pass. Chunks of results seen before it are already written.
    function void slice_reset();
      capture_count = 0;
      frozen = 0;
      results_since_freeze = 0;
    endfunction

    function int pass_delay();
      return 3 * pass_length / 4 + 4;
    endfunction

    function longint basis_x(int amplitude);
      return (longint'(amplitude[15:0]) - longint'(a_ref[15:0])) >>> 1;
    endfunction

    function void fit();
      longint b[4];
      longint x;
      longint x2;
      longint psi;
      longint psi_first;
      longint e;
      longint estimate;
      logic [31:0] entry;
      int address;

      foreach (d[j]) d[j] = 0;
      for (int n = 0; n < fit_length; n++) begin
        address = (write_pointer - fit_length + n) & 255;
        entry = capture_mem[address];
        psi = longint'(entry[15:0]);
        if (n == 0) psi_first = psi;

        x = basis_x(int'(entry[31:16]));
        x2 = (x * x) >>> 15;
        if (x2 > 32767) x2 = 32767;
        b[0] = 32767;
        b[1] = x;
        b[2] = x2;
        b[3] = (x2 * x) >>> 15;

        estimate = 0;
        for (int j = 0; j < 4; j++) estimate += (longint'(d[j]) * b[j]) >>> 15;
        e = sat(sext(psi - psi_first, 16) * 256 - estimate, 24);
        for (int j = 0; j < 4; j++) d[j] = int'(sat(longint'(d[j]) + ((e * b[j]) >>> (15 + step_shift)), 24));
      end

      c_new[0] = 0;
      for (int j = 1; j < 4; j++) c_new[j] = int'(sat(longint'(c[j]) + longint'(d[j]), 24));
    endfunction

    function int polynomial(int k);
      longint x = (longint'(256 * k) - longint'(a_ref[15:0])) >>> 1;
      longint h3 = (longint'(c_new[3]) * x) >>> 15;
      longint h2 = (sat(h3 + longint'(c_new[2]), 24) * x) >>> 15;
      longint h1 = (sat(h2 + longint'(c_new[1]), 24) * x) >>> 15;
      return int'(sat(h1 >>> 8, 16));
    endfunction

    function void build_table();
      int v[256];
      int slope[256];
      for (int k = 0; k < 256; k++) v[k] = polynomial(k);
      for (int k = 0; k < 255; k++) slope[k] = int'(sat(longint'(v[k + 1]) - longint'(v[k]), 16));
      slope[255] = slope[254];
      for (int k = 0; k < 256; k++) rewrite_mem[k] = {slope[k][15:0], v[k][15:0]};
    endfunction

    function void process_result(int amplitude, int phi_pulse, int phi_reference, int setpoint,
                                 output int capture_phase, output int result_phase);
      int correction = table_correction(table_mem[(amplitude >> 8) & 255], amplitude);
      int chunk;
      capture_phase = wrap16(longint'(phi_pulse) - longint'(correction) - longint'(phi_reference));
      result_phase = wrap16(longint'(capture_phase) - longint'(setpoint));

      // pass in progress
      if (frozen) begin
        results_since_freeze++;
        chunk = results_since_freeze - pass_delay();
        if (chunk == 0) c = c_new;
        if (chunk >= 0 && chunk < 64) begin
          for (int k = 4 * chunk; k < 4 * chunk + 4; k++) table_mem[k] = rewrite_mem[k];
        end
        if (chunk == 63) begin
          frozen = 0;
          capture_count = 0;
          pass_count = (pass_count + 1) & 32'hFFFF;
        end
        return;
      end

      // capture
      capture_mem[write_pointer] = {amplitude[15:0], capture_phase[15:0]};
      write_pointer = (write_pointer + 1) & 255;
      capture_count++;

      // freeze and fit
      if (enable && capture_count >= fit_length) begin
        pass_length = fit_length;
        frozen = 1;
        results_since_freeze = 0;
        fit();
        build_table();
      end
    endfunction
  endclass

endpackage
