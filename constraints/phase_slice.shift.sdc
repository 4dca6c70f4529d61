# CLOCKS
# One scan_clk from the top reaches both clock ports. The top delays its clk_adc leg so that both trees end together,
# and that delay is modelled below as source latency on scan_clk_adc.
create_clock -name scan_clk -period 40.0 [get_ports clk_dsp]
create_clock -name scan_clk_adc -period 40.0 [get_ports clk_adc]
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

# CLK_ADC LEG
# The top brings scan_clk to clk_adc later than to clk_dsp by the difference of the slice's two trees, about
# 1.35 ns at the slow corner (run slice_cts_3) and 0.3 ns at the fast one without wires. In a session with one
# corner the difference is measured on the built trees. With several corners loaded the latency spans both
# figures, early at the fast one and late at the slow one, so that repair in such a session covers each corner.
set adc_offset ""
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {![catch {expr {[mean_clock_arrival scan_clk] - [mean_clock_arrival scan_clk_adc]}} measured] && $measured > 0} {
    set adc_offset $measured
  }
}
if {$adc_offset ne ""} {
  set_clock_latency -source $adc_offset [get_clocks scan_clk_adc]
} else {
  set_clock_latency -source -early 0.3 [get_clocks scan_clk_adc]
  set_clock_latency -source -late 1.35 [get_clocks scan_clk_adc]
}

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
