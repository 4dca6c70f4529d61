{
  "top": "phase_detector",
  "files": [
    "build/eco1/src/rtl/pkg/phase_detector_pkg.sv",
    "build/eco1/src/rtl/top/engine_operation_pkg.sv",
    "build/eco1/src/rtl/wrappers/clock_gate.sv",
    "build/eco1/src/rtl/wrappers/clock_mux.sv",
    "build/eco1/src/rtl/wrappers/sram_1p_256x64.sv",
    "build/eco1/src/rtl/wrappers/sram_2p_256x32.sv",
    "build/eco1/src/rtl/wrappers/synchronizer.sv",
    "build/eco1/src/rtl/slice/adc_capture.sv",
    "build/eco1/src/rtl/slice/ampm_corrector.sv",
    "build/eco1/src/rtl/slice/capture_fifo.sv",
    "build/eco1/src/rtl/slice/cic_decimator.sv",
    "build/eco1/src/rtl/slice/compensation_filter.sv",
    "build/eco1/src/rtl/slice/cordic.sv",
    "build/eco1/src/rtl/slice/cordic_datapath.sv",
    "build/eco1/src/rtl/slice/iq_demodulator.sv",
    "build/eco1/src/rtl/slice/phase_slice.sv",
    "build/eco1/src/rtl/slice/sine_table.sv",
    "build/eco1/src/rtl/slice/slice_registers.sv",
    "build/eco1/src/rtl/slice/slice_reset.sv",
    "build/eco1/src/rtl/top/ahb_slave.sv",
    "build/eco1/src/rtl/top/capture_buffer.sv",
    "build/eco1/src/rtl/top/engine_arithmetic.sv",
    "build/eco1/src/rtl/top/engine_multiplier.sv",
    "build/eco1/src/rtl/top/engine_sequencer.sv",
    "build/eco1/src/rtl/top/loop_port.sv",
    "build/eco1/src/rtl/top/phase_detector.sv",
    "build/eco1/src/rtl/top/register_bridge.sv",
    "build/eco1/src/rtl/top/register_centre.sv",
    "build/eco1/src/rtl/top/register_station.sv",
    "build/eco1/src/rtl/top/reset_synchronizer.sv",
    "build/eco1/src/rtl/top/top_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fab",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "clk_adc0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_adc1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_adc2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_adc3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phase_detector_tb",
    "files": [
      "build/eco1/src/model/phase_model_pkg.sv",
      "build/eco1/src/tb/bench_pkg.sv",
      "build/eco1/src/tb/phase_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweeps +seed=3",
      "+test=collisions +seed=4",
      "+test=setpoint +seed=5",
      "+test=adc_stop +seed=6",
      "+test=ahb +seed=7",
      "+test=test_mode +seed=8",
      "+test=saturation +seed=9",
      "+test=station_reset +seed=10",
      "+test=stopped_lane +seed=11",
      "+test=table_mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/phase_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "phase_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/phase_detector.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
