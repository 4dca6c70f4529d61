yosys -import

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Scan flops come only from the scan swap, clock gates only from the clock_gate wrapper.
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
# Hardened blocks stay instances of a black box.
set blackbox_args {}
foreach module $::env(BLACKBOX) {
  lappend blackbox_args --blackboxed-module $module
}
# SEPARATE MODULES
# ABC maps a module against its longest path and recovers area on every shorter one. In the flat top that path is
# a deep table write of the engine, and the engines' adders came out nearly ripple (30 cells deep in run
# top_lanes_route_9). Instances of SEPARATE_MODULES are mapped as modules of their own and flattened after ABC.
set separate [expr {[info exists ::env(SEPARATE_MODULES)] ? $::env(SEPARATE_MODULES) : ""}]
set hierarchy_args [expr {[llength $separate] > 0 ? "--keep-hierarchy" : ""}]
read_slang --ignore-assertions {*}$hierarchy_args {*}$blackbox_args --top $top {*}$::env(RTL)
hierarchy -check -top $top
foreach module $separate {
  select -assert-min 1 =${module}\$*
  setattr -mod -set keep_hierarchy 1 =${module}\$*
}
if {[llength $separate] > 0} {
  flatten
}

# The hardened slice is built with the package's FILTER_TAPS; OpenSTA reads no parameter on an instance.
foreach module $::env(BLACKBOX) {
  setparam -unset FILTER_TAPS t:$module
}

# KEPT REGISTERS
# Flat synthesis merges registers that hold the same value, wherever they stand. The register stations' copies of
# the register bus are such registers on purpose (one hop a lane), and merged they made one station's copy drive two
# lanes across the die. KEEP_REGISTERS names the wires of registers that stay apart, as wildcard patterns.
foreach pattern [split [string trim [expr {[info exists ::env(KEEP_REGISTERS)] ? $::env(KEEP_REGISTERS) : ""}]]] {
  select -set kept w:$pattern %ci1 t:\$*dff* %i
  select -assert-min 1 @kept
  setattr -set keep 1 @kept
  select -count @kept
}

# GENERIC
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v
renames -wire
opt -purge

# FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# CELLS
setundef -zero
set period_ps [expr {int($::env(PERIOD_NS) * 1000)}]
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_2"
puts $file "set_load 10.0"
close $file
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps
if {[llength $separate] > 0} {
  setattr -mod -unset keep_hierarchy
  flatten
  hierarchy -top $top
  foreach module $separate {
    select -assert-none =${module}\$*
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
