# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the clock muxes pass scan_clk to every tree and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while shifting.
set_case_analysis 1 [get_ports {rst_dsp_n rst_fab_n rst_adc*_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}]

source /opt/signoff/sdc.tcl

# PORTS
set scan_outside [at_mean_arrival scan_clk]
set held {scan_clk clk_dsp clk_fab clk_adc0 clk_adc1 clk_adc2 clk_adc3 test_mode scan_en rst_dsp_n rst_fab_n rst_adc0_n rst_adc1_n rst_adc2_n rst_adc3_n}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $held} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.5 $data_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
