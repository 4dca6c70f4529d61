include = "signoff/phase_detector_eco1.limits.toml"
name = "phase_detector_eco1"
# Release 1.5: release 1.4 with the patches of eco/ applied to a copy of its RTL, model and testbench, laid out
# by a new run of the top's flow on release 1.4's slice
design = "eco/design.json"
# clk_fab is divided from clk_dsp's source and edge-aligned with it, so paths between them are timed
related_clocks = [["clk_dsp", "clk_fab"]]

[files]
synth = "build/eco1/phase_detector/synth.v"
odb = "build/eco1/phase_detector/final_named.odb"
gds = "build/eco1/phase_detector/final.gds"

# Over 10,000 cells the kit's extra rules run as at a release, where they are left out.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/phase_detector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phase_detector.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "phase_slice"
lef = "build/phase_slice/views/phase_slice.lef"
gds = "build/phase_slice/final.gds"
lib = { slow = "build/phase_slice/views/phase_slice_slow.lib", typical = "build/phase_slice/views/phase_slice_typ.lib", fast = "build/phase_slice/views/phase_slice_fast.lib" }
report = "build/signoff/phase_slice/report.json"

# The slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] marks a transfer.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite transfer type: htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) for this word-access slave"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and chains are stitched after placement"

# SCAN PORT BUDGETS
# In functional mode each chain's ports are timed on the chain's own clock. The tester holds them then, so the
# clk_dsp chains take 2.0 ns outside and leave the route from the west edge to the far slices inside the cycle.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[16]", "scan_in[17]", "scan_in[18]"]
modes = ["func"]
input_ns = [0.3, 2.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]"]
modes = ["func"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = ["scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.5, 7.5]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 7.5]

# Shift mode times every port against scan_clk at 40 ns.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

# POWER
# The chip's grid meets the TopMetal2 straps at their west and east ends, so each strap is fed there alone.
# The southern VDD strap (y = 14 um) ends at x = 1,800.9 um in the grid as built, so it is fed at its west end only.
[power]
sources.VDD = [
  ["TopMetal2", 10.7, 14],
  ["TopMetal2", 10.7, 39.69], ["TopMetal2", 3617.62, 39.69],
  ["TopMetal2", 10.7, 77.49], ["TopMetal2", 3617.62, 77.49],
  ["TopMetal2", 10.7, 115.29], ["TopMetal2", 3617.62, 115.29],
  ["TopMetal2", 10.7, 153.09], ["TopMetal2", 3617.62, 153.09],
  ["TopMetal2", 10.7, 190.89], ["TopMetal2", 3617.62, 190.89],
  ["TopMetal2", 10.7, 228.69], ["TopMetal2", 3617.62, 228.69],
  ["TopMetal2", 10.7, 266.49], ["TopMetal2", 3617.62, 266.49],
  ["TopMetal2", 10.7, 304.29], ["TopMetal2", 3617.62, 304.29],
  ["TopMetal2", 10.7, 342.09], ["TopMetal2", 3617.62, 342.09],
  ["TopMetal2", 10.7, 379.89], ["TopMetal2", 3617.62, 379.89],
  ["TopMetal2", 10.7, 417.69], ["TopMetal2", 3617.62, 417.69],
  ["TopMetal2", 10.7, 455.49], ["TopMetal2", 3617.62, 455.49],
  ["TopMetal2", 10.7, 493.29], ["TopMetal2", 3617.62, 493.29],
  ["TopMetal2", 10.7, 531.09], ["TopMetal2", 3617.62, 531.09],
  ["TopMetal2", 10.7, 568.89], ["TopMetal2", 3617.62, 568.89],
  ["TopMetal2", 10.7, 606.69], ["TopMetal2", 3617.62, 606.69],
  ["TopMetal2", 10.7, 644.49], ["TopMetal2", 3617.62, 644.49],
  ["TopMetal2", 10.7, 682.29], ["TopMetal2", 3617.62, 682.29],
  ["TopMetal2", 10.7, 720.09], ["TopMetal2", 3617.62, 720.09],
  ["TopMetal2", 10.7, 757.89], ["TopMetal2", 3617.62, 757.89],
  ["TopMetal2", 10.7, 795.69], ["TopMetal2", 3617.62, 795.69],
  ["TopMetal2", 10.7, 833.49], ["TopMetal2", 3617.62, 833.49],
  ["TopMetal2", 10.7, 871.29], ["TopMetal2", 3617.62, 871.29],
  ["TopMetal2", 10.7, 909.09], ["TopMetal2", 3617.62, 909.09],
  ["TopMetal2", 10.7, 946.89], ["TopMetal2", 3617.62, 946.89],
  ["TopMetal2", 10.7, 984.69], ["TopMetal2", 3617.62, 984.69],
  ["TopMetal2", 10.7, 1022.49], ["TopMetal2", 3617.62, 1022.49],
  ["TopMetal2", 10.7, 1060.29], ["TopMetal2", 3617.62, 1060.29],
  ["TopMetal2", 10.7, 1098.09], ["TopMetal2", 3617.62, 1098.09],
  ["TopMetal2", 10.7, 1135.89], ["TopMetal2", 3617.62, 1135.89],
  ["TopMetal2", 10.7, 1173.69], ["TopMetal2", 3617.62, 1173.69],
  ["TopMetal2", 10.7, 1211.49], ["TopMetal2", 3617.62, 1211.49],
  ["TopMetal2", 10.7, 1249.29], ["TopMetal2", 3617.62, 1249.29],
  ["TopMetal2", 10.7, 1287.09], ["TopMetal2", 3617.62, 1287.09],
  ["TopMetal2", 10.7, 1324.89], ["TopMetal2", 3617.62, 1324.89],
  ["TopMetal2", 10.7, 1362.69], ["TopMetal2", 3617.62, 1362.69],
  ["TopMetal2", 10.7, 1400.49], ["TopMetal2", 3617.62, 1400.49],
  ["TopMetal2", 10.7, 1438.29], ["TopMetal2", 3617.62, 1438.29],
  ["TopMetal2", 10.7, 1476.09], ["TopMetal2", 3617.62, 1476.09],
  ["TopMetal2", 10.7, 1513.89], ["TopMetal2", 3617.62, 1513.89],
  ["TopMetal2", 10.7, 1551.69], ["TopMetal2", 3617.62, 1551.69],
  ["TopMetal2", 10.7, 1589.49], ["TopMetal2", 3617.62, 1589.49],
  ["TopMetal2", 10.7, 1627.29], ["TopMetal2", 3617.62, 1627.29],
  ["TopMetal2", 10.7, 1665.09], ["TopMetal2", 3617.62, 1665.09],
  ["TopMetal2", 10.7, 1702.89], ["TopMetal2", 3617.62, 1702.89],
  ["TopMetal2", 10.7, 1740.69], ["TopMetal2", 3617.62, 1740.69],
  ["TopMetal2", 10.7, 1778.49], ["TopMetal2", 3617.62, 1778.49],
]
sources.VSS = [
  ["TopMetal2", 10.7, 20.79], ["TopMetal2", 3617.62, 20.79],
  ["TopMetal2", 10.7, 58.59], ["TopMetal2", 3617.62, 58.59],
  ["TopMetal2", 10.7, 96.39], ["TopMetal2", 3617.62, 96.39],
  ["TopMetal2", 10.7, 134.19], ["TopMetal2", 3617.62, 134.19],
  ["TopMetal2", 10.7, 171.99], ["TopMetal2", 3617.62, 171.99],
  ["TopMetal2", 10.7, 209.79], ["TopMetal2", 3617.62, 209.79],
  ["TopMetal2", 10.7, 247.59], ["TopMetal2", 3617.62, 247.59],
  ["TopMetal2", 10.7, 285.39], ["TopMetal2", 3617.62, 285.39],
  ["TopMetal2", 10.7, 323.19], ["TopMetal2", 3617.62, 323.19],
  ["TopMetal2", 10.7, 360.99], ["TopMetal2", 3617.62, 360.99],
  ["TopMetal2", 10.7, 398.79], ["TopMetal2", 3617.62, 398.79],
  ["TopMetal2", 10.7, 436.59], ["TopMetal2", 3617.62, 436.59],
  ["TopMetal2", 10.7, 474.39], ["TopMetal2", 3617.62, 474.39],
  ["TopMetal2", 10.7, 512.19], ["TopMetal2", 3617.62, 512.19],
  ["TopMetal2", 10.7, 549.99], ["TopMetal2", 3617.62, 549.99],
  ["TopMetal2", 10.7, 587.79], ["TopMetal2", 3617.62, 587.79],
  ["TopMetal2", 10.7, 625.59], ["TopMetal2", 3617.62, 625.59],
  ["TopMetal2", 10.7, 663.39], ["TopMetal2", 3617.62, 663.39],
  ["TopMetal2", 10.7, 701.19], ["TopMetal2", 3617.62, 701.19],
  ["TopMetal2", 10.7, 738.99], ["TopMetal2", 3617.62, 738.99],
  ["TopMetal2", 10.7, 776.79], ["TopMetal2", 3617.62, 776.79],
  ["TopMetal2", 10.7, 814.59], ["TopMetal2", 3617.62, 814.59],
  ["TopMetal2", 10.7, 852.39], ["TopMetal2", 3617.62, 852.39],
  ["TopMetal2", 10.7, 890.19], ["TopMetal2", 3617.62, 890.19],
  ["TopMetal2", 10.7, 927.99], ["TopMetal2", 3617.62, 927.99],
  ["TopMetal2", 10.7, 965.79], ["TopMetal2", 3617.62, 965.79],
  ["TopMetal2", 10.7, 1003.59], ["TopMetal2", 3617.62, 1003.59],
  ["TopMetal2", 10.7, 1041.39], ["TopMetal2", 3617.62, 1041.39],
  ["TopMetal2", 10.7, 1079.19], ["TopMetal2", 3617.62, 1079.19],
  ["TopMetal2", 10.7, 1116.99], ["TopMetal2", 3617.62, 1116.99],
  ["TopMetal2", 10.7, 1154.79], ["TopMetal2", 3617.62, 1154.79],
  ["TopMetal2", 10.7, 1192.59], ["TopMetal2", 3617.62, 1192.59],
  ["TopMetal2", 10.7, 1230.39], ["TopMetal2", 3617.62, 1230.39],
  ["TopMetal2", 10.7, 1268.19], ["TopMetal2", 3617.62, 1268.19],
  ["TopMetal2", 10.7, 1305.99], ["TopMetal2", 3617.62, 1305.99],
  ["TopMetal2", 10.7, 1343.79], ["TopMetal2", 3617.62, 1343.79],
  ["TopMetal2", 10.7, 1381.59], ["TopMetal2", 3617.62, 1381.59],
  ["TopMetal2", 10.7, 1419.39], ["TopMetal2", 3617.62, 1419.39],
  ["TopMetal2", 10.7, 1457.19], ["TopMetal2", 3617.62, 1457.19],
  ["TopMetal2", 10.7, 1494.99], ["TopMetal2", 3617.62, 1494.99],
  ["TopMetal2", 10.7, 1532.79], ["TopMetal2", 3617.62, 1532.79],
  ["TopMetal2", 10.7, 1570.59], ["TopMetal2", 3617.62, 1570.59],
  ["TopMetal2", 10.7, 1608.39], ["TopMetal2", 3617.62, 1608.39],
  ["TopMetal2", 10.7, 1646.19], ["TopMetal2", 3617.62, 1646.19],
  ["TopMetal2", 10.7, 1683.99], ["TopMetal2", 3617.62, 1683.99],
  ["TopMetal2", 10.7, 1721.79], ["TopMetal2", 3617.62, 1721.79],
  ["TopMetal2", 10.7, 1759.59], ["TopMetal2", 3617.62, 1759.59],
  ["TopMetal2", 10.7, 1797.39], ["TopMetal2", 3617.62, 1797.39],
]

# CROSSINGS
# The synchroniser scheme requires a first stage that feeds one flip-flop, so this reset is listed as other.
[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
to = ["u_reset_dsp.u_synchronizer.stage1"]
modes = ["func"]
reason = "Sampled by a two-flop synchronizer, so the clk_dsp reset asserts and releases at clk_dsp edges. Its first stage feeds two clk_dsp flip-flops: its second stage, the internal reset, and loop_setpoint_ready, which must be low at the edge at which the internal reset first clears the loop port. Each has a whole clk_dsp period behind the first stage, so both see the pin through two flops. A first stage that has not settled within that period can let ready fall one edge after the reset asserts, the same event that a single two-flop synchronizer fails on. The bench checks ready at every edge around rst_dsp_n. test_mode bypasses the synchronizer so that the tester holds the reset."

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_fab.u_synchronizer.stage1"]
modes = ["func"]
reason = "Sampled by a two-flop synchronizer, so the clk_fab reset asserts and releases at clk_fab edges. test_mode bypasses it so that the tester holds the reset."

[[crossing]]
scheme = "other"
from = ["rst_adc0_n", "rst_adc1_n", "rst_adc2_n", "rst_adc3_n"]
to = ["u_slice*.rst_adc_n"]
modes = ["func"]
reason = "Each ADC reset goes straight to its slice, which synchronizes it into clk_adc and clk_dsp. The slice's own crossings check holds those synchronizers."

[[crossing]]
scheme = "other"
from = ["u_reset_dsp.u_synchronizer.stage2"]
to = ["u_slice*.rst_dsp_n"]
modes = ["func"]
reason = "The synchronized clk_dsp reset also clears each slice's clk_adc side, with its release synchronized in clk_adc inside the slice. The slice's own crossings check holds that synchronizer."

# COVERAGE EXCLUSIONS
# An exclusion leaves out every point of each line that carries its text, in every instance of the module.
# The state defaults of register_station and engine_sequencer stay in the count as missed points, since their
# line text also stands on case defaults that inputs reach.
[[coverage.exclude]]
module = "cordic"
text = ["if (pulse_x < 21'sd0) begin"]
reason = "No input reaches the clamp at zero. x is loaded at zero or above, since a vector with x below zero is turned by half a turn first, and every iteration adds the shifted magnitude of y to x. x stays below 2^19, so it never wraps."

[[coverage.exclude]]
module = "slice_registers"
text = ["end else if (tap_selected) begin"]
reason = "The top's decoder passes only the mapped slice offsets (NCO_STEP, SLICE_STATUS and the taps, as in Interface, Register map), so no read reaches an unmapped offset."

[[coverage.exclude]]
module = "register_station"
text = ["end else if (settings_write) begin"]
reason = "The settings gate opens only for a settings write or a reset, so the arm in which neither holds runs only while scan_en forces the gate open. That is scan shift, in which the netlist's scan flops shift their chain, and the RTL has no behaviour there to check."

[[coverage.exclude]]
module = "register_centre"
text = ["default: begin"]
reason = "The AHB slave answers every address outside the top, slice, table and capture windows with ERROR and never passes it to the bridge, so no access that reaches the centre falls to the default of the window decode."

[[coverage.exclude]]
module = "engine_arithmetic"
text = ["end else if (value_wide[16]) begin"]
reason = "The negative limit needs a product below -2^38, and a signed 24 x 16 product is at least -2^38 + 2^23, so no input reaches it. Only the power-up content of the multiplier's registers could. The positive limit on the same line is reached by test=saturation."
