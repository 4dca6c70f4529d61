{
  "top": "phase_slice",
  "files": [
    "rtl/pkg/phase_detector_pkg.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/clock_mux.sv",
    "rtl/wrappers/sram_1p_256x64.sv",
    "rtl/wrappers/sram_2p_256x32.sv",
    "rtl/wrappers/synchronizer.sv",
    "rtl/slice/adc_capture.sv",
    "rtl/slice/ampm_corrector.sv",
    "rtl/slice/capture_fifo.sv",
    "rtl/slice/cic_decimator.sv",
    "rtl/slice/compensation_filter.sv",
    "rtl/slice/cordic.sv",
    "rtl/slice/cordic_datapath.sv",
    "rtl/slice/iq_demodulator.sv",
    "rtl/slice/phase_slice.sv",
    "rtl/slice/sine_table.sv",
    "rtl/slice/slice_registers.sv",
    "rtl/slice/slice_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_adc", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_adc_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/phase_slice.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
