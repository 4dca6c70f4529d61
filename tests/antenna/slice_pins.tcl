set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef $::env(SLICE_LEF)
set work $::env(WORK)
set failed 0

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $lef

# PINS UNDER TEST
# The first input and the first output on the slice's north edge, where the top's wires leave the slice
set master [[ord::get_db] findMaster phase_slice]
set height [$master getHeight]
set chosen [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set direction [$mterm getIoType]
  if {[dict exists $chosen $direction]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] == $height && [[$box getTechLayer] getName] eq "Metal2"} {
        dict set chosen $direction [list [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach direction {INPUT OUTPUT} {
  if {![dict exists $chosen $direction]} {
    puts "FAIL: no $direction pin on Metal2 at the north edge of $lef"
    exit 1
  }
}
lassign [dict get $chosen INPUT] input input_x input_y
lassign [dict get $chosen OUTPUT] output output_x output_y

# TEST LAYOUT
# Two top nets of 1,000 um on Metal2, with the slice at (10, 10) um. The one on the input has no diode, so the
# gate behind the pin must show a ratio far over 200. The one from the output ends on a buf_1 input, which the
# driver behind the pin must protect. Without the pins' antenna values the check reads both the other way.
set dbu 1000
set origin 10000
set length 1000000
set top [expr {$origin + $height + $length}]
set input_x [expr {$origin + $input_x}]
set output_x [expr {$origin + $output_x}]
set def $work/slice_pins.def
set channel [open $def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN antenna_test ;"
puts $channel "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( [expr {2 * $origin + [$master getWidth]}] [expr {$top + $origin}] ) ;"
puts $channel "COMPONENTS 2 ;\n- u_slice phase_slice + PLACED ( $origin $origin ) N ;"
# buf_1's A pin is centred at (0.4825, 2.095) um in the cell.
puts $channel "- u_load sg13g2_buf_1 + PLACED ( [expr {$output_x - 482}] [expr {$top - 2095}] ) N ;\nEND COMPONENTS"
puts $channel "NETS 2 ;"
puts $channel "- gate_net ( u_slice $input ) + ROUTED Metal2 ( $input_x [expr {$origin + $input_y}] ) ( * $top ) ;"
puts $channel "- driver_net ( u_slice $output ) ( u_load A ) + ROUTED Metal2 ( $output_x [expr {$origin + $output_y}] ) ( * $top ) Via1_XX ;"
puts $channel "END NETS\nEND DESIGN"
close $channel
read_def $def

# CHECK
check_antennas -verbose -report_file $work/slice_pins.rpt
set gate_violations [check_antennas -net gate_net]
set driver_violations [check_antennas -net driver_net]
if {$gate_violations == 0} {
  puts "FAIL: 1,000 um on $input reads no antenna violation, so the gate behind the pin is not seen"
  set failed 1
} else {
  puts "pass: 1,000 um on $input violates the rule against the gate behind the pin"
}
if {$driver_violations != 0} {
  puts "FAIL: 1,000 um from $output to a buf_1 input violates the rule, so the driver behind the pin is not seen"
  set failed 1
} else {
  puts "pass: 1,000 um from $output to a buf_1 input is protected by the driver behind the pin"
}
exit $failed
