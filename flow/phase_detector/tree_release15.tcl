# Release 1.5's clock-tree settings
# Run top15_route_1 left lane 2's capture SRAM 0.455 ns ahead of the flops that drive it, and the loop-port
# registers' window midpoint at 3.653 ns, routed and flat, with these two off.
set sram_reference driving
set loop_clock_floor 4.08
