source flow/common/load.tcl
source flow/phase_detector/setup.tcl

read_views
read_verilog $::env(NETLIST)
link_design phase_detector
read_sdc $::env(SDC)
source flow/common/rc.tcl

# ABC BUFFERS
remove_buffers
set block [ord::get_db_block]
set logic_cells [llength [$block getInsts]]

# OUTLINE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/common/tracks.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value grid} {
  return [expr {int(round($value / double($grid))) * $grid}]
}
set site_width [expr {int(0.48 * $dbu)}]
set row_height [expr {int(3.78 * $dbu)}]

# SLICES
set slices [instances_of $block $slice_master]
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_width [$slice_master_db getWidth]
set slice_height [$slice_master_db getHeight]
set gap [expr {int($slice_gap * $dbu)}]
set row_width [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $gap}]
set slice_x [snap [expr {[$core xMin] + ([$core dx] - $row_width) / 2}] $site_width]
set slice_y [snap [expr {[$core yMin] + $south_strip * $dbu}] $row_height]

set slice_boxes {}
foreach name $slices {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $slice_x $slice_y
  $inst setPlacementStatus FIRM
  lappend slice_boxes [list $slice_x [expr {$slice_x + $slice_width}]]
  set slice_x [expr {$slice_x + $slice_width + $gap}]
}

# Channels between slices take only repeaters, for the nets between the north and south strips.
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west [lindex $slice_boxes [expr {$index - 1}] 1]
  set east [lindex $slice_boxes $index 0]
  set channel [odb::dbBlockage_create $block $west $slice_y $east [expr {$slice_y + $slice_height}]]
  $channel setSoft
}

# LANES
# Lane N stands over slice N and is as wide as the slice pitch, from the middle of one channel to the next.
set lane_edges [list [$core xMin]]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  lappend lane_edges [expr {([lindex $slice_boxes [expr {$index - 1}] 1] + [lindex $slice_boxes $index 0]) / 2}]
}
lappend lane_edges [$core xMax]

proc lane_members {lane} {
  return [lmap prefix $::lane_prefixes {format $prefix $lane}]
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# CAPTURE SRAMS
# Capture SRAM N is the one inside lane N's hierarchy, centred over slice N.
set captures {}
foreach box $slice_boxes {
  set lane [llength $captures]
  set found {}
  foreach name [instances_of $block $capture_master] {
    if {[has_prefix $name [lane_members $lane]]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: lane $lane holds [llength $found] capture SRAMs"
  }
  lappend captures [lindex $found 0]
}
set capture_master_db [[ord::get_db] findMaster $capture_master]
set capture_width [$capture_master_db getWidth]
set capture_height [$capture_master_db getHeight]
foreach name $captures box $slice_boxes {
  set inst [$block findInst $name]
  set centre [expr {([lindex $box 0] + [lindex $box 1]) / 2}]
  $inst setOrient R0
  $inst setLocation [snap [expr {$centre - $capture_width / 2}] $site_width] [expr {[$core yMax] - $capture_height}]
  $inst setPlacementStatus FIRM

  # Hold-cell band below the pin edge
  set bbox [$inst getBBox]
  set band [odb::dbBlockage_create $block [$bbox xMin] [expr {[$bbox yMin] - int($pin_band_width * $dbu)}] [$bbox xMax] [$bbox yMin]]
  $band setMaxDensity $pin_band_density
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Clocks, resets and the register port stand in the gap between the two middle capture SRAMs.
set centre [[$block getDieArea] xCenter]
set gap_west [$core xMin]
set gap_east [$core xMax]
foreach name $captures {
  set bbox [[$block findInst $name] getBBox]
  if {[$bbox xMax] <= $centre && [$bbox xMax] > $gap_west} {
    set gap_west [$bbox xMax]
  }
  if {[$bbox xMin] >= $centre && [$bbox xMin] < $gap_east} {
    set gap_east [$bbox xMin]
  }
}
set north_span [list [expr {$gap_west / double($dbu) + 5}] [expr {$gap_east / double($dbu) - 5}]]
set_io_pin_constraint -pin_names [get_ports {clk_dsp clk_fab scan_clk rst_dsp_n rst_fab_n ahb_*}] -region top:[join $north_span -]

# East and west pins stay beside the north strip, since the slice row fills the core's width.
set strip_span [list [expr {($slice_y + $slice_height) / double($dbu) + 20}] [expr {[$core yMax] / double($dbu) - 20}]]
set_io_pin_constraint -pin_names [get_ports loop_*] -region right:[join $strip_span -]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] -region left:[join $strip_span -]
foreach name $slices box $slice_boxes {
  regexp {(\d+)$} $name -> index
  set west [expr {([lindex $box 0] + 250 * $dbu) / double($dbu)}]
  set east [expr {([lindex $box 1] - 250 * $dbu) / double($dbu)}]
  set_io_pin_constraint -pin_names [get_ports "clk_adc$index rst_adc${index}_n adc${index}_*"] -region bottom:$west-$east
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# CLOCK MUXES
# Each clock mux stands at its clock pin, fixed before placement.
foreach port [get_ports {clk_dsp clk_fab clk_adc*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set x [snap [expr {[$pin_box xMin] - [$core xMin]}] $site_width]
    if {[$pin_box yMin] > [$core yMax]} {
      set y [expr {[$core yMin] + [snap [expr {[$core dy] - 3 * $row_height}] $row_height]}]
    } else {
      set y [expr {[$core yMin] + $row_height}]
    }
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation [expr {[$core xMin] + $x}] $y
    $inst setPlacementStatus FIRM
  }
}

# SCAN
source flow/common/scan_swap.tcl

# GROUPS
# Registers, clock gates and SRAMs belong to a lane, the centre or the loop port by their instance names, and
# slice N belongs to lane N. Synthesis is flat and ABC's cells carry no hierarchy, so a combinational cell
# joins the group of the registers that its outputs reach through other combinational cells, if they all
# belong to one, or else the one group whose registers drive it. Logic shared by several groups both ways
# stays outside every fence.
dict set group_prefixes centre $centre_prefixes
dict set group_prefixes loop_port $loop_port_prefixes
for {set lane 0} {$lane < [llength $slice_boxes]} {incr lane} {
  dict set group_prefixes lane$lane [lane_members $lane]
}

# Group of a sequential cell or macro by name, none for one outside every group, "" for a logic cell
proc named_group {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq $::slice_master} {
    regexp {(\d+)$} [$inst getName] -> index
    return lane$index
  }
  if {![$master isSequential] && ![$master isBlock]} {
    return ""
  }
  dict for {group prefixes} $::group_prefixes {
    if {[has_prefix [$inst getName] $prefixes]} {
      return $group
    }
  }
  return none
}

# Groups of the registers and macros that a logic cell's outputs reach (forward) or that drive its inputs
proc cone_groups {inst direction} {
  global cone
  set key $direction,[$inst getId]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set group [named_group [$other getInst]]
      if {$group eq ""} {
        foreach reached [cone_groups [$other getInst] $direction] {
          dict set found $reached 1
        }
      } elseif {$group ne "none"} {
        dict set found $group 1
      }
    }
  }
  set cone($key) [dict keys $found]
  return $cone($key)
}

# The loop-port band holds only its registers, their port buffers and padding. The logic in front of the
# registers goes to the lane beside the band.
set east_lane lane[expr {[llength $slice_boxes] - 1}]
proc logic_group {groups} {
  if {[llength $groups] != 1} {
    return ""
  }
  if {$groups eq "loop_port"} {
    return $::east_lane
  }
  return $groups
}

# A logic cell goes with the one group that its outputs reach, or else with the one group that drives it.
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [named_group $inst]
  if {$group eq ""} {
    set group [logic_group [cone_groups $inst forward]]
    if {$group eq ""} {
      set group [logic_group [cone_groups $inst backward]]
    }
  }
  if {$group ne "" && $group ne "none"} {
    dict lappend members $group $inst
  }
}

proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

# FENCES
# Each group is fenced, and the placer keeps every other cell out of its fence. A lane takes its part of the
# north strip round its capture SRAM, clear of the hold band, the centre and the loop-port band; the gaps at
# the lane boundaries take the shared logic.
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  }
  return $pieces
}

proc fence {block name insts boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * double($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.0f um2 of cells in %.0f um2" $name [llength $insts] \
    [expr {[group_area $insts] / $::dbu / $::dbu}] [expr {$area / $::dbu / $::dbu}]]
}

set clearance [expr {int($fence_clearance * $dbu)}]
set row_top [expr {$slice_y + $slice_height}]
set halo [expr {int($macro_halo * $dbu)}]
set reserved {}
foreach name $captures {
  set box [[$block findInst $name] getBBox]
  lappend reserved [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - int($pin_band_width * $dbu)}] \
    [expr {[$box xMax] + $halo}] [$core yMax]]
}

# Loop-port registers in a band along the east pins
set loop_west [snap [expr {[$core xMax] - $loop_band_depth * $dbu}] $site_width]
set loop_insts {}
foreach inst [dict get $members loop_port] {
  if {[[$inst getMaster] isSequential]} {
    lappend loop_insts $inst
  }
}
fence $block loop_port $loop_insts [list [list $loop_west $row_top [$core xMax] [$core yMax]]]
lappend reserved [list [expr {$loop_west - $clearance}] $row_top [$core xMax] [$core yMax]]

# Centre between the middle capture SRAMs, from the north edge down as far as its cells need
set centre_west [expr {[[[$block findInst [lindex $captures 1]] getBBox] xMax] + $halo}]
set centre_east [expr {[[[$block findInst [lindex $captures 2]] getBBox] xMin] - $halo}]
set centre_height [expr {[group_area [dict get $members centre]] / $centre_density / ($centre_east - $centre_west)}]
set centre_bottom [snap [expr {[$core yMax] - $centre_height}] $row_height]
fence $block centre [dict get $members centre] [list [list $centre_west $centre_bottom $centre_east [$core yMax]]]
lappend reserved [list [expr {$centre_west - $clearance}] [expr {$centre_bottom - $clearance}] \
  [expr {$centre_east + $clearance}] [$core yMax]]

# Lanes
for {set lane 0} {$lane < [llength $slice_boxes]} {incr lane} {
  set west [snap [expr {[lindex $lane_edges $lane] + ($lane > 0 ? $clearance : 0)}] $site_width]
  set east [snap [expr {[lindex $lane_edges [expr {$lane + 1}]] - $clearance}] $site_width]
  set boxes [list [list $west $row_top $east [$core yMax]]]
  foreach cut $reserved {
    set boxes [subtract $boxes $cut]
  }
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $clearance && $y1 - $y0 >= $clearance} {
      lappend kept $box
    }
  }
  fence $block lane$lane [dict get $members lane$lane] $kept
}

# REPORT
# Utilization counts cells and macros outside the slice outlines and their channels.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slice_row_area [expr {double($row_width) * $slice_height / ($dbu * $dbu)}]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $slice_row_area}]
puts [format "floorplan: %d cells without ABC buffers, cells %.0f um2, macros %.0f um2, area outside slices %.0f um2, utilization %.1f%%" \
  $logic_cells $cell_area $macro_area $free_area [expr {100 * ($cell_area + $macro_area) / $free_area}]]

write_db $out/floorplan.odb
