source flow/common/load.tcl
source flow/common/antenna_pins.tcl
source flow/common/view_timing.tcl

# One corner a session. With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the level above.
set corner [lindex $corner_names 0]
read_views
read_db $::env(IN)

# NETLISTS AND ABSTRACT
# The integrator's netlist leaves out cells without signal pins (fill). The netlist for LVS keeps every cell
# with its supply pins.
if {$corner eq "slow"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
  # Obstructions follow the level's own shapes, grown by 1 um, rather than covering whole layers, so that the
  # level above can route over the slices wherever the slice leaves Metal5 and TopMetal1 free.
  write_abstract_lef -bloat_factor 1 $out/$level.lef

  # Antenna values of the pins, from the masters' LEF files, the level's own among them at the top
  set master_lefs [list $cell_lef]
  foreach master $sram_masters {
    lappend master_lefs $sram_dir/lef/$master.lef
  }
  lappend master_lefs {*}[split [string trim [env_or_empty MACRO_LEFS]]]
  add_pin_antenna_data $out/$level.lef $master_lefs
}

# CONSTRAINTS
# Read as before the tree, so that at_mean_arrival gives the port budgets against the clock edge at the port and
# not against a register inside the level. From a register they would share its tree with the capture clock, and
# the reconvergence credit on that tree would go into the measured hold constraints, where the level above can
# never claim it. Clocks are then propagated through the built tree, unless CLOCKS=ideal keeps them ideal for a
# placed database. Under TIMING_VIEWS the SDC leaves the clock ports without a driving cell, since
# write_timing_model counts a clock port's driver into every arc of the view.
set ::clock_tree_built 0
read_sdc $::env(SDC)
if {[env_or_empty CLOCKS] ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# Held to no driving cell on a clock port, as the constraints were read
write_sdc $out/views_$corner.sdc
set channel [open $out/views_$corner.sdc]
set written [split [read $channel] \n]
close $channel
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    foreach line $written {
      if {[string match "set_driving_cell *" $line] && [string first "\[get_ports \{$name\}\]" $line] >= 0} {
        puts "error: clock port $name has a driving cell in the views' constraints"
        exit 1
      }
    }
  }
}

# PARASITICS
# The platform ships one set of OpenRCX rules with a single model. Sign-off, and the flow's extraction stage,
# take the slow corner at 1.12 and the fast corner at 0.88 times its capacitance, and so does each view here.
# PARASITICS=placement gives estimates from placement instead, for a database that is not routed yet.
set spef $out/${level}_$corner.spef
file delete $spef
if {[env_or_empty PARASITICS] eq "placement"} {
  source flow/common/rc.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  if {![file exists $spef]} {
    puts "error: nothing was extracted from $::env(IN)"
    exit 1
  }
  read_spef $spef
  report_parasitic_annotation
}

# TIMING VIEW
# The level above drives the clock pins from its trunk of sg13g2_buf_8.
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {[env_or_empty PARASITICS] ne "placement"} {
  measure_view_tables $out/${level}_$corner.lib $corner $spef sg13g2_buf_8
}

# GENERATOR
# Each view names the script and database that wrote it, in the comment syntax of its format.
proc mark_view {file first_line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $first_line
  puts -nonewline $channel $text
  close $channel
}
set origin "written by flow/common/views.tcl from $::env(IN)"
set channel [open $out/${level}_$corner.lib]
set text [read $channel]
close $channel
if {![regsub {comment\s*:\s*"";} $text "comment : \"$origin, $corner corner\";" text]} {
  puts "error: no comment attribute in $out/${level}_$corner.lib"
  exit 1
}
set channel [open $out/${level}_$corner.lib w]
puts -nonewline $channel $text
close $channel
if {[env_or_empty PARASITICS] ne "placement"} {
  mark_view $spef "// $origin, $corner corner"
}
if {$corner eq "slow"} {
  mark_view $out/$level.lef "# $origin"
  mark_view $out/$level.v "// $origin"
  mark_view $out/$level.pg.v "// $origin"
}
