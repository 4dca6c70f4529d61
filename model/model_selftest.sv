module model_selftest;
  import phase_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real CORDIC_GAIN = 1.6467602;

  int passed = 0;
  int failed = 0;
  int unsigned random_state = 32'h1234_5678;

  // CHECKS

  function automatic void check(string name, bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void check_equal(string name, int got, int expected);
    if (got == expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_near(string name, int got, int expected, int tolerance);
    if (got >= expected - tolerance && got <= expected + tolerance) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d within %0d", name, got, expected, tolerance);
    end
  endfunction

  function automatic void check_word(string name, logic [31:0] got, logic [31:0] expected);
    if (got === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic int phase_difference(int a, int b);
    return int'(sext(longint'(a) - longint'(b), 16));
  endfunction

  function automatic int next_random(int range);
    random_state = random_state * 1664525 + 1013904223;
    return int'((random_state >> 8) % range);
  endfunction

  function automatic real magnitude_of(real v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int value_of(logic [31:0] word);
    return int'(sext(longint'(word[15:0]), 16));
  endfunction

  function automatic int slope_of(logic [31:0] word);
    return int'(sext(longint'(word[31:16]), 16));
  endfunction

  // SINE TABLE

  task automatic test_sine();
    int symmetric = 1;
    int nonzero = 1;
    real radius;
    real worst = 0;
    build_constants();

    check_equal("S(0)", sine_table[0], 101);
    check_equal("S(255)", sine_table[255], 32767);
    check_equal("sin(0)", nco_sine(0), 101);
    check_equal("cos(0)", nco_cosine(0), 32767);
    check_equal("sin(256)", nco_sine(256), 32767);
    check_equal("sin(512)", nco_sine(512), -101);
    check_equal("sin(1023)", nco_sine(1023), -101);

    for (int p = 0; p < 1024; p++) begin
      if (nco_sine(p) != nco_sine((1023 - p + 512) & 1023)) symmetric = 0;
      if (nco_sine((p + 512) & 1023) != -nco_sine(p)) symmetric = 0;
      if (nco_sine(p) == 0) nonzero = 0;
      radius = $sqrt(real'(nco_sine(p)) ** 2 + real'(nco_cosine(p)) ** 2);
      if (magnitude_of(radius - 32767.0) > worst) worst = magnitude_of(radius - 32767.0);
    end
    check("sine symmetry", symmetric == 1);
    check("no zero entry", nonzero == 1);
    check("sine and cosine on the circle", worst < 1.5);
  endtask

  // CORDIC

  task automatic test_cordic_vector(string name, int x, int y, int expected_phase, real length);
    int phase;
    int magnitude;
    cordic(x, y, phase, magnitude);
    check_near({name, " phase"}, expected_phase + phase_difference(phase, expected_phase), expected_phase, 2);
    check_near({name, " amplitude"}, magnitude, $rtoi(length * CORDIC_GAIN + 0.5), 4);
  endtask

  task automatic test_cordic();
    int angles[16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    int phase;
    int magnitude;
    build_constants();
    foreach (angles[i]) check_equal($sformatf("a_%0d", i), cordic_angle[i], angles[i]);

    test_cordic_vector("east", 30000, 0, 0, 30000.0);
    test_cordic_vector("north", 0, 30000, 16384, 30000.0);
    test_cordic_vector("west", -30000, 0, 32768, 30000.0);
    test_cordic_vector("south", 0, -30000, 49152, 30000.0);
    test_cordic_vector("north east", 20000, 20000, 8192, 20000.0 * $sqrt(2.0));
    test_cordic_vector("south west", -20000, -20000, 40960, 20000.0 * $sqrt(2.0));
    test_cordic_vector("south east", 20000, -20000, 57344, 20000.0 * $sqrt(2.0));
    test_cordic_vector("north west", -20000, 20000, 24576, 20000.0 * $sqrt(2.0));

    // amplitude saturates above about 39800
    cordic(-131072, -131072, phase, magnitude);
    check_near("full scale phase", phase, 40960, 2);
    check_equal("saturated amplitude", magnitude, 65535);
    cordic(0, 131071, phase, magnitude);
    check_near("full scale north phase", phase, 16384, 2);
    check_equal("saturated north amplitude", magnitude, 65535);
    cordic(0, 0, phase, magnitude);
    check_equal("zero vector amplitude", magnitude, 0);
  endtask

  // CIC AND FILTER

  task automatic test_dc();
    slice_model slice = new(32);
    block_result_t r;
    int expected[4] = '{15999, 49, -12000, -37};
    int first_valid = -1;
    int blocks = 0;

    // half taps on the outer pair
    slice.tap[0] = 1 << 16;
    for (int n = 0; n < 64 * 40; n++) begin
      if (!slice.push_sample(4000, -3000, r)) continue;
      check_equal($sformatf("block index %0d", blocks), r.block, blocks);
      blocks++;
      if (r.valid && first_valid < 0) first_valid = r.block;
      if (r.block == 2) check("block 2 still filling", slice.cic_out[0] < expected[0]);
      if (r.block == 3) begin
        foreach (expected[c]) check_equal($sformatf("CIC DC channel %0d", c), slice.cic_out[c], expected[c]);
        check_equal("filter before fill", slice.filter_out[0], 7999);
        check_equal("filter before fill, negative", slice.filter_out[2], -6000);
      end
      if (r.block == 39) begin
        foreach (expected[c]) check_equal($sformatf("CIC DC late channel %0d", c), slice.cic_out[c], expected[c]);
        foreach (expected[c]) check_equal($sformatf("unity filter channel %0d", c), slice.filter_out[c], expected[c]);
        check_near("DC pulse phase", r.phi_pulse, 32, 1);
        check_near("DC reference phase", r.phi_reference, 32768 + 32, 1);
        check_near("DC amplitude", r.amplitude, $rtoi(15999.0 * CORDIC_GAIN), 4);
      end
    end
    check_equal("blocks formed", blocks, 40);
    check_equal("first valid block", first_valid, 34);

    // largest tap on the outer pair nearly doubles the settled value
    slice.reset();
    slice.tap[0] = (1 << 17) - 1;
    for (int n = 0; n < 64 * 40; n++) begin
      if (slice.push_sample(4000, -3000, r) && r.block == 39)
        check_equal("outer pair sum", slice.filter_out[0], 2 * expected[0] - 1);
    end

    // 2^17 is minus one in 18 bits
    slice.reset();
    slice.tap[0] = 1 << 17;
    for (int n = 0; n < 64 * 40; n++) begin
      if (slice.push_sample(4000, -3000, r) && r.block == 39)
        check_equal("tap sign bit", slice.filter_out[0], -2 * expected[0]);
    end

    // centre pair
    slice.reset();
    slice.tap[0] = 0;
    slice.tap[15] = 1 << 16;
    for (int n = 0; n < 64 * 40; n++) begin
      if (slice.push_sample(4000, -3000, r) && r.block == 39)
        check_equal("centre pair", slice.filter_out[1], expected[1]);
    end
  endtask

  // TONE AT A QUARTER OF NYQUIST

  task automatic test_tone();
    slice_model slice = new(24);
    engine_model engine = new();
    block_result_t r;
    int capture_phase;
    int result_phase;
    int results = 0;
    real offset = PI / 6.0;

    slice.nco_step = 32'h2000_0000;
    slice.tap[11] = 1 << 16;
    for (int n = 0; n < 64 * 40; n++) begin
      if (!slice.push_sample($rtoi($floor(6000.0 * $cos(2.0 * PI * n / 8.0 - offset) + 0.5)),
                             $rtoi($floor(6000.0 * $cos(2.0 * PI * n / 8.0) + 0.5)), r)) continue;
      if (!r.valid) continue;
      engine.process_result(r.amplitude, r.phi_pulse, r.phi_reference, 1000, capture_phase, result_phase);
      results++;
      check_near("tone capture phase", capture_phase, 5461, 3);
      check_equal("tone result phase", result_phase, wrap16(longint'(capture_phase) - 1000));
      check_near("tone amplitude", r.amplitude, $rtoi(3000.0 * 32767.0 / 8192.0 * CORDIC_GAIN), 8);
    end
    check_equal("tone results", results, 40 - 26);
  endtask

  // CORRECTION

  task automatic test_correction();
    check_equal("positive slope", table_correction({16'd256, 16'd10}, 32'h1280), 138);
    check_equal("negative slope", table_correction({-16'sd3, -16'sd5}, 32'h12FF), -8);
    check_equal("full scale", table_correction({16'h7FFF, 16'h7FFF}, 32'h00FF), 65406);
    check_equal("zero fraction", table_correction({16'h7FFF, 16'h0003}, 32'hFF00), 3);
  endtask

  // HORNER TABLE

  task automatic test_horner();
    engine_model engine = new();

    engine.a_ref = 32768;
    engine.c_new[1] = 65536;
    engine.build_table();
    check_equal("linear v(0)", value_of(engine.rewrite_mem[0]), -128);
    check_equal("linear v(128)", value_of(engine.rewrite_mem[128]), 0);
    check_equal("linear v(255)", value_of(engine.rewrite_mem[255]), 127);
    check_equal("linear slope 0", slope_of(engine.rewrite_mem[0]), 1);
    check_equal("linear slope 255", slope_of(engine.rewrite_mem[255]), 1);

    engine.c_new[1] = 0;
    engine.c_new[2] = 1 << 22;
    engine.build_table();
    check_equal("square v(0)", value_of(engine.rewrite_mem[0]), 4096);
    check_equal("square v(128)", value_of(engine.rewrite_mem[128]), 0);
    check_equal("square v(255)", value_of(engine.rewrite_mem[255]), 4032);
    check_equal("square slope 255", slope_of(engine.rewrite_mem[255]), slope_of(engine.rewrite_mem[254]));

    engine.a_ref = 256 * 77;
    engine.c_new[1] = 123456;
    engine.c_new[2] = -2345678;
    engine.c_new[3] = 3456789;
    engine.build_table();
    check_equal("zero at A_ref", value_of(engine.rewrite_mem[77]), 0);
    check("nonzero away from A_ref", value_of(engine.rewrite_mem[200]) != 0);
    check_equal("correction at A_ref", table_correction(engine.rewrite_mem[77], 256 * 77), 0);
  endtask

  // PASS SEQUENCING

  task automatic test_pass();
    engine_model engine = new();
    int capture_phase;
    int result_phase;
    int delay;
    int pointer;
    logic [31:0] old_table[256];

    check_equal("fit length code 0", fit_length_from_code(0), 16);
    check_equal("fit length code 4", fit_length_from_code(4), 256);
    check_equal("fit length code 7", fit_length_from_code(7), 256);

    engine.enable = 1;
    engine.fit_length = fit_length_from_code(0);
    engine.step_shift = 0;
    engine.a_ref = 32768;
    delay = 3 * 16 / 4 + 4;

    // phase rising with amplitude
    for (int n = 0; n < 16; n++) begin
      engine.process_result((n % 2 == 1) ? 49152 : 16384, (n % 2 == 1) ? 200 : 0, 0, 0, capture_phase, result_phase);
      check_word("captured word", engine.capture_mem[n], (n % 2 == 1) ? {16'd49152, 16'd200} : {16'd16384, 16'd0});
      check("not frozen before L", engine.frozen == (n == 15));
    end
    check_equal("capture count at freeze", engine.capture_count, 16);
    check("fit moved c1", engine.c_new[1] > 0);
    check_equal("c1 kept until chunk 0", engine.c[1], 0);
    check("new table differs", engine.rewrite_mem[0] != 0);
    foreach (old_table[k]) old_table[k] = engine.table_mem[k];
    pointer = engine.write_pointer;

    // a new fit length written during the pass acts from the next pass
    engine.fit_length = fit_length_from_code(4);

    // old table until chunk 0
    for (int m = 1; m < delay; m++) engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check_equal("result r_f+K uses old table", capture_phase, 500);
    check_word("chunk 0 written after r_f+K", engine.table_mem[3], engine.rewrite_mem[3]);
    check_equal("c1 taken with chunk 0", engine.c[1], engine.c_new[1]);
    check_word("chunk 1 not yet written", engine.table_mem[4], old_table[4]);
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check_equal("result r_f+K+1 sees chunk 0", capture_phase, wrap16(500 - longint'(value_of(engine.rewrite_mem[0]))));
    check_word("chunk 1 written after r_f+K+1", engine.table_mem[7], engine.rewrite_mem[7]);

    // rest of the rewrite
    for (int j = 2; j < 63; j++) engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check("still frozen before last chunk", engine.frozen == 1);
    check_equal("pass count before end", engine.pass_count, 0);
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check("resumed after last chunk", engine.frozen == 0);
    engine.fit_length = fit_length_from_code(0);
    check_equal("pass count", engine.pass_count, 1);
    check_equal("count restarts", engine.capture_count, 0);
    check_equal("no capture while frozen", engine.write_pointer, pointer);
    foreach (old_table[k]) check_word($sformatf("table entry %0d", k), engine.table_mem[k], engine.rewrite_mem[k]);
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check_equal("first result of next count", engine.capture_count, 1);
    check_equal("pointer moves again", engine.write_pointer, (pointer + 1) & 255);

    // setpoint transfer and slice reset restart the count
    engine.setpoint_transfer();
    check_equal("setpoint restarts count", engine.capture_count, 0);
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    engine.slice_reset();
    check_equal("slice reset restarts count", engine.capture_count, 0);

    // a slice reset ends a pass after chunk 2, and one before chunk 0
    for (int n = 0; n < 16; n++) engine.process_result(16384 + 2048 * n, 40 * n, 0, 0, capture_phase, result_phase);
    check("frozen again", engine.frozen == 1);
    for (int m = 0; m < delay + 2; m++) engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    foreach (old_table[k]) old_table[k] = engine.table_mem[k];
    engine.slice_reset();
    check("reset ends the pass", engine.frozen == 0);
    check_equal("ended pass not counted", engine.pass_count, 1);
    check_equal("ended pass takes c1 after chunk 0", engine.c[1], engine.c_new[1]);
    pointer = engine.write_pointer;
    engine.process_result(0, 500, 0, 0, capture_phase, result_phase);
    check_equal("capture after the ended pass", engine.write_pointer, (pointer + 1) & 255);
    foreach (old_table[k]) check_word($sformatf("ended pass table entry %0d", k), engine.table_mem[k], old_table[k]);
    for (int n = 1; n < 16; n++) engine.process_result(16384 + 4096 * (n % 8), 90 * n, 0, 0, capture_phase, result_phase);
    check("frozen for a third pass", engine.frozen == 1);
    pointer = engine.c[1];
    engine.slice_reset();
    check_equal("pass ended before chunk 0 keeps c1", engine.c[1], pointer);

    engine.reset();
    check_word("reset table", engine.table_mem[100], 0);
    check_equal("reset coefficient", engine.c[1], 0);
    check_equal("reset pass count", engine.pass_count, 0);
  endtask

  // LMS

  function automatic real cubic(int amplitude, real c1, real c2, real c3);
    real u = (amplitude - 32768) / 65536.0;
    return (c1 * u + c2 * u * u + c3 * u * u * u) / 256.0;
  endfunction

  function automatic real table_error(engine_model engine, real c1, real c2, real c3);
    real sum = 0;
    real difference;
    for (int k = 0; k < 256; k++) begin
      difference = value_of(engine.table_mem[k]) - cubic(256 * k, c1, c2, c3);
      sum += difference * difference;
    end
    return $sqrt(sum / 256.0);
  endfunction

  task automatic run_results(engine_model engine, int count, real offset, real c1, real c2, real c3, int noise);
    int amplitude;
    int capture_phase;
    int result_phase;
    int phase;
    for (int n = 0; n < count; n++) begin
      amplitude = next_random(65536);
      phase = $rtoi($floor(offset + cubic(amplitude, c1, c2, c3) + 0.5));
      if (noise > 0) phase += next_random(2 * noise + 1) - noise;
      engine.process_result(amplitude, wrap16(longint'(phase)), 0, 0, capture_phase, result_phase);
    end
  endtask

  task automatic test_lms();
    engine_model engine = new();
    real target[4] = '{0.0, 102400.0, 204800.0, -307200.0};
    real start_error;
    real end_error;
    int maximum = 0;

    engine.enable = 1;
    engine.fit_length = 256;
    engine.step_shift = 0;
    engine.a_ref = 32768;

    // offset alone leaves the table at zero
    run_results(engine, 20 * 500, 5461.0, 0.0, 0.0, 0.0, 0);
    check("offset passes ran", engine.pass_count >= 10);
    for (int j = 1; j < 4; j++) check_equal($sformatf("offset c%0d", j), engine.c[j], 0);
    foreach (engine.table_mem[k]) if (engine.table_mem[k] != 0) maximum++;
    check_equal("offset table entries not zero", maximum, 0);

    // offset with phase noise stays near zero
    engine.reset();
    run_results(engine, 20 * 500, 5461.0, 0.0, 0.0, 0.0, 3);
    maximum = 0;
    foreach (engine.table_mem[k]) if (magnitude_of(value_of(engine.table_mem[k])) > maximum) maximum = $rtoi(magnitude_of(value_of(engine.table_mem[k])));
    check("noisy offset table near zero", maximum <= 8);
    $display("noisy offset: %0d passes, largest table value %0d", engine.pass_count, maximum);

    // cubic AM-PM is learned
    engine.reset();
    start_error = table_error(engine, target[1], target[2], target[3]);
    run_results(engine, 40 * 516, 5461.0, target[1], target[2], target[3], 0);
    end_error = table_error(engine, target[1], target[2], target[3]);
    $display("cubic: %0d passes, c = %0d %0d %0d, table error %.1f to %.1f", engine.pass_count,
             engine.c[1], engine.c[2], engine.c[3], start_error, end_error);
    for (int j = 1; j < 4; j++)
      check($sformatf("c%0d near target", j), magnitude_of(engine.c[j] - target[j]) < 0.1 * magnitude_of(target[j]));
    check("table error falls", end_error < 0.02 * start_error);
  endtask

  initial begin
    test_sine();
    test_cordic();
    test_correction();
    test_horner();
    test_dc();
    test_tone();
    test_pass();
    test_lms();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end
endmodule
