package phase_model_pkg;

  typedef struct {
    bit valid;
    int block;
    int phi_pulse;
    int phi_reference;
    int amplitude;
  } block_result_t;

  function automatic int table_correction(logic [31:0] word, int amplitude);
    return 0;
  endfunction

  class slice_model;
    int taps;
    int unsigned nco_step;
    int tap[20];

    function new(int taps);
      this.taps = taps;
      nco_step = 0;
      foreach (tap[k]) tap[k] = 0;
      reset();
    endfunction

    function void reset();
    endfunction

    function bit push_sample(int pulse, int reference, output block_result_t r);
      r = '{default: 0};
      return 0;
    endfunction
  endclass

  class engine_model;
    bit enable;
    int fit_length;
    int step_shift;
    int a_ref;
    logic [31:0] table_mem[256];
    int c[4];
    logic [31:0] capture_mem[256];
    int write_pointer;
    int capture_count;
    bit frozen;
    int pass_count;

    function new();
      enable = 0;
      fit_length = 16;
      step_shift = 0;
      a_ref = 0;
      reset();
    endfunction

    function void reset();
    endfunction

    function void setpoint_transfer();
    endfunction

    function void slice_reset();
    endfunction

    function void process_result(int amplitude, int phi_pulse, int phi_reference, int setpoint,
                                 output int capture_phase, output int result_phase);
      capture_phase = 0;
      result_phase = 0;
    endfunction
  endclass

endpackage
