// Sizes shared by the slice and the top.
package phase_detector_pkg;

  localparam int FILTER_TAPS = 24;   // even, 24 to 40, set from the first synthesis
  localparam int TAP_PAIRS = FILTER_TAPS / 2;

endpackage
