yosys -import

# Synthesis as flow/common/synth.tcl runs it, with the hierarchy kept, so that each unit's cells can be counted.
# The counts differ from the flat netlist's by the logic that flattening shares or removes across units.
set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $cell_lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set blackbox_args {}
foreach module $::env(BLACKBOX) {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --ignore-assertions --keep-hierarchy {*}$blackbox_args --top $top {*}$::env(RTL)
hierarchy -check -top $top

# GENERIC, HIERARCHY KEPT
synth -top $top -booth -extra-map +/choices/kogge-stone.v
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set period_ps [expr {int($::env(PERIOD_NS) * 1000)}]
set constraints $out/cells_by_unit.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_2"
puts $file "set_load 10.0"
close $file
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps
opt_clean -purge

# BUFFERS
# ABC's buffers are left out of the count, as the floorplan stage removes them.
select -set abc_buffers t:sg13g2_buf_*
tee -o $out/cells_by_unit_buffers.txt stat -liberty $cell_lib @abc_buffers
delete @abc_buffers
tee -o $out/cells_by_unit.txt stat -liberty $cell_lib -top $top
