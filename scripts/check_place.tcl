source flow/common/load.tcl
load_stage $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name value pass} {
  global failures
  if {$pass} {
    set word PASS
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-44s %-56s %s" $name $value $word]
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA also lists a register input reached only from an asynchronous port, which the SDC bounds with
# set_max_delay alone. Such an endpoint has a timed setup path and is counted as constrained.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set report [sta::redirect_string_end]
puts -nonewline $report
set listed 0
set unconstrained {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
set reported 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> reported
set bounded [expr {$listed - [llength $unconstrained]}]
verdict "unconstrained endpoints ([file rootname [file tail $::env(SDC)]])" \
  [string trim "[llength $unconstrained] ($bounded by set_max_delay alone) [lrange $unconstrained 0 1]"] \
  [expr {[llength $unconstrained] == 0 && $listed == $reported}]

# A second mode's session checks its constraints alone.
if {[info exists ::env(TIMING_ONLY)]} {
  if {$failures > 0} {
    exit 1
  }
  exit 0
}

# MACROS
# Legal means placed and fixed, inside the core, on the manufacturing grid, in an orientation
# that the master's symmetry allows, and clear of every other macro.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macros found" [llength $macros] [expr {[llength $macros] > 0}]

proc orient_allowed {master orient} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set r90 [$master getSymmetryR90]
  switch $orient {
    R0 { return 1 }
    MX { return $x }
    MY { return $y }
    R180 { return [expr {$x && $y}] }
    R90 - R270 { return $r90 }
    MXR90 - MYR90 { return [expr {$r90 && ($x || $y)}] }
  }
  return 0
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  verdict "$name placed" $status [expr {$status in {FIRM LOCKED COVER}}]

  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "$name inside core" [format "(%.3f %.3f) (%.3f %.3f) um" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $inside

  lassign [$inst getLocation] x y
  verdict "$name on grid" "origin $x $y dbu, grid $grid dbu" [expr {$x % $grid == 0 && $y % $grid == 0}]
  verdict "$name orientation" [$inst getOrient] [orient_allowed [$inst getMaster] [$inst getOrient]]
}

set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $first] getName]/[[lindex $macros $second] getName]"
    }
  }
}
verdict "macro overlaps" [expr {[llength $overlaps] ? [join $overlaps] : 0}] [expr {[llength $overlaps] == 0}]

# SUPPLY PINS
# Every supply pin of every instance must sit on a special supply net; cells added after the grid
# (repair buffers, tie cells) get no connection unless global_connect runs again.
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      incr open_pins
      if {[llength $examples] < 3} {
        lappend examples [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
verdict "unconnected supply pins" [string trim "$open_pins [join $examples]"] [expr {$open_pins == 0}]

foreach net {VDD VSS} {
  set pass [expr {![catch {check_power_grid -net $net} message]}]
  verdict "power grid $net" [expr {$pass ? "connected" : $message}] $pass
}

if {$failures > 0} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
