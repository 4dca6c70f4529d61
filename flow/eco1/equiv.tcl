yosys -import
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# CELLS
# Standard cells with their functions, so that their flops and gates are flattened into logic; macros and the
# slice as boxes
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog -lib $::env(SLICE_NETLIST)

# NETLISTS
read_verilog $::env(GOLD)
yosys rename phase_detector gold
read_verilog $::env(GATE)
yosys rename phase_detector gate
flatten gold gate

# Nets that synthesis named itself are left out of the matching, since their names mean nothing across runs.
yosys rename -hide gold/w:_* gate/w:_*
opt_clean gold gate
async2sync gold gate

# PROOF
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $::env(OUT) equiv_status
