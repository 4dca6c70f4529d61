set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set path $build/phase_detector/place.odb
if {[info exists ::env(TOP_FOLDER)] && $::env(TOP_FOLDER) ne ""} {
  set path $::env(TOP_FOLDER)/place.odb
}
if {[info exists ::env(IN)]} {
  set path $::env(IN)
}

# BUDGETS
# Nets across the die's centre line and across each lane boundary, derived in the floorplan note. The
# boundary between lanes 1 and 2 is the centre line itself.
set centre_budget 450
set boundary_budgets {0 240 1 450 2 300}

set failures 0
set listed_misses 0

# A count over budget that signoff/pending lists under the key crossings is printed as listed and does not fail.
set listed 0
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  set listed [regexp -line {^crossings\s} [read $channel]]
  close $channel
}

proc verdict {name value target pass {key ""}} {
  global failures listed
  if {$pass} {
    set word PASS
  } elseif {$key eq "crossings" && $listed} {
    set word "MISS, listed as crossings"
    incr ::listed_misses
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-40s %-44s %-20s %s" $name $value $target $word]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_crossings: $failures failed"
    exit 1
  }
  if {$::listed_misses > 0} {
    puts "check_crossings: all passed but $::listed_misses misses that signoff/pending lists"
  } else {
    puts "check_crossings: all passed"
  }
  exit 0
}

if {![file readable $path]} {
  verdict "read [file tail $path]" missing readable 0
  finish
}
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# LINES
# Lane boundaries stand in the middle of the channels between slices.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "phase_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 4} {
  verdict "slices" [llength $slices] 4 0
  finish
}
set die [$block getDieArea]
set lines [list centre [$die xCenter]]
for {set index 0} {$index < 3} {incr index} {
  set west [lindex $slices $index 1]
  set east [lindex $slices [expr {$index + 1}] 0]
  lappend lines $index [expr {($west + $east) / 2}]
}

# PIN SPANS
# A net crosses a line when its pins stand on both sides. Every instance must be placed, or the count
# means nothing.
set unplaced 0
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $net]
  }
}
verdict "placed instances" "$unplaced pins on unplaced instances" "none" [expr {$unplaced == 0}]
verdict "signal nets with two or more pins" [llength $spans] "some" [expr {[llength $spans] > 0}]

# Top-level name of the net's driver, so that a count over budget shows what crosses
proc driver_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[string first . $name] > 0} {
        return [lindex [split $name .] 0]
      }
      return "(no hierarchy)"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "(input port)"
    }
  }
  return "(no driver)"
}

# COUNTS
foreach {key x} $lines {
  set count 0
  set groups [dict create]
  foreach span $spans {
    lassign $span west east net
    if {$west < $x && $east > $x} {
      incr count
      dict incr groups [driver_group $net]
    }
  }
  if {$key eq "centre"} {
    set name "centre line"
    set budget $centre_budget
  } else {
    set name "lane boundary $key|[expr {$key + 1}]"
    set budget [dict get $boundary_budgets $key]
  }
  verdict [format "%s at x = %.2f um" $name [expr {$x / double($dbu)}]] "$count nets" "at most $budget" \
    [expr {$count <= $budget}] crossings
  set largest {}
  foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    lappend largest "$group $number"
  }
  puts "  by driver: [join [lrange $largest 0 5] {, }]"
}

finish
