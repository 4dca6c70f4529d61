# Dorgali phase detector

This repository holds the digital core of an accelerator synchronization chip: a laser-to-RF phase detector with
AM-PM suppression, implemented in IHP SG13G2 at 133 MHz. Four identical slices, one per laser, take two 14-bit ADC
streams at 100 MS/s each, demodulate them, decimate by 64, filter, and turn the pulse and reference vectors into
amplitude and phase with two CORDICs. A table corrects the pulse phase for the amplitude (AM-PM), and the reference
phase is subtracted for drift. The top level holds the AHB-Lite register port, a capture buffer per slice, an
adaptation engine that refits each slice's AM-PM table by LMS, and the loop port to the laser-lock controller. The
slice `phase_slice` is hardened once and placed four times in the top `phase_detector`. The block has 12 SRAMs.

![Placed slice](doc/images/phase_slice_place.png)

The design is **not signed off**. It has been synthesized and placed at both levels. Clock trees, routing, GDS and
the whole sign-off run come next.

## Targets and results

Figures come from commit FIGURES_COMMIT and the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload` |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload` |
| bench runs on RTL | all pass | BENCH_RESULT | `signoff --only bench` |
| mutants caught, slice | 85% of 30, 70% of 20 control | SLICE_MUTANTS | `signoff --only mutants` |
| mutants caught, top | 85% of 30, 70% of 20 control | TOP_MUTANTS | `signoff --only mutants` |
| clk_dsp setup at placement, slice (slow corner, 5% OCV, ideal clocks) | WNS at least -0.375 ns | SLICE_WNS | `make slice-place` |
| clk_dsp setup at placement, top | WNS at least -0.375 ns | TOP_WNS | `make top-place` |
| cells, slice (synthesized, without ABC buffers) | planned 36,000 synthesized | SLICE_CELLS | `make slice-synth` |
| cells, top of its own | planned 10,000 | TOP_CELLS | `make top-synth` |
| starting utilization | 52% | SLICE_UTIL slice, TOP_UTIL top outside the slice row | floorplan stage |
| setup and hold at sign-off, both modes | no negative slack | not run yet | |
| hold-fixing cells | under 8% of cell area at each level | not measured yet (no routed database) | |
| clock insertion delay | at most 5.1 ns, clk_adc capture 1.2 ns | not measured yet (no clock tree) | |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | not measured yet | |
| skew | 0.6 ns in a slice, 0.8 ns across the block | not measured yet | |
| static IR drop | 1.5% per level, 3% in all | not measured yet | |
| DRC and LVS | clean | not run yet; the kit's SRAM GDS carries 1,024 off-grid Metal1 pin markers (`runs/sram_trial_drc.rst`) | `make drc-trial` |

`FILTER_TAPS` is 24. It was set from the first synthesis, which came out near 36,000 cells at every tap count from
24 to 40 (`runs/filter_taps.rst`).

## Tools

The project needs these installed tools and nothing else: the `signoff` command (version 1.6d), which is the
project's sign-off and whose verdict alone signs the design off; Yosys with `read_slang`; OpenROAD and OpenSTA;
Verilator; Icarus Verilog; KLayout with its Python module (`$PYTHON_EXE`); GNU make and Tcl; and the IHP SG13G2 kit
under `$PDK_ROOT`. The kit's files are read where they lie and none is copied into the repository.

## Building

    make slice-place        # synthesis, floorplan, power grid and placement of the slice
    make slice-views        # the slice's abstract and timing views for the top
    make top-place          # the top through placement
    make drc-trial          # one turned SRAM streamed and checked with the kit's DRC deck

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository; `make` rebuilds it from the committed files.

## Test command

CI runs the test command below, which holds the RTL, the bench and mutants to sign-off's function checks at both
levels, builds the slice through placement with its legality checks, runs sign-off's early checks on both levels,
and checks the floorplan and scan targets:

    make ci

## Open items

Items that fail stand in `signoff/pending` with their figures. Not written or not run yet: clock trees, routing,
GDS, hand-off views, the whole sign-off run, the hold table, the scan shift simulation, flat timing across the
hierarchy, the clock and window scripts, coverage and RTL freeze.

## Documents

The specification and notes are in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/flow.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.
