set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set failures 0
set listed_misses 0

# Misses that stand in signoff/pending under one of the project's own keys
set listed {}
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([A-Za-z0-9_-]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $channel
}

# A miss under a listed key is printed as such and does not fail the script.
proc verdict {name value target pass {key ""}} {
  global failures listed
  if {$pass} {
    set word PASS
  } elseif {$key ne "" && $key in $listed} {
    set word "MISS, listed as $key"
    incr ::listed_misses
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-40s %-44s %-36s %s" $name $value $target $word]
}

# A database that can't be read fails its checks, and the script stops there.
proc open_block {path} {
  if {![file readable $path]} {
    verdict "read [file tail [file dirname $path]]/[file tail $path]" missing readable 0
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_targets: $failures failed"
    exit 1
  }
  if {$::listed_misses > 0} {
    puts "check_targets: all passed but $::listed_misses misses that signoff/pending lists"
  } else {
    puts "check_targets: all passed"
  }
  exit 0
}

proc um {value dbu} {
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc area {master dbu} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Edge of the macro that its signal pins stand on, from their placed shapes
proc pin_edge {inst} {
  set box [$inst getBBox]
  set reach [expr {2 * [[$inst getBlock] getDbUnitsPerMicron]}]
  set edges {west 0 east 0 south 0 north 0}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    incr pins
    if {[$pin xMin] - [$box xMin] <= $reach} { dict incr edges west }
    if {[$box xMax] - [$pin xMax] <= $reach} { dict incr edges east }
    if {[$pin yMin] - [$box yMin] <= $reach} { dict incr edges south }
    if {[$box yMax] - [$pin yMax] <= $reach} { dict incr edges north }
  }
  dict for {edge count} $edges {
    if {$pins > 0 && $count == $pins} {
      return $edge
    }
  }
  return mixed
}

# Edge of the die that a port stands on
proc port_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

# Physical-only cells (fill, decap, diodes) of a routed layout are not counted.
proc utilization {block skip_master} {
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[$master getName] ne $skip_master} {
      set used [expr {$used + [area [$inst getMaster] $dbu]}]
    }
  }
  return $used
}

# Rows must stay the halo clear of a macro.
proc halo_clear {block inst halo} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int(round($halo * $dbu)) - 1}]
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$row_box yMax]} {
      return 0
    }
  }
  return 1
}

# A placement blockage of the given density that covers the box
proc blockage_covers {block x0 y0 x1 y1 density} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 &&
        abs([$blockage getMaxDensity] - $density) < 0.5} {
      return 1
    }
  }
  return 0
}

# CLOCK AND SCAN TRACING
# A flop's clock is traced back through buffers, inverters, clock gates and the functional leg (A0) of
# the clock muxes to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set input A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      default { return "none" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return none
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Next element of a chain from a net: the scan input of one flop, or a scan_out port,
# looking through buffers, inverters and hold cells that a repair may have put on the net.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Chains from every scan_in port that the plan names, checked against the plan's clocks
proc check_chains {block level plan} {
  set first_stages 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
      if {[string match *.stage1* [$inst getName]]} {
        incr first_stages
      }
    }
  }
  verdict "$level synchronizer first stages" $first_stages "found by name (stage1)" [expr {$first_stages > 0}]

  set chained 0
  set chain_count 0
  dict for {bit clock} $plan {
    set bterm [$block findBTerm scan_in\[$bit\]]
    if {$bterm eq "NULL"} {
      verdict "$level chain $bit" "no scan_in\[$bit\]" $clock 0
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set end ""
    while {[llength $flops] <= $scan_flops} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        set end "[llength $next] successors after [llength $flops] flops"
        break
      }
      set next [lindex $next 0]
      if {[string match port:* $next]} {
        set end [string range $next 5 end]
        break
      }
      lappend flops $next
      set net [[$next findITerm Q] getNet]
    }
    incr chain_count
    incr chained [llength $flops]

    set clocks {}
    foreach inst $flops {
      dict incr clocks [clock_port [[$inst findITerm CLK] getNet]]
    }
    set domain [join [dict keys $clocks] ,]
    verdict "$level chain $bit" "[llength $flops] flops to $end on $domain" "to scan_out\[$bit\] on $clock" \
      [expr {$end eq "scan_out\[$bit\]" && $domain eq $clock && [llength $flops] > 0}]
    if {[llength $flops] > 0} {
      set last [[lindex $flops end] getName]
      verdict "$level chain $bit last flop" [string range $last 0 43] "no synchronizer first stage" \
        [expr {![string match *.stage1* $last]}]
    }
  }
  verdict "$level chains" $chain_count [dict size $plan] [expr {$chain_count == [dict size $plan]}]
  verdict "$level scan flops on chains" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops}]
}

# Highest layer of the signal routing that a flow script sets
proc signal_top_layer {script} {
  set channel [open $script]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $text -> bottom top]} {
    return $top
  }
  return none
}

proc layer_index {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return 999
  }
  return [$layer getRoutingLevel]
}

# Highest layer of the signal wiring of a routed database, or none before routing
proc routed_top_layer {block} {
  set top none
  set top_level 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top [$layer getName]
      }
    }
  }
  return $top
}

# Layers of the supply ports and of the highest special wire
proc supply_layers {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pins [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set top ""
  set top_level 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
          set top_level [[$wire getTechLayer] getRoutingLevel]
          set top [[$wire getTechLayer] getName]
        }
      }
    }
  }
  return [list [join [dict keys $pins] ,] $top]
}

# SLICE
set floorplan [open_block $build/phase_slice/floorplan.odb]
set placed [open_block $build/phase_slice/place.odb]
set dbu [$floorplan getDbUnitsPerMicron]
set tech [[$placed getDataBase] getTech]

# Utilization is cells and macros over the core at the floorplan, after the scan swap. The
# plan starts at 52%. We allow 2 points either way: above 54% the growth from the repair
# after placement (4.4 points in the slice's second placement run) and the 4.5% hold budget
# (1.8 points) no longer fit under the 60% global placement density, and below 50% the
# outline is 4% larger than the cells need. Either way the outline is derived again.
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used [utilization $floorplan ""]
set slice_used $used
set percent [expr {100.0 * $used / $core_area}]
verdict "slice utilization at floorplan" [format "%.1f%% (%.0f of %.0f um2)" $percent $used $core_area] "52% +- 2" \
  [expr {abs($percent - 52.0) <= 2.0}]

# Macros, with the side of the core and the side that the pins face
set core [$placed getCoreArea]
foreach {master orient side pins} {
  RM_IHPSG13_1P_256x64_c2_bm_bist R90 west east
  RM_IHPSG13_2P_256x32_c2_bm_bist R270 east west
} {
  set insts [macros_of $placed $master]
  if {[llength $insts] != 1} {
    verdict "slice $master" "[llength $insts] instances" 1 0
    continue
  }
  set inst [lindex $insts 0]
  set box [$inst getBBox]
  set name [lindex [split [$inst getName] .] end-1]
  set at [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  verdict "slice $name orientation" "[$inst getOrient], pins [pin_edge $inst]" "$orient, pins $pins" \
    [expr {[$inst getOrient] eq $orient && [pin_edge $inst] eq $pins}]
  verdict "slice $name at core edge" [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}] $dbu] "$side core edge" $at

  # Keep-outs: rows cut 4.8 um around the macro, a 20 um band at 40% in front of its pins
  verdict "slice $name halo" [expr {[halo_clear $placed $inst 4.8] ? "rows clear" : "row inside"}] "4.8 um" \
    [halo_clear $placed $inst 4.8]
  set band [expr {int(20 * $dbu)}]
  if {$pins eq "east"} {
    set covered [blockage_covers $placed [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax] 40]
  } else {
    set covered [blockage_covers $placed [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax] 40]
  }
  verdict "slice $name hold band" [expr {$covered ? "present" : "missing"}] "20 um at 40%, $pins of pins" $covered
}

# Pins: the ADC group on the south edge, the rest on the north edge
set die [$placed getDieArea]
set misplaced {}
set counts {south 0 north 0 east 0 west 0 none 0}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [port_edge $bterm $die]
  dict incr counts $edge
  set planned [expr {[string match adc_* $name] || $name in {clk_adc rst_adc_n} ? "south" : "north"}]
  if {$edge ne $planned} {
    lappend misplaced "$name:$edge"
  }
}
verdict "slice pin sides" "south [dict get $counts south], north [dict get $counts north], off [llength $misplaced] [lrange $misplaced 0 1]" \
  "ADC south, others north" [expr {[llength $misplaced] == 0}]

check_chains $placed slice {0 clk_dsp 1 clk_dsp 2 clk_dsp 3 clk_adc}

# Routing layers: signals up to Metal5, the grid and supply ports on TopMetal1
set signal_top [signal_top_layer flow/phase_slice/place.tcl]
verdict "slice signal layers" "up to $signal_top" "Metal5 at most" \
  [expr {[layer_index $tech $signal_top] <= [layer_index $tech Metal5]}]
lassign [supply_layers $placed] pin_layers grid_top
verdict "slice supply ports and grid" "ports $pin_layers, grid up to $grid_top" "TopMetal1" \
  [expr {$pin_layers eq "TopMetal1" && $grid_top eq "TopMetal1"}]

# TOP
# The floorplan figures come from the top's floorplan database, the others from its placed database or from a
# later layout of the top given in TOP_LAYOUT, such as an ECO's, which TOP_STAGE names in the report. TOP_FOLDER
# names the folder of another run of the top.
set top_folder $build/phase_detector
if {[info exists ::env(TOP_FOLDER)] && $::env(TOP_FOLDER) ne ""} {
  set top_folder $::env(TOP_FOLDER)
}
set floorplan [open_block $top_folder/floorplan.odb]
set layout_path $top_folder/place.odb
set stage placement
if {[info exists ::env(TOP_LAYOUT)] && $::env(TOP_LAYOUT) ne ""} {
  set layout_path $::env(TOP_LAYOUT)
  set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : [file tail $layout_path]}]
}
set placed [open_block $layout_path]
set tech [[$placed getDataBase] getTech]
set slice_master phase_slice
set capture_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Outline: a 2:1 landscape die with the four slices in one row
set die [$floorplan getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
set slices [macros_of $floorplan $slice_master]
verdict "top outline" [format "%s x %s um, aspect %.3f" [um [$die dx] $dbu] [um [$die dy] $dbu] $aspect] "2:1 landscape" \
  [expr {abs($aspect - 2.0) <= 0.01}]
set rows {}
foreach inst $slices {
  dict incr rows [[$inst getBBox] yMin]
}
verdict "top slice row" "[llength $slices] slices on [dict size $rows] rows" "4 slices in one row" \
  [expr {[llength $slices] == 4 && [dict size $rows] == 1}]

# Plain channels between neighbouring slices
set ordered [lsort -integer -index 0 [lmap inst $slices {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set widths {}
for {set index 1} {$index < [llength $ordered]} {incr index} {
  lappend widths [expr {([lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 1]) / double($dbu)}]
}
set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
verdict "top channels between slices" "[join [lmap width $widths {format %.2f $width}] {, }] um" "30 um at most" \
  [expr {[llength $widths] == 3 && $widest <= 30.0}]

# Utilization of the block: every level's cells and macros over the block's core at the floorplan, each
# slice instance counted with its own floorplan's cells and SRAMs after the scan swap. The band is the
# slice's.
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set top_used [utilization $floorplan $slice_master]
set block_used [expr {$top_used + [llength $slices] * $slice_used}]
set percent [expr {100.0 * $block_used / $core_area}]
verdict "block utilization at floorplan" [format "%.1f%% (%.0f of %.0f um2)" $percent $block_used $core_area] "52% +- 2" \
  [expr {[llength $slices] == 4 && abs($percent - 52.0) <= 2.0}]

# The top's own region, outside the slice row (slices and the channels between them), is the plan's
# figure, held to the plan's first budget of 52% and listed where it misses.
proc region_outside_row {block core slices} {
  set row_x0 [$core xMax]
  set row_x1 [$core xMin]
  set row_height 0
  foreach inst $slices {
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_height [$box getDY]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {([$core dx] * double([$core dy]) - ($row_x1 - $row_x0) * double($row_height)) / ($dbu * $dbu)}]
}
set outside [region_outside_row $floorplan $core $slices]
set percent [expr {100.0 * $top_used / $outside}]
verdict "top region at floorplan, plan budget" [format "%.1f%% (%.0f of %.0f um2)" $percent $top_used $outside] "52% +- 2" \
  [expr {[llength $slices] == 4 && abs($percent - 52.0) <= 2.0}] top-utilization
set placed_slices [macros_of $placed $slice_master]
set outside [region_outside_row $placed [$placed getCoreArea] $placed_slices]
set placed_used [utilization $placed $slice_master]
puts [format "%-40s %-44s %-36s %s" "top region at $stage, plan figure" \
  [format "%.1f%% (%.0f of %.0f um2)" [expr {100.0 * $placed_used / $outside}] $placed_used $outside] "no target" reported]

# Slices in R0 in one row, capture SRAMs in R0 against the north edge, pins south, one above each slice
set core [$placed getCoreArea]
set slices [macros_of $placed $slice_master]
set captures [macros_of $placed $capture_master]
set slice_boxes {}
foreach inst $slices {
  lappend slice_boxes [$inst getBBox]
  verdict "top [$inst getName] orientation" [$inst getOrient] R0 [expr {[$inst getOrient] eq "R0"}]
}
verdict "top capture SRAMs" [llength $captures] "one per slice" [expr {[llength $captures] == [llength $slices]}]
foreach inst $captures slice $slice_boxes {
  if {$inst eq "" || $slice eq ""} {
    continue
  }
  set box [$inst getBBox]
  set name [lindex [split [$inst getName] .] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$slice xMin] + [$slice xMax])) / 2}]
  verdict "top $name orientation" "[$inst getOrient], pins [pin_edge $inst]" "R0, pins south" \
    [expr {[$inst getOrient] eq "R0" && [pin_edge $inst] eq "south"}]
  verdict "top $name place" "north gap [um [expr {[$core yMax] - [$box yMax]}] $dbu], off centre [um $offset $dbu]" \
    "on the north edge, over its slice" [expr {[$box yMax] == [$core yMax] && $offset <= 0.48 * $dbu}]
  verdict "top $name halo" [expr {[halo_clear $placed $inst 4.8] ? "rows clear" : "row inside"}] "4.8 um" \
    [halo_clear $placed $inst 4.8]
  set covered [blockage_covers $placed [$box xMin] [expr {[$box yMin] - int(20 * $dbu)}] [$box xMax] [$box yMin] 40]
  verdict "top $name hold band" [expr {$covered ? "present" : "missing"}] "20 um at 40%, south of pins" $covered
}

# Channels between slices are blocked for cells
set blocked 0
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west [lindex $slice_boxes [expr {$index - 1}]]
  set east [lindex $slice_boxes $index]
  foreach blockage [$placed getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
        [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
      incr blocked
      break
    }
  }
}
verdict "top channels blocked" $blocked [expr {[llength $slice_boxes] - 1}] [expr {$blocked == [llength $slice_boxes] - 1}]

# Pins: ADC under its slice, clocks and register port in the north gap, loop port east, test west
set die [$placed getDieArea]
set row_top [expr {[lindex $slice_boxes 0] eq "" ? 0 : [[lindex $slice_boxes 0] yMax]}]
set gap_west [$core xMin]
set gap_east [$core xMax]
foreach inst [lrange $captures 1 2] {
  set box [$inst getBBox]
  if {[$box xMax] < [$die xCenter]} { set gap_west [$box xMax] }
  if {[$box xMin] > [$die xCenter]} { set gap_east [$box xMin] }
}
set misplaced {}
set counts {south 0 north 0 east 0 west 0 none 0}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [port_edge $bterm $die]
  dict incr counts $edge
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(?:clk_adc|rst_adc|adc)(\d)} $name -> index]} {
    set slice [lindex $slice_boxes $index]
    set good [expr {$edge eq "south" && $slice ne "" && $x >= [$slice xMin] && $x <= [$slice xMax]}]
  } elseif {[string match loop_* $name]} {
    set good [expr {$edge eq "east" && $y > $row_top}]
  } elseif {$name in {scan_en test_mode} || [string match scan_in* $name] || [string match scan_out* $name]} {
    set good [expr {$edge eq "west" && $y > $row_top}]
  } else {
    set good [expr {$edge eq "north" && $x > $gap_west && $x < $gap_east}]
  }
  if {!$good} {
    lappend misplaced "$name:$edge"
  }
}
verdict "top pin sides" \
  "S [dict get $counts south] N [dict get $counts north] E [dict get $counts east] W [dict get $counts west], off [llength $misplaced] [lrange $misplaced 0 0]" \
  "ADC under slice, N gap, loop E, test W" [expr {[llength $misplaced] == 0}]

# Registers by lane: each lane's within its lane, the centre's between the middle capture SRAMs, the loop
# port's along the east edge. Legalization and the repair after the fences may push a register a little out
# of its fence, so the loop-port band is allowed half its depth again.
source flow/phase_detector/setup.tcl
proc register_span {block prefixes} {
  set xs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[llength $xs] / 2}]]
}
set lane_west [$core xMin]
for {set lane 0} {$lane < [llength $slice_boxes]} {incr lane} {
  if {$lane + 1 < [llength $slice_boxes]} {
    set lane_east [expr {([[lindex $slice_boxes $lane] xMax] + [[lindex $slice_boxes [expr {$lane + 1}]] xMin]) / 2}]
  } else {
    set lane_east [$core xMax]
  }
  set span [register_span $placed [lmap prefix $lane_prefixes {format $prefix $lane}]]
  if {$span eq ""} {
    verdict "top lane $lane registers" none "x [um $lane_west $dbu] to [um $lane_east $dbu]" 0
  } else {
    lassign $span west east count
    verdict "top lane $lane registers" "$count, x [um $west $dbu] to [um $east $dbu]" "x [um $lane_west $dbu] to [um $lane_east $dbu]" \
      [expr {$west >= $lane_west && $east <= $lane_east}] top-lanes
  }
  set lane_west $lane_east
}
set span [register_span $placed $centre_prefixes]
if {$span eq ""} {
  verdict "top centre registers" none "between the middle SRAMs" 0
} else {
  lassign $span west east count
  verdict "top centre registers" "$count, x [um $west $dbu] to [um $east $dbu]" "x [um $gap_west $dbu] to [um $gap_east $dbu]" \
    [expr {$west >= $gap_west && $east <= $gap_east}]
}
set span [register_span $placed $loop_port_prefixes]
set limit [expr {1.5 * $loop_band_depth}]
if {$span eq ""} {
  verdict "top loop-port registers" none "within $limit um of the east core edge" 0
} else {
  lassign $span west east count
  set depth [expr {([$core xMax] - $west) / double($dbu)}]
  verdict "top loop-port registers" [format "%d, up to %.1f um from the east core edge" $count $depth] \
    "band $loop_band_depth um, at most $limit" [expr {$depth <= $limit}]
}

# Buffers on a port's net. On a routed layout hold repair may stand between an input pin and its port buffer,
# so the search goes on through hold cells, which are found by their names.
proc port_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(hold|loop_pad)_} [$inst getName]]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set buffers 0
set ports 0
set west [$core xMax]
foreach bterm [$placed getBTerms] {
  if {![string match loop_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports
  foreach inst [port_buffers [$bterm getNet]] {
    incr buffers
    set west [expr {min($west, [[$inst getBBox] xMin])}]
  }
}
set depth [expr {([$core xMax] - $west) / double($dbu)}]
verdict "top loop-port port buffers" [format "%d, up to %.1f um from the east core edge" $buffers $depth] \
  "one for each of $ports ports, at most $limit um" [expr {$buffers == $ports && $depth <= $limit}]

# Scan chains of the top's own flops
check_chains $placed top {16 clk_dsp 17 clk_dsp 18 clk_dsp 19 clk_fab}

# Routing layers: signals up to TopMetal1, the grid and supply ports on TopMetal2. A routed layout is judged by
# its wires, a placed one by the layers that the flow sets.
set signal_top [routed_top_layer $placed]
set signal_source "wires up to"
if {$signal_top eq "none"} {
  set signal_top [signal_top_layer flow/phase_detector/place.tcl]
  set signal_source "up to"
}
verdict "top signal layers" "$signal_source $signal_top" "TopMetal1 at most" \
  [expr {[layer_index $tech $signal_top] <= [layer_index $tech TopMetal1]}]
lassign [supply_layers $placed] pin_layers grid_top
verdict "top supply ports and grid" "ports $pin_layers, grid up to $grid_top" "TopMetal2" \
  [expr {$pin_layers eq "TopMetal2" && $grid_top eq "TopMetal2"}]

finish
