include = "signoff/phase_slice.limits.toml"
design = "designs/phase_slice.json"

[files]
synth = "build/phase_slice/synth.v"
odb = "build/phase_slice/final.odb"
gds = "build/phase_slice/final.gds"

# Over 10,000 cells the kit's extra rules run as at a release, where they are left out.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/phase_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phase_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and chains are stitched after placement"

# The top's scan_clk as it reaches clk_adc, with its offset
[[timing.clock]]
name = ["scan_clk_adc"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
# Derived from the top's floorplan in the flow note
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.7, 4.8]
against = "pin"

[[timing.port]]
name = ["rst_dsp_n", "cfg_valid", "cfg_write", "cfg_address*", "cfg_wdata*", "table_enable", "table_write", "table_address*", "table_wdata*", "setpoint_phase*"]
modes = ["func"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = ["result_*", "capture_phase*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_rdata*", "table_rdata*", "status_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in[3]"]
modes = ["func"]
input_ns = [0.7, 4.8]
against = "pin"

[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

# Shift mode times every port against scan_clk at 40 ns.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
reason = "Capture FIFO write pointer, Gray coded, into clk_dsp through a two-flop synchronizer wrapper"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.read_binary[3]"]
reason = "Capture FIFO read pointer, Gray coded, back into clk_adc through a two-flop synchronizer wrapper. Synthesis keeps one flop for the Gray and binary top bits, which are equal."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_error"]
reason = "Sticky FIFO full flag into clk_dsp through a two-flop synchronizer wrapper, cleared only by a reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_fifo.read_data"]
reason = "FIFO words are read only below the synchronized write pointer, so each word is stable for two clk_dsp edges before it is taken"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_dsp_n"]
to = ["u_reset.u_adc_release.stage1", "u_reset.u_adc_release.stage2"]
modes = ["func"]
reason = "Either reset clears the clk_adc side at once, also with clk_adc stopped, and its release is synchronized in clk_adc. test_mode bypasses it so that the tester holds the reset."

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset.u_dsp_hold.stage1"]
modes = ["func"]
reason = "rst_adc_n reaches the clk_dsp datapath through a two-flop synchronizer, so both of its edges act at clk_dsp edges. test_mode bypasses it so that the tester holds the reset."

[[crossing]]
scheme = "reset"
from = ["u_fifo.reader_running"]
modes = ["func"]
reason = "The clk_dsp side out of reset, carried into clk_adc through a two-flop synchronizer, so that no pair is written before the reader runs"
