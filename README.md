# Dorgali phase detector

This repository holds the digital core of an accelerator synchronization chip: a laser-to-RF phase detector with
AM-PM suppression, implemented in IHP SG13G2 at 133 MHz. Four identical slices, one per laser, take two 14-bit ADC
streams at 100 MS/s each, demodulate them, decimate by 64, filter, and turn the pulse and reference vectors into
amplitude and phase with two CORDICs. A table corrects the pulse phase for the amplitude (AM-PM), and the reference
phase is subtracted for drift. The top level holds the AHB-Lite register port, a capture buffer per slice, an
adaptation engine that refits each slice's AM-PM table by LMS, and the loop port to the laser-lock controller. The
slice `phase_slice` is hardened once and placed four times in the top `phase_detector`. The block has 12 SRAMs.
The top's north strip is cut into one lane per slice, each with its own capture buffer, engine sequencer and
register station, and a centre with the register port.

The slice `phase_slice` is **signed off**: rebuilt from synthesis on this machine, `signoff run
signoff/phase_slice.toml` gave SIGNOFF PASS with every figure of run slice_route_2 (`runs/slice_route.rst`). The top
`phase_detector`, and with it the block, is **not signed off**. The top in lanes has been taken through global
routing (`runs/top_lanes_route.rst`), where it still overflows at its east end, and it has no routed layout yet. The
routed figures of the top below come from the first plan's top (run top_eco_6, commit bb69870), whose RTL the lanes
replaced, and are kept only as the last routed reference.

![The top after hold repair (run top_lanes_route_3): four slices in a row, capture SRAMs along the north edge, registers coloured by lane (blue, green, purple, orange), centre in red and loop port in cyan along the east edge; logic cells without a unit name in grey](doc/images/phase_detector_lanes.png)

## Targets and results

Each figure names its run and the commit it comes from. Function figures come from sign-off's function checks on
the lane RTL (commit 42f0cc0), slice figures from the slice's sign-off run on commit 6b5f50b, and the top's layout
figures from run top_lanes_route_3 (commit 00b715c) unless the row says run top_eco_6, the first plan's routed top
(commit bb69870). Timing is at the slow corner with 5% OCV for setup and at the fast corner for hold.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload`, 42f0cc0 |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload`, 42f0cc0 |
| bench runs on RTL | all pass | 11 of 11 at the top, 9 of 9 at the slice | `signoff --only bench`, 42f0cc0 |
| bench on the slice's synthesized and final netlists | all pass | 18 of 18 items | slice sign-off run, 6b5f50b |
| coverage, lines and branches | 90% | top 99.47% and 99.36%, slice 100% and 100% | `signoff --only coverage`, 42f0cc0; `runs/coverage.rst` |
| mutants caught | 85% of 30, 70% of 20 control | top 28 of 30, 17 of 20; slice 27 of 30, 17 of 20 | `signoff --only mutants`, 42f0cc0 |
| sign-off, slice, both modes | SIGNOFF PASS | SIGNOFF PASS | slice sign-off run, 6b5f50b |
| setup and hold, slice, both modes, all corners | no negative slack | setup +0.326 ns, hold +0.038 ns | slice sign-off run, 6b5f50b |
| sign-off, top, both modes | SIGNOFF PASS | not run on the lane top, which has no routed layout; the first plan's top ended SIGNOFF OPEN (antenna, slack, clocks, electrical) | top_eco_6 |
| setup and hold, top | no negative slack | lane top: +0.001 ns at placement, -1.032 ns after the clock tree and loop-port padding, -1.043 ns after hold repair (hold +0.050 ns), -3.545 ns at global route | top_lanes_route_3 |
| global route of the top | no overflow | 12,837 of wire overflow (CUGR); the stock router's map puts most of it in lane 1 beside the centre | top_lanes_route_3 |
| nets across the centre line and the lane boundaries at placement | 450, and 240 and 300 at boundaries 0/1 and 2/3 | 546, 439 and 366 | top_lanes_route_2, `scripts/check_crossings.tcl` |
| hold-fixing cells | under 8% of cell area at each level | slice 1.149% (final layout); lane top 2.34% after hold repair, before routing (hold cells 1.32%, loop-port padding 1.02%) | slice_route_2; top_lanes_route_3 |
| clock insertion delay | at most 5.1 ns, clk_adc capture 1.2 ns | first plan's top, routed and flat: clk_dsp 3.76 to 4.44 ns, scan_clk up to 4.69 ns, clk_adc capture at most 1.0 ns; not measured on the lane top | top_eco_6 |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | first plan's top, routed and flat: 3.74 to 3.83 ns | top_eco_6 |
| skew | 0.6 ns in a slice, 0.8 ns across the block | slice 0.220 ns; first plan's top, routed and flat, 0.69 ns | slice_route_2; top_eco_6 |
| loop-port window, both ends | no negative slack | lane top after padding, before routing: hold end +0.046 ns, setup end -0.018 ns, 124 and 78 outputs under the 0.1 ns aim | top_lanes_route_3 |
| static IR drop | 1.5% per level | slice 0.044%; first plan's top 0.55% (worst rail) | slice_route_2; top_eco_6 |
| DRC and LVS | clean | slice clean (the kit's SRAMs as black boxes, extra rules and density not run) | slice_route_2 |
| cells, slice | estimate 18,000 | 30,708 by unit (36,695 synthesized with ABC's buffers), 37,778 placed | `make cells-by-unit`; slice_route_2; `runs/cells_by_unit.rst` |
| cells, top of its own | estimate 10,000 | 32,726 by unit, 43,953 placed after hold repair | `make cells-by-unit`; top_lanes_route_3 |
| starting utilization | 52% | slice 51.5%; top 65.6% outside the slice row (listed miss) | floorplan stages, 3902973 and 42f0cc0 |
| die area | slice 1,250,000 um2, top 6,590,000 um2 | slice 1,247,200 um2; top 6,583,643 um2 | slice sign-off run; floorplan |
| scan shift through every chain | every chain intact | 20 chains intact through the first plan's routed top and the routed slices | `make scan-shift` on top_eco_6 |
| four-state simulation of both netlists | no unknown control output after reset | 9,229 checks pass on the lane top | `make fourstate`, f5886fc |

`FILTER_TAPS` is 24. It was set from the first synthesis, which came out near 36,000 cells at every tap count from
24 to 40 (`runs/filter_taps.rst`).

## RTL freeze

The RTL is frozen from the commit that declares it in this section. Every later RTL change needs a reason from a
report, a review or a failing test, written in its commit. The last changes before the freeze were the packed CIC
arrays (sign-off's rtl check could not pair the merged memory words by name) and the AHB slave's state encoding
(the four-state simulation). After the freeze the top was re-planned in one lane per slice, because the routed
tops of the first plan (`runs/top_route.rst`) showed about 1,300 nets across the centre line against some 1,400
tracks, and the lanes' engine was then pipelined, because the placed lane top missed setup by up to 3.7 ns inside
it (`runs/top_lanes_synth.rst`). The slice's RTL has not changed since the freeze.

## Tools

The project needs these installed tools and nothing else: the `signoff` command (version 1.6d), which is the
project's sign-off and whose verdict alone signs the design off; Yosys with `read_slang`; OpenROAD and OpenSTA;
Verilator; Icarus Verilog; KLayout with its Python module (`$PYTHON_EXE`); GNU make and Tcl; and the IHP SG13G2 kit
under `$PDK_ROOT`. The kit's files are read where they lie and none is copied into the repository.

## Building

    make slice-route slice-gds   # the slice from synthesis to its final layout and GDS
    make slice-views             # the slice's abstract, Liberty per corner, netlists and SPEF for the top
    make top-hold                # the top through its clock tree, loop-port padding and hold repair
    make top-route top-gds       # the top's routing, ECO and GDS
    make handoff                 # GDS, LEF, Liberty, netlists, SPEF and SDCs of both levels, each read back
    make handoff-slice           # the same for the slice alone
    make signoff                 # every level from a clean checkout, sign-off at both levels and the own checks
    make hold-table              # hold-fixing cells by level and cause
    make flat-timing             # both levels' netlists and parasitics timed flat, every mode and corner
    make loop-window             # both ends of the loop-port window on the routed top
    make loop-window-placed      # the same on the padded top before routing
    make scan-shift              # shift patterns through all twenty scan chains
    make fourstate               # four-state simulation of both synthesized netlists
    make cells-by-unit           # each level synthesized with its hierarchy kept, cells counted by unit
    make lane-picture            # the README's picture of the top, coloured by lane

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository; `make` rebuilds it from the committed files. The stages and their scripts
are listed in the flow note.

## Test command

CI runs the test command below, which holds the RTL, the bench, coverage and mutants to sign-off's function checks
at both levels, builds both levels through placement with the slice's legality checks, runs sign-off's early checks
on both levels, checks the floorplan and scan targets and the nets across the top's centre line and lane
boundaries, and runs the four-state simulation of both netlists. A miss of our own checks that `signoff/pending`
lists is printed as listed and does not fail them:

    make ci

## Open items

These stand in `signoff/pending` where a check of the command or of our own fails:

- The lane top's routing (`runs/top_lanes_route.rst`). The lanes met setup at placement once their engine was
  pipelined. With a 50 um loop-port band the padding pushed 975 cells aside and the overflow sat at the east end;
  with the band 80 um deep (run top_lanes_route_3) setup holds through the padding at -1.04 ns, but the global
  route still overflows, now mostly in lane 1 beside the centre, and reads -3.545 ns there. The global-route stage
  fails on any overflow, so detailed routing has not started, and the lane top has no routed layout.
- The top's size. Its own logic is 32,726 cells by unit against the estimate of 10,000, and 65.6% of the area outside
  the slice row at the floorplan against the 52% start (`runs/cells_by_unit.rst`). The lane multipliers take 90% of
  the shared array's cells each, not the third that the design review planned, since their final adder, shifter
  and registers do not shrink with the issue rate. Lanes are not fenced, since whole-lane fences cost about 5 ns of
  setup at placement, so some lane registers stand outside their lane, and the nets across the centre line and the
  lane boundaries are over their budgets (`runs/top_lanes_place.rst`).
- The top's sign-off items of the first plan (antenna, slack, clocks, electrical, `runs/top_route.rst`) and its flat
  timing (`runs/flat_timing.rst`) stay listed with their figures from run top_eco_6 until a lane top is routed.
  Neither the top's clock reports, the hold table of a routed top, the scan shift nor the flat timing has been run
  on the lanes.
- The slice's views were optimistic against flat timing of the slice by up to 0.076 ns at its outputs and 0.159 ns
  at input hold at the fast corner, and up to 0.424 ns at input setup at the slow corner. Their tables are now
  measured on the slice's own netlist and SPEF and come within 0.020 ns at the end that each corner serves (run
  handoff_views_2, `runs/handoff.rst`). The slow view stays optimistic for hold at the slow corner by up to
  0.087 ns, so flat timing is the measure there. The slice's abstract now carries the antenna values of its pins,
  and the top's stage that put a diode beside every slice pin is gone; no lane top has been routed with them.
- The southern VDD strap on TopMetal2 ends at x = 1,800.9 um in the top's grid, so it is fed at its west end only.
- `make top-route` in an existing build once began to rebuild the slice from synthesis although no slice stamp had
  changed (GNU Make 4.4.1). A copy of the build did not repeat it, but showed dry runs planning every stage from
  synthesis and a few stages judged on file dates; stages now rerun on content alone, `make -n` included
  (`runs/clean_rebuild.rst`). The trigger of that one rebuild is not known.
- The kit's SRAM GDS carries 1,024 off-grid Metal1 pin shapes (`runs/sram_trial_drc.rst`). Sign-off's DRC treats the
  kit's SRAMs as black boxes and did not flag them in the slice.
- The clock-domain crossings into the slice macro pins at the top are listed with the scheme `other` and rest on the
  slice's own crossings check (`runs/crossings.rst`).
- `make signoff` from a clean checkout has not been run on the lane top. The hand-off (`make handoff`) has been built
  and read back for the slice only (`runs/handoff.rst`).

## Documents

The notes are in `doc/` (reStructuredText): the specification, the interface (ports, registers and the outcome
wherever requests meet), the floorplan and clocking plan, the implementation flow with the slice's port budgets,
the integration notes, the verification note and the design review table. Run records are in `runs/`.
