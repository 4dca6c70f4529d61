source flow/common/load.tcl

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
}

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc of the view, so the SDC is read with
# set_driving_cell kept off the clock ports. The committed SDC stays unchanged.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs [get_full_name $port]
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $inputs} {
      lappend kept [get_full_name $port]
    }
  }
  if {$kept ne ""} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
  }
}

# Clocks are propagated through the built tree. CLOCKS=ideal keeps them ideal for a placed database.
set ::clock_tree_built [expr {[env_or_empty CLOCKS] ne "ideal"}]
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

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
# The platform ships one set of OpenRCX rules with a single model, and sign-off extracts every corner with it,
# so each corner's SPEF comes from the same rules and the corners differ in their cell libraries only.
# PARASITICS=placement gives estimates from placement instead, for a database that is not routed yet.
set spef $out/${level}_$corner.spef
file delete $spef
if {[env_or_empty PARASITICS] eq "placement"} {
  source flow/common/rc.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    puts "error: nothing was extracted from $::env(IN)"
    exit 1
  }
  read_spef $spef
  report_parasitic_annotation
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
