source flow/common/kit.tcl
set corner $::env(CORNER)
set candidates $::env(PADDING_CELLS)
set port_buffer $::env(PORT_BUFFER)
set work $::env(WORK)

# CHAINS
# Four units of each candidate in a row, driven by a buf_2 and ending on the port buffer, which carries the
# port's 20 fF. The second unit is timed inside the chain and the fourth on the port buffer's input. An
# inverter counts as a pair, so that every unit keeps the polarity.
set netlist [open $work/padding_cells.v w]
puts $netlist "module padding_cells ([join [lmap index [lsearch -all $candidates *] {string cat "in_$index, out_$index"}] {, }]);"
set index 0
foreach cell $candidates {
  set inverting [string match *_inv_* $cell]
  set stages [expr {$inverting ? 8 : 4}]
  set output_pin [expr {$inverting ? "Y" : "X"}]
  puts $netlist "  input in_$index;\n  output out_$index;"
  for {set stage 0} {$stage <= $stages} {incr stage} {
    puts $netlist "  wire n${index}_$stage;"
  }
  puts $netlist "  wire last_$index;"
  puts $netlist "  sg13g2_buf_2 driver_$index (.A(in_$index), .X(n${index}_0));"
  for {set stage 0} {$stage < $stages} {incr stage} {
    puts $netlist "  $cell stage_${index}_$stage (.A(n${index}_$stage), .$output_pin\(n${index}_[expr {$stage + 1}]));"
  }
  puts $netlist "  $port_buffer port_$index (.A(n${index}_$stages), .X(out_$index));"
  incr index
}
puts $netlist "endmodule"
close $netlist

read_liberty $cell_libs($corner)
read_verilog $work/padding_cells.v
link_design padding_cells
create_clock -name chain -period 10
set_input_delay 0 -clock chain [all_inputs]
set_output_delay 0 -clock chain [all_outputs]
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]
report_checks > /dev/null

# DELAYS
proc arrival {pin transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] $transition max]
  return [$path arrival]
}

set index 0
foreach cell $candidates {
  set width [expr {[string match *_inv_* $cell] ? 2 : 1}]
  set output_pin [expr {$width == 2 ? "Y" : "X"}]
  set row [list padding cell $cell $corner]
  foreach {place unit} {chain 1 last 3} {
    set first "stage_${index}_[expr {$unit * $width}]/A"
    set last "stage_${index}_[expr {$unit * $width + $width - 1}]/$output_pin"
    lappend row $place
    foreach transition {rise fall} {
      lappend row [format %.4f [expr {([arrival $last $transition] - [arrival $first $transition]) * 1e9}]]
    }
  }
  puts [join $row]
  incr index
}
