# Release 1.5's antenna stage: pins of its own layout
# The stricter antenna deck (run record "Stricter antenna deck on release 1.2"), run on the GDS of run
# top15_route_5, which carried release 1.4's lists, found five gates over a ratio of 220. Four stand inside
# capture SRAMs and are named by the macro pin that their net reaches in the SRAM's own layout (KLayout extraction
# of the kit's SRAM from GatPoly to Metal3, each gate probed): lane 0's B_ADDR[5] (265.1) and B_ADDR[1] (240.1),
# lane 3's A_ADDR[7] (261.0) and A_ADDR[1] (255.7). The fifth stands inside slice 1, at the sg13g2_buf_1 behind
# its input cfg_address[5] (221.9). Each gets a repeater and a short net, as release 1.4's SRAM pins did.
# Release 1.4's SRAM and station register pins name the same cells here and keep their cells. Its diode on _42645_/A
# (a gate behind slice 3's result_phase[7] in release 1.4's netlist) is left out, since that name belongs to another
# gate in release 1.5's netlist, and the deck found no gate over 220 near slice 3's output in run top15_route_5.
set antenna_diode_pins {
  u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  u_lane1.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/D
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/SCD
}
set antenna_repeater_pins {
  u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[7]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[0]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[6]
  u_lane0.u_capture_buffer.u_sram.u_macro/B_ADDR[5]
  u_lane0.u_capture_buffer.u_sram.u_macro/B_ADDR[1]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[7]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[1]
  u_slice1/cfg_address[5]
}
