# CLOCKS
# The slice's clk_dsp tree is 1.35 ns longer than its clk_adc tree, so the top delivers scan_clk to clk_adc
# that much after clk_dsp and both trees end together. The edges carry that offset.
set adc_offset 1.35
create_clock -name scan_clk -period 40.0 [get_ports clk_dsp]
create_clock -name scan_clk_adc -period 40.0 -waveform [list $adc_offset [expr {20.0 + $adc_offset}]] [get_ports clk_adc]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk scan_clk_adc}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk scan_clk_adc}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop shifts on scan_clk and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_adc_n rst_dsp_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set scan_outside [at_mean_arrival scan_clk]
set held {clk_dsp clk_adc test_mode scan_en rst_adc_n rst_dsp_n}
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
