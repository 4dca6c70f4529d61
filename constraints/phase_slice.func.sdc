# CLOCKS
create_clock -name clk_dsp -period 7.5 [get_ports clk_dsp]
create_clock -name clk_adc -period 10.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.225 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
# Left out when the slice's timing views are written, since a clock's driver is counted into every arc of a view
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_dsp clk_adc}]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC INTERFACE
# Forwarded with its clock, so counted from the clk_adc pin
set adc_inputs [get_ports {adc_pulse[*] adc_reference[*]}]
set_input_delay -clock clk_adc -max 4.8 $adc_inputs
set_input_delay -clock clk_adc -min 0.7 $adc_inputs

# rst_adc_n is asynchronous and enters through synchronizers in both domains.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_adc_n]
# Asynchronous reset, so its hold is not a timed path
set_false_path -hold -from [get_ports rst_adc_n]

# TOP INTERFACE
set dsp_outside [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {rst_dsp_n cfg_valid cfg_write cfg_address[*] cfg_wdata[*] table_enable table_write
  table_address[*] table_wdata[*] setpoint_phase[*] scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$dsp_outside -max 2.5 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0.1 $dsp_inputs

# Results and captured phase travel to the loop port and the capture buffers.
set far_outputs [get_ports {result_valid result_phase[*] result_amplitude[*] capture_phase[*]}]
set_output_delay {*}$dsp_outside -max 5.5 $far_outputs
set_output_delay {*}$dsp_outside -min 0.0 $far_outputs

set near_outputs [get_ports {cfg_rdata[*] table_rdata[*] status_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$dsp_outside -max 4.5 $near_outputs
set_output_delay {*}$dsp_outside -min 0.0 $near_outputs

# SCAN PORTS ON CLK_ADC
set_input_delay -clock clk_adc -max 4.8 [get_ports {scan_in[3]}]
set_input_delay -clock clk_adc -min 0.7 [get_ports {scan_in[3]}]
set_output_delay -clock clk_adc -max 5.0 [get_ports {scan_out[3]}]
set_output_delay -clock clk_adc -min 0.0 [get_ports {scan_out[3]}]

# CROSSINGS
# Every bound is one clk_dsp period with clock latency ignored. Each names the pins that it captures at, so any
# other path between the two clocks is still timed as synchronous and shows in the reports.

# CLK_ADC TO CLK_DSP
set dsp_synchronizers [get_pins {u_fifo.u_write_pointer_sync.stage1*/D u_fifo.u_error_sync.stage1*/D}]
set fifo_words [get_pins {u_fifo.read_data*/D}]
# Gray write pointer and write error enter two-flop synchronizers, so the path is bounded to keep the pointer's
# bits within one clk_dsp cycle of each other.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_adc] -to $dsp_synchronizers
# Synchronizer first stages, so their hold is not a timed path
set_false_path -hold -from [get_clocks clk_adc] -to $dsp_synchronizers
# The read register takes a FIFO word only once the synchronized write pointer shows it, at least two clk_dsp
# edges after the word was written, so the word path needs the same bound as the pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_adc] -to $fifo_words
# Those words stand still while they are read, so their hold is not a timed path.
set_false_path -hold -from [get_clocks clk_adc] -to $fifo_words

# CLK_DSP TO CLK_ADC
set adc_synchronizers [get_pins {u_fifo.u_read_pointer_sync.stage1*/D u_fifo.u_running_sync.stage1*/D}]
set adc_release [get_pins {u_reset.u_adc_release.stage1*/RESET_B u_reset.u_adc_release.stage2*/RESET_B}]
# Gray read pointer and the reader's running flag enter two-flop clk_adc synchronizers, bounded like the write
# pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to $adc_synchronizers
# Synchronizer first stages, so their hold is not a timed path
set_false_path -hold -from [get_clocks clk_dsp] -to $adc_synchronizers
# rst_dsp_n clears the clk_adc release synchronizer asynchronously, and its release is synchronized there, so
# the pin is bounded to one clk_dsp period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to $adc_release
# Asynchronous clear with a synchronized release, so removal is not a timed path
set_false_path -hold -from [get_clocks clk_dsp] -to $adc_release
