# CLOCKS
# clk_fab is divided from clk_dsp's source and edge-aligned, so the two are timed as synchronous.
create_clock -name clk_dsp -period 7.5 [get_ports clk_dsp]
create_clock -name clk_fab -period 15.0 [get_ports clk_fab]
foreach slice {0 1 2 3} {
  create_clock -name clk_adc$slice -period 10.0 [get_ports clk_adc$slice]
}
set_clock_uncertainty -setup 0.225 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.45 [get_clocks clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks clk_adc*]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes pass the functional clocks and scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
# Left out when the block's timing views are written, since a clock's driver is counted into every arc of a view
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_dsp clk_fab clk_adc0 clk_adc1 clk_adc2 clk_adc3}]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}]

source /opt/signoff/sdc.tcl

# ADC INTERFACE
# Forwarded with its clock, so counted from the clk_adc pin
foreach slice {0 1 2 3} {
  set adc_inputs [get_ports "adc${slice}_pulse\[*\] adc${slice}_reference\[*\]"]
  set_input_delay -clock clk_adc$slice -max 4.5 $adc_inputs
  set_input_delay -clock clk_adc$slice -min 1.0 $adc_inputs
}

# RESETS
# Every reset pin is asynchronous and enters through synchronizers, so it is bounded to one clk_dsp period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_fab_n rst_adc*_n}]
# Asynchronous resets, so their hold is not a timed path
set_false_path -hold -from [get_ports {rst_dsp_n rst_fab_n rst_adc*_n}]

# CROSSINGS
# rst_dsp_n, synchronized in the top, enters each slice's clk_adc reset synchronizer, so paths from the register that
# drives the slices' rst_dsp_n pins are bounded to one clk_dsp period where clk_adc captures them. The register is
# found from the pins, and their clk_dsp check stays synchronous.
set slice_reset_source [get_fanin -to [get_pins u_slice*/rst_dsp_n] -startpoints_only -flat]
set_max_delay 7.5 -ignore_clock_latency -from $slice_reset_source -to [get_clocks clk_adc*]
# A synchronizer's asynchronous clear, so its removal against clk_adc is not a timed path
set_false_path -hold -from $slice_reset_source -to [get_clocks clk_adc*]

# REGISTER PORT
set fab_outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 7.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.5 $ahb_inputs
set_output_delay {*}$fab_outside -max 7.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.5 $ahb_outputs

# LOOP PORT
set loop_outside [at_mean_arrival clk_dsp]
set loop_inputs [get_ports {loop_setpoint_valid loop_setpoint_slice[*] loop_setpoint_phase[*]}]
set loop_outputs [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}]
set_input_delay {*}$loop_outside -max 4.9 $loop_inputs
set_input_delay {*}$loop_outside -min 0.3 $loop_inputs
set_output_delay {*}$loop_outside -max 4.9 $loop_outputs
set_output_delay {*}$loop_outside -min -0.3 $loop_outputs

# SCAN PORTS
# Each chain's ports are timed on its own clock; bits 4N+3 belong to slice N's clk_adc chain.
set top_dsp_scan_bits {}
foreach slice {0 1 2 3} {
  set base [expr {4 * $slice}]
  set dsp_bits {}
  foreach offset {0 1 2} {
    lappend dsp_bits [expr {$base + $offset}]
  }
  set adc_bit [expr {$base + 3}]
  set adc_outside [at_mean_arrival clk_adc$slice]
  set_input_delay {*}$adc_outside -max 2.0 [get_ports "scan_in\[$adc_bit\]"]
  set_input_delay {*}$adc_outside -min 1.0 [get_ports "scan_in\[$adc_bit\]"]
  set_output_delay {*}$adc_outside -max 5.0 [get_ports "scan_out\[$adc_bit\]"]
  set_output_delay {*}$adc_outside -min 0.0 [get_ports "scan_out\[$adc_bit\]"]
  lappend top_dsp_scan_bits {*}$dsp_bits
}
lappend top_dsp_scan_bits 16 17 18
set dsp_scan_in {}
set dsp_scan_out {}
foreach bit $top_dsp_scan_bits {
  lappend dsp_scan_in "scan_in\[$bit\]"
  lappend dsp_scan_out "scan_out\[$bit\]"
}
# In functional mode the tester holds the scan pins, so a budget of 2.0 ns outside leaves the 3 mm from the west
# edge to slices 2 and 3 inside the cycle.
set_input_delay {*}$loop_outside -max 2.0 [get_ports $dsp_scan_in]
set_input_delay {*}$loop_outside -min 0.3 [get_ports $dsp_scan_in]
set_output_delay {*}$loop_outside -max 2.0 [get_ports $dsp_scan_out]
set_output_delay {*}$loop_outside -min 0.0 [get_ports $dsp_scan_out]
set_input_delay {*}$fab_outside -max 7.5 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_outside -min 0.5 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_outside -max 7.5 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[19]}]
