# Dorgali phase detector

This repository holds the digital core of an accelerator synchronization chip: a laser-to-RF phase detector with
AM-PM suppression, implemented in IHP SG13G2 at 133 MHz. Four identical slices, one per laser, take two 14-bit ADC
streams at 100 MS/s each, demodulate them, decimate by 64, filter, and turn the pulse and reference vectors into
amplitude and phase with two CORDICs. A table corrects the pulse phase for the amplitude (AM-PM), and the reference
phase is subtracted for drift. The top level holds the AHB-Lite register port, a capture buffer per slice, an
adaptation engine that refits each slice's AM-PM table by LMS, and the loop port to the laser-lock controller. The
slice `phase_slice` is hardened once and placed four times in the top `phase_detector`. The block has 12 SRAMs.

![Placed top level: the four slices in a row, the capture SRAMs and the logic band in the north strip](doc/images/phase_detector_place.png)

The design is **not signed off**. It has been synthesized and placed at both levels, and the slice has a first
clock tree. The top's tree, hold repair, routing, GDS and the whole sign-off run come next.

## Targets and results

Figures come from a `make ci` run from a clean clone of commit 332fcba (854 s on 8 threads), except where the
last column names another run (records in `runs/`). Placement figures are at the slow corner with 5% OCV and ideal
clocks, before any clock tree.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload` |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload` |
| bench runs on RTL | all pass | 8 of 8 runs pass | `signoff --only bench` |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 16 of 20 | `signoff --only mutants` |
| mutants caught, top | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 | `signoff --only mutants` |
| setup at placement, slice | WNS at least -0.375 ns (5% of the period) | +0.075 ns | `make slice-place` |
| setup at placement, top | WNS at least -0.375 ns | -0.129 ns (TNS -0.13 ns) | `make top-place` |
| cells, slice | planned 36,000 synthesized | 37,307 synthesized, 28,776 without ABC buffers, 35,483 placed | `make slice-place` |
| cells, top of its own | planned 10,000 (20,000 in its sign-off limits) | 23,814 synthesized, 20,384 without ABC buffers, 28,777 placed | `make top-place` |
| starting utilization | 52% | 51.8% slice, 53.9% top outside the slice row | floorplan stage |
| four-state simulation of both netlists | no unknown control output after reset | 9037 checks pass, 0 fail | `make fourstate` |
| scan shift through every chain | every chain intact | 20 chains pass at the top, 4 at the slice (lengths 1,043, 1,043, 1,041, 272; 959, 959, 958, 107) | `make scan-shift`, runs/scan_shift.rst |
| hold at placement (fast corner, before hold repair) | repaired later in its own stage | -0.235 ns slice, -0.177 ns top | `make slice-place`, `make top-place` |
| setup and hold at sign-off, both modes | no negative slack | not run yet | |
| hold-fixing cells | under 8% of cell area at each level | slice after its hold stage: 161 cells, 0.50% of cell area, fast-corner hold +0.050 ns in func mode; not yet from a routed database, and shift mode still fails at 17 endpoints | `make slice-hold`, run slice_hold_1 |
| clock insertion delay | at most 5.1 ns, clk_adc capture 1.2 ns | slice tree alone: clk_dsp 1.83 to 2.12 ns (planned about 1.2 ns), clk_adc capture registers at most 0.68 ns; the top's trunk is not built | `make slice-cts`, run slice_cts_3 |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | not measured yet | |
| skew | 0.6 ns in a slice, 0.8 ns across the block | slice: 0.292 ns among registers, 0.495 ns with the SRAM clock pins; across the block not measured yet | `make slice-cts`, run slice_cts_3 |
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
    make slice-cts          # the slice's clock tree and its clock report in both modes
    make slice-hold         # the slice's hold repair, its cells named hold_*
    make fourstate          # four-state simulation of both synthesized netlists
    make scan-shift         # shift patterns through all twenty scan chains of the placed netlists
    make drc-trial          # one turned SRAM streamed and checked with the kit's DRC deck

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository; `make` rebuilds it from the committed files.

## Test command

CI runs the test command below, which holds the RTL, the bench and mutants to sign-off's function checks at both
levels, builds both levels through placement with the slice's legality checks, runs sign-off's early checks on
both levels, checks the floorplan and scan targets, and runs the four-state simulation of both netlists:

    make ci

## Open items

No sign-off check has failed in the runs made so far, so `signoff/pending` holds no row yet. Not written or not
run yet, and therefore open:

- the top's clock tree, and the slice's tree at 1.94 ns of mean clk_dsp insertion against the planned 1.2 ns, so the
  top's trunk must give about 2.05 ns to reach 4.0 ns at the registers,
- hold repair in shift mode (17 clk_adc to synchronizer endpoints fail, -0.230 ns at the fast corner) and the
  slice's shift-mode setup of -13.9 ns, not yet diagnosed,
- routing, GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC),
- the whole sign-off run at both levels and in both modes,
- the hold table by level and cause, flat timing across the hierarchy, the top's clock script and the loop-port
  window script,
- coverage, and with it RTL freeze, which is not declared,
- the clock-domain crossing schemes (FIFO pointers, reset synchronizers, asynchronous pins), which are not yet listed
  in the sign-off configurations, since sign-off's crossing check needs the final netlist,
- the kit's SRAM GDS carries 1,024 off-grid Metal1 pin shapes, which the kit's DRC deck flags on the turned and on
  the unturned macro alike; sign-off DRC will show them on every layout that holds the macro,
- the top holds about twice the planned 10,000 cells of its own (the four engine sequencers and the shared
  multiplier), and its placed utilization outside the slice row is 53.9%, near the top of the floorplan's band,
- synthesis maps the long adders slowly, because ABC takes the high-fanout synchronous clears as its critical path
  (`runs/top_place_timing.rst`); placement repair closes the gap for now.

Three mutants of each level survive. Each changes only state that no valid result uses, or nothing at all (the
filter's accumulator and flags before the first valid result, the CIC's comb delay before block 3, a clamp at
x = 0), as the verification note explains; this rests on a
reading of the RTL, since the prover did not decide them (verification note).

## Documents

The notes are in `doc/` (reStructuredText): the specification, the interface (ports, registers and the outcome
wherever requests meet), the floorplan and clocking plan, the implementation flow with the slice's port budgets,
the integration notes, the verification note and the design review table. Run records are in `runs/`.
