source flow/common/kit.tcl

set out $::env(OUT)
set master_name RM_IHPSG13_1P_256x64_c2_bm_bist

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_dir/lef/$master_name.lef

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip sram_trial]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu
set master [$db findMaster $master_name]

# TURNED MACRO
# R90 stands as in the slice's west column, pins facing east; R0 is the control.
set inst [odb::dbInst_create $block $master u_history]
$inst setOrient $::env(ORIENT)
$inst setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$inst setPlacementStatus FIRM

set box [$inst getBBox]
$block setDieArea [odb::new_Rect 0 0 \
  [expr {[$box xMax] + 20 * $dbu}] [expr {[$box yMax] + 20 * $dbu}]]

puts "macro $master_name orient [$inst getOrient] bbox [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"

write_db $out/sram_trial.odb
write_def $out/sram_trial.def
