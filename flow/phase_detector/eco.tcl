source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/common/report.tcl
# Three rounds: the first on the routed layout, each later one on the layout of the round before and its own
# extraction
set round $::env(ROUND)
# A release's ECO settings file (ECO_SETTINGS) may set the loop-port clock trim below; release 1.4 runs without it.
set loop_clock_trim ""
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc eco_figures {label} {
  puts [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d capacitance misses" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "round $round, routed"

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SNAPSHOT
# Each instance's master and place, so that the nets of every changed cell can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Each net's pins, so that a net whose pins change (a new buffer's loads, a pin swap) is routed again too
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# LOOP-PORT PADDING
# The padding stage sizes each output's chain on placement estimates, and the routed wires move the window ends by
# up to 0.05 ns. Each output whose worse end is under 0.03 ns on the extracted wires is sized again here, one
# padding cell at a time, up to four swaps an output. Every candidate swap is timed in this session and undone,
# and the one that gains most on the worse end is kept. This runs ahead of the incremental router and of any
# other change, while every net still reads its extracted wires: a swapped cell keeps its nets' SPEF here, so a
# trial reads the wires that the chain really drives. Later in the session a swapped cell's nets lose their wires
# (run top_lanes_route_21), and delays from chains of one kind miss the wire that a weaker buffer drives, which
# cost loop_phase[33] 0.073 ns more than expected (run top_lanes_route_22).
# A cell keeps its sites where it can, and a wider one is taken onto free sites beside it. Where none are free, it
# may go to the nearest free sites within 5 um in its own row or the row above or below, whose few um of new wire
# the trial does not see. Legalization among the locked cells of the crowded east band once moved such a cell
# 130 um, so the sites are found here.
set padding_aim 0.03
set padding_reach [expr {5 * $dbu}]
set reference ""
foreach key [array names ::clock_arrival::chosen clk_dsp,*] {
  set reference $::clock_arrival::chosen($key)
}
if {$reference eq ""} {
  puts "eco: the SDC set no reference register for clk_dsp"
  exit 1
}

source flow/phase_detector/padding_sites.tcl

set padding_swaps 0
set padding_moves 0
set padding_trials 0
foreach port [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}] {
  set name [get_full_name $port]
  lassign [output_window $port] hold setup
  if {min($hold, $setup) >= $padding_aim} continue
  set first [list $hold $setup]
  for {set move 0} {$move < 4 && min($hold, $setup) < $padding_aim} {incr move} {
    set best [list [expr {min($hold, $setup) + 0.002}] {} {} {}]
    foreach inst [padding_chain $port] {
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      set home [list [$box xMin] [$box yMin] [$inst getOrient]]
      foreach kind $padding_kinds {
        if {$master ni $kind} continue
        foreach other $kind {
          if {$other eq $master} continue
          set place [padding_site $inst $other $padding_reach]
          if {$place eq ""} continue
          place_padding $inst $other $place
          lassign [output_window $port] trial_hold trial_setup
          place_padding $inst $master $home
          incr padding_trials
          if {min($trial_hold, $trial_setup) > [lindex $best 0]} {
            set best [list [expr {min($trial_hold, $trial_setup)}] $inst $other $place $trial_hold $trial_setup]
          }
        }
      }
    }
    lassign $best worse inst other place trial_hold trial_setup
    if {$inst eq ""} break
    set moved [expr {[lrange $place 0 1] ne [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]}]
    puts "eco: [$inst getName] on $name from [[$inst getMaster] getName] to $other[expr {$moved ? " at $place" : ""}]"
    place_padding $inst $other $place
    occupy $inst
    incr padding_swaps
    incr padding_moves $moved
    lassign [list $trial_hold $trial_setup] hold setup
  }
  puts [format "eco: %s window hold %.3f setup %.3f ns, after %d swaps hold %.3f setup %.3f ns" $name {*}$first \
    $move $hold $setup]
}
puts "eco: $padding_swaps padding cells swapped ($padding_moves onto other sites) after $padding_trials trials"

# An output still short after the swaps gets one padding cell, sized or not, moved onto free sites up to 40 um
# away, where the band has room. loop_amplitude[43] had no swap on its own sites that met both ends, and no free
# sites within 20 um (run top_lanes_route_23). Such a move's new wires decide the result, so the moves are timed in
# a session of their own (flow/phase_detector/padding_far.tcl), by the change that placement estimates of the
# whole layout show, and this session keeps its extracted wires for the repairs below.
set padding_far_reach 40
set short {}
foreach port [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}] {
  lassign [output_window $port] hold setup
  if {min($hold, $setup) < 0} {
    lappend short [get_full_name $port]
  }
}
set padding_far_moves 0
if {[llength $short]} {
  write_db $out/eco${round}_padding.odb
  exec env IN=$out/eco${round}_padding.odb PADDING_PORTS=$short PADDING_REACH=$padding_far_reach \
    openroad -exit -no_init -threads [sta::thread_count] flow/phase_detector/padding_far.tcl \
    > $out/eco${round}_padding.log 2>@1
  set channel [open $out/eco${round}_padding.log]
  foreach line [split [read $channel] \n] {
    if {![regexp {^padding move (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) hold (\S+) setup (\S+)$} $line -> name master x y \
        orient port hold setup]} continue
    set inst [$block findInst $name]
    puts "eco: $name on $port from [[$inst getMaster] getName] to $master at $x $y, expected hold $hold setup $setup ns"
    place_padding $inst $master [list $x $y $orient]
    occupy $inst
    incr padding_far_moves
  }
  close $channel
  file delete $out/eco${round}_padding.odb
}
puts "eco: [llength $short] outputs short after the swaps, $padding_far_moves padding cells moved up to 40 um"

remove_fillers
global_route -start_incremental

# ANTENNA DIODES
# The routed wires decide the antenna ratios, so the diodes that they still need go in here, ahead of the one
# router call.
if {[check_antennas -report_file $out/eco${round}_antennas_routed.rpt]} {
  repair_antennas -ratio_margin 10
}

# CLOCK LEAVES
# The clock-tree stage gives an early register a sg13g2_buf_2 of its own (skew_trim_N), and its second pass may then
# hang up to eight registers of a nearby leaf on it: one drove eight registers over 110 um, and their clock slew
# read 162.86 ps at the typical corner, over the 150 ps limit (run top_lanes_route_8). Each such trim buffer with
# more than one register becomes a sg13g2_buf_4; the routed wires stay, and its nets are routed again.
set trim_master [[ord::get_db] findMaster sg13g2_buf_4]
set trims_sized 0
foreach inst [$block getInsts] {
  if {![string match skew_trim_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
  if {[llength [[[$inst findITerm X] getNet] getITerms]] > 2} {
    $inst swapMaster $trim_master
    incr trims_sized
  }
}
puts "eco: $trims_sized clock trim buffers sized up to sg13g2_buf_4"

# LOOP-PORT CLOCK
# Flat timing holds the loop-port registers' clk_dsp arrival, the midpoint of early and late at the slow corner, to
# 4.0 +/- 0.3 ns. The tree stage aims at it on placement estimates, and on the routed wires of run top15_route_3
# 67 of the 152 registers stood under 3.75 ns, loop_amplitude[44] at 3.647 ns, on 13 clock nets. With a trim
# {LOW AIM} set, the first round measures every loop-port register on the routed layout and its extraction in a
# session of the slow corner alone (flow/phase_detector/loop_clock.tcl), which moves the registers under LOW on
# each clock net behind buffers of their own until their earliest midpoint reaches AIM, and prints the groups and
# stages. This round puts in the same buffers. The loop-port window counts from each register's own clock, so it
# does not move with them; the registers' hold is repaired below.
if {$round == 1 && $loop_clock_trim ne ""} {
  lassign $loop_clock_trim loop_clock_low loop_clock_aim
  exec env CORNERS=slow LOOP_CLOCK_LOW=$loop_clock_low LOOP_CLOCK_AIM=$loop_clock_aim \
    openroad -exit -no_init -threads [sta::thread_count] flow/phase_detector/loop_clock.tcl \
    > $out/eco${round}_loop_clock.log 2>@1
  set channel [open $out/eco${round}_loop_clock.log]
  set loop_clock_lines [split [read $channel] \n]
  close $channel
  set loop_clock_buffers 0
  set loop_clock_groups 0
  foreach line $loop_clock_lines {
    if {![regexp {^loop clock trim (\S+) (\S+) (\d+) midpoint (\S+) to (\S+) pins (.*)$} $line -> net cell stages \
        first last names]} continue
    set pins [get_pins $names]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [pin_location $pin] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr loop_clock_buffers
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name loop_clock_$loop_clock_buffers -net_name loop_clock_net_$loop_clock_buffers
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    }
    incr loop_clock_groups
    puts "eco: $net, [llength $pins] loop-port registers behind $stages $cell, midpoint $first to $last ns (trial)"
  }
  if {![regexp {^loop clock: \d+ registers} [lsearch -inline -regexp $loop_clock_lines {^loop clock: \d+ registers}]]} {
    puts "eco: the loop-port clock session ended without its count"
    exit 1
  }
  puts "eco: $loop_clock_buffers loop-port clock buffers on $loop_clock_groups clock nets"
  eco_figures "loop-port clock"
}

# USEFUL SKEW
# Lane 0's adder input registers (term_held) missed setup by up to 0.31 ns on the extracted wires, with about 3 ns
# to spare on every path out of them and 0.17 ns of hold at their inputs (run top_lanes_route_17). Sizing reached
# only part of it, since the estimates of rerouted nets read short. A register that misses setup here, with room
# on its own outputs and its hold, gets its clock later by one to three sg13g2_buf_2 in series at its clock pin,
# about 0.12 ns each at the slow corner and 0.06 ns at the fast one. Registers are taken worst first, and each one's
# slacks are read after the buffers of those before it. Only the data input's hold limits the delay: a hold miss
# at the scan input is padded by the hold repair below, on the scan path alone.
# The block's clock skew stands at 0.75 ns against its limit of 0.8 ns after the first round, so the later rounds
# lend no more clock time.
if {$round == 1} {
  source flow/common/rc.tcl
  set skew_stage_slow 0.12
  set skew_stage_fast 0.06
  set skew_setup_margin 0.05
  # The report's body runs inside a procedure, so the margin goes in by value.
  with_output_to_variable report_text [list report_checks -path_delay max -corner slow \
    -slack_max $skew_setup_margin -group_path_count 200 -endpoint_path_count 1 -format end]
  set skew_buffers 0
  foreach line [split $report_text \n] {
    if {![regexp {^(\S+)/(D|SCD) \(} $line -> register data_pin]} continue
    set clock_pin [get_pins -quiet $register/CLK]
    set output_pin [get_pins -quiet $register/Q]
    if {$clock_pin eq "" || $output_pin eq ""} continue
    set setup_slack [get_property [get_pins $register/$data_pin] slack_max]
    set output_slack [get_property $output_pin slack_max]
    set hold_slack [get_property [get_pins $register/D] slack_min]
    set stages [expr {min(3, int(ceil(($skew_setup_margin - $setup_slack) / $skew_stage_slow)))}]
    while {$stages > 0 && ($output_slack < $stages * $skew_stage_slow + 0.2 || $hold_slack < $stages * $skew_stage_fast + 0.03)} {
      incr stages -1
    }
    lassign [pin_location $clock_pin] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr skew_buffers
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location [list $x $y] \
        -buffer_name useful_skew_$skew_buffers -net_name useful_skew_net_$skew_buffers
      set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
      $clock_net setSigType CLOCK
      puts "eco: [[[$clock_net getFirstOutput] getInst] getName] drives [$clock_net getName]"
    }
    puts [format "eco: %s setup %.3f ns, outputs %.3f ns, hold %.3f ns: %d useful-skew buffers" \
      $register $setup_slack $output_slack $hold_slack $stages]
  }
  puts "eco: $skew_buffers useful-skew buffers"
  eco_figures "useful skew"
}

# SETUP
# On the extracted wires a failing path is mended first by sizing its drivers up, pin swaps and buffers, but no
# clones. Many of the kit's cells come in one size only (sg13g2_o21ai_1, sg13g2_nand3_1), and lane 0's phase
# difference, 24 such cells deep, stayed 0.5 ns short with sizing alone (run top_lanes_route_12). A new buffer sees
# only wire RC estimates here, so the final extraction judges the result. The resizer wants wire RC for its length
# limits (RSZ-0089), though the timing of unchanged nets reads the extracted wires.
# A net on a resized cell loses its extracted wires here and reads as pins alone (EST-0027), so repair saw lane 0's
# word[62] 0.075 ns better than the final extraction did (release run, layout top_lanes_route_20). Repair aims at
# 0.1 ns for that reason, and the second round starts again from a new extraction.
source flow/common/rc.tcl
set sizes_before [dict create]
foreach inst [$block getInsts] {
  dict set sizes_before [$inst getName] [[$inst getMaster] getName]
}
# The later rounds leave buffers out: on the first round's layout the resizer stopped while building a buffer tree
# from the stored guides (RSZ-0074, route found to 1 of 2 pins). Fixed cells (loop-port registers, port buffers,
# padding) are kept from sizing, since the resizer cannot move them and stopped on one (ODB-0359).
set setup_moves [expr {$round == 1 ? "sizeup,swap,buffer" : "sizeup,swap"}]
set held_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED} && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held_fixed $inst
  }
}
repair_timing -setup -sequence $setup_moves -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -setup_margin 0.1 -repair_tns 100
set sized 0
set setup_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sizes_before $name]} {
    lappend setup_cells $inst
  } elseif {[dict get $sizes_before $name] ne [[$inst getMaster] getName]} {
    lappend setup_cells $inst
    incr sized
  }
}
foreach inst $held_fixed {
  $inst setDoNotTouch 0
}
puts "eco: $sized cells sized up and [expr {[llength $setup_cells] - $sized}] buffers put in for setup"

# SLEW AND CAPACITANCE
# A miss left on the extracted wires is a long net. Its driver's net gets one repeater halfway between the driver
# and the pin that misses, which then drives every load, so the driver and the repeater each see half the wire.
with_output_to_variable report_text {
  report_check_types -max_slew -max_capacitance -violators -corner slow
}
set slew_pins {}
foreach line [split $report_text \n] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne ""} {
    lappend slew_pins $pin
  }
}

# The SRAMs' inputs allow 0.595 ns of slew at the slow corner. Sign-off's extraction read 0.659 ns at one address
# pin that the ECO's extraction had read within the limit, behind a sg13g2_buf_1 whose net had gained an antenna
# diode (run top_lanes_route_9), so an SRAM input over 0.53 ns is repaired like a miss.
set sram_slew_limit 0.53
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {[get_property $pin slew_max] > $sram_slew_limit} {
    lappend slew_pins $pin
  }
}

# A diode cannot stand beside an SRAM pin under the macro's halo, and one Metal3 wire into B_ADDR[6] kept a ratio
# of 335 through every antenna round (runs top_lanes_route_14 and 15). An SRAM input that the routed wires' check
# lists gets a repeater halfway along its net, like a slew miss, which halves the wire on the pin's gate.
set antenna_net ""
set file [open $out/eco${round}_antennas_routed.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^Net: (\S+)} $line -> antenna_net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)\s+\(RM_IHPSG13_} $line -> pin_name]} {
    lappend slew_pins [get_pins $pin_name]
    puts "eco: SRAM pin $pin_name on $antenna_net over the antenna rule"
  }
}
close $file

set repaired_nets {}
set pin_fixes 0
foreach pin $slew_pins {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] in $repaired_nets} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts "eco: [get_full_name $pin] is on a net without one driver pin, left as it is"
    continue
  }
  lassign [pin_location [lindex $drivers 0]] driver_x driver_y
  lassign [pin_location $pin] pin_x pin_y
  set location [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]
  incr pin_fixes
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
    -buffer_name eco${round}_repeater_$pin_fixes -net_name eco${round}_repeater_net_$pin_fixes
  lappend repaired_nets [get_full_name $net]
  puts "eco: repeater eco${round}_repeater_$pin_fixes on [get_full_name $net] for [get_full_name $pin]"
}

# HOLD
# Only delay cells and small buffers pad hold, with the ECO's own prefix for the hold table.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
set other_buffers [lsort -unique $other_buffers]
set hold_before [dict create]
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] 1
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05 -max_buffer_percent 1
unset_dont_use $other_buffers
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $hold_before [$inst getName]]} {
    $inst rename hold_eco${round}_[incr count]
  }
}
puts "hold_eco${round}_: $count cells"

# LEGALIZATION
# Unchanged cells are locked while the new and resized ones are legalized, so that only their nets are routed again.
# Logic cells in the 20 um tile of a cell that setup repair sized or put in, or in a tile next to it, stay free, so
# that the legalizer can make room beside it instead of moving it far away. Freeing the cells near every new cell
# (hold cells and repeaters too) had 1,811 nets routed again, and two SRAM pins broke their slew and antenna limits
# in sign-off (run top_lanes_route_14). Clock cells stay locked.
# Cells on an SRAM input's net stay locked too. A nearby setup repair let the legalizer move lane 1's B_ADDR[4]
# driver by 3 um, its net was routed again, the antenna rounds put four diodes on it, and its slew read 0.682 ns in
# sign-off against 0.595 ns behind a sg13g2_buf_1 (run top_lanes_route_18). Sizing such drivers up instead had
# their nets routed again, and one new Metal3 wire into A_ADDR[3] broke the antenna rule beside the pin (run
# top_lanes_route_19).
set sram_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict set sram_nets [$net getName] 1
    }
  }
}
puts "eco: [dict size $sram_nets] SRAM input nets"
proc on_sram_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::sram_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set tile [expr {20 * $dbu}]
set near_changes [dict create]
foreach inst $setup_cells {
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set near_changes "[expr {$x / $tile + $i}],[expr {$y / $tile + $j}]" 1
    }
  }
}
set held {}
set freed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lassign [$inst getLocation] x y
  if {[dict exists $near_changes "[expr {$x / $tile}],[expr {$y / $tile}]"] && [[$inst getMaster] getType] eq "CORE"
      && ![on_clock_net $inst] && ![on_sram_net $inst]} {
    incr freed
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "eco: $freed unchanged cells near setup repairs left free"
puts "eco: [llength $held] unchanged cells held in place"
detailed_placement

# A cell sized up for setup that legalization moved far away lengthens every net it sits on, which cost lane 0's
# phase difference more than its sizing gained (a nand2 moved 64 um, run top_lanes_route_12). Such a cell goes
# back to its old size and place, and the cells still to be placed are legalized once more.
set displacement_limit [expr {10 * $dbu}]
set reverted 0
foreach inst $setup_cells {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] eq $master} continue
  lassign [$inst getLocation] x y
  if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= $displacement_limit} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
  lappend held $inst
  incr reverted
}
puts "eco: $reverted sized cells moved more than 10 um, put back to their old size and place"
if {$reverted > 0} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Wires of every net on a new, resized or moved cell are destroyed, so that the router routes them afresh.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets rerouted"
global_route -end_incremental

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
detailed_route -output_drc $out/eco${round}_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass

# ANTENNA ROUNDS
# The router call above reroutes every changed net, and six of them broke the antenna rule again (run
# top_lanes_route_9). Up to two more rounds of diodes follow, each with a router call that routes the diodes' nets.
set antenna_round 0
while {[check_antennas -report_file $out/eco${round}_antennas_round$antenna_round.rpt] > 0 && $antenna_round < 2} {
  incr antenna_round
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  detailed_route -output_drc $out/eco${round}_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass
}
check_antennas -report_file $out/eco${round}_antennas.rpt
global_connect

set written [dict get {1 eco 2 eco2 3 eco3} $round]
write_db $out/$written.odb
write_def $out/$written.def
