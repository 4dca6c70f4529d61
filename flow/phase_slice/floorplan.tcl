source flow/common/load.tcl
source flow/phase_slice/setup.tcl

read_views
read_verilog $::env(NETLIST)
link_design phase_slice
read_sdc $::env(SDC)
source flow/common/rc.tcl

# ABC BUFFERS
# Synthesis buffers for an unplaced netlist; repair after placement sizes the real ones.
remove_buffers
set block [ord::get_db_block]
set logic_cells [llength [$block getInsts]]

# OUTLINE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/common/tracks.tcl

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set history [lindex [get_cells -filter "ref_name == $history_master"] 0]
set table [lindex [get_cells -filter "ref_name == $table_master"] 0]
set history_inst [$block findInst [get_full_name $history]]
set table_inst [$block findInst [get_full_name $table]]

$history_inst setOrient $history_orient
$history_inst setLocation [$core xMin] [expr {int($history_bottom * $dbu)}]
$history_inst setPlacementStatus FIRM

$table_inst setOrient $table_orient
set table_height [[$table_inst getMaster] getWidth]
set table_width [[$table_inst getMaster] getHeight]
$table_inst setLocation [expr {[$core xMax] - $table_width}] \
  [expr {[$core yMax] - $table_height - int($table_top_gap * $dbu)}]
$table_inst setPlacementStatus FIRM

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc pin_band {block box side width density} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($width * $dbu)}]
  if {$side eq "east"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setMaxDensity $density
}
pin_band $block [$history_inst getBBox] east $pin_band_width $pin_band_density
pin_band $block [$table_inst getBBox] west $pin_band_width $pin_band_density

# Narrow gap between the table SRAM and the north edge
set table_bbox [$table_inst getBBox]
odb::dbBlockage_create $block [$table_bbox xMin] [$table_bbox yMax] [$table_bbox xMax] [$core yMax]

# PINS
set south_ports [get_ports {clk_adc rst_adc_n adc_*}]
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_ports $port] < 0} {
    lappend north_ports $port
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:[join $south_span -]
set_io_pin_constraint -pin_names $north_ports -region top:[join $north_span -]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# SCAN
source flow/common/scan_swap.tcl

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: %d cells without ABC buffers, cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $logic_cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $out/floorplan.odb
