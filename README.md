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
`phase_detector`, and with it the block, is **not signed off**. Its latest layout is run top_lanes_route_11 (commit
c1d36ba, `runs/top_lanes_route.rst`), in which the engines' adders and multipliers are mapped by ABC apart from the
flat top. On that layout sign-off passed antenna, electrical, slack and clocks, and the size check stays open on
its listed row (31,295 cells against 30,000). Its DRC, LVS, IR, power and record checks and our own checks had not
reported when this was written. The table below still gives run top_lanes_route_9 (commit 90a23b2), whose
sign-off failed slack (-1.013 ns in lane 0's engine adder), antenna (6 nets) and electrical (one SRAM pin's slew).

![The top after hold repair (run top_lanes_route_9): four slices in a row, capture SRAMs along the north edge, registers coloured by lane (blue, green, purple, orange), centre in red and loop port in cyan along the east edge; logic cells without a unit name in grey](doc/images/phase_detector_lanes.png)

## Targets and results

Each figure names its run and the commit it comes from. Function figures come from sign-off's function checks on
the lane RTL (commit 42f0cc0), slice figures from the slice's sign-off run on commit 6b5f50b, and the top's figures
from run top_lanes_route_9 (commit 90a23b2), its sign-off run and the own checks run on it. Timing is at the slow
corner with 5% OCV for setup and at the fast corner for hold.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload`, 42f0cc0 |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload`, 42f0cc0 |
| bench runs on RTL | all pass | 11 of 11 at the top, 9 of 9 at the slice | `signoff --only bench`, 42f0cc0 |
| bench on the synthesized and final netlists | all pass | slice 18 of 18 items; top 22 of 22 items (gatesim) | slice sign-off run, 6b5f50b; top sign-off run, 90a23b2 |
| coverage, lines and branches | 90% | top 99.47% and 99.36%, slice 100% and 100% | `signoff --only coverage`, 42f0cc0; `runs/coverage.rst` |
| mutants caught | 85% of 30, 70% of 20 control | top 28 of 30, 17 of 20; slice 27 of 30, 17 of 20 | `signoff --only mutants`, 42f0cc0 |
| sign-off, slice, both modes | SIGNOFF PASS | SIGNOFF PASS | slice sign-off run, 6b5f50b |
| sign-off, top, both modes | SIGNOFF PASS | not signed off: 25 checks pass; size, antenna, slack and electrical open (listed) | top sign-off run, 90a23b2; `--only` run on the restated rows |
| setup and hold, slice | no negative slack | setup +0.326 ns, hold +0.038 ns | slice sign-off run, 6b5f50b |
| setup and hold, top | no negative slack | setup -1.013 ns (31 of 9,298 endpoints, lane 0's engine adder and multiplier), hold +0.055 ns | top sign-off run, 90a23b2 |
| flat timing, both levels linked | no negative slack | setup -1.207 ns (func, slow); hold +0.017 ns (fast, both modes) | `make flat-timing`, top_lanes_route_9 |
| global route of the top | no overflow | none (stock engine); setup -0.285 ns there | top_lanes_route_9 |
| nets across the centre line and the lane boundaries at placement | 450, and 240 and 300 at boundaries 0/1 and 2/3 | 437 at the centre line; 432 and 457 at the boundaries (listed miss) | top_lanes_route_8, `scripts/check_crossings.tcl` |
| hold-fixing cells | under 8% of cell area at each level | slice 1.149%; top 2.980% (loop port 1.098%, scan 0.900%, SRAM pins 0.364%, other 0.362%, clk_fab crossings 0.256%) | `make hold-table`: slice_route_2, top_lanes_route_9 |
| clock insertion delay | at most 5.1 ns, clk_adc capture 1.2 ns | flat, slow corner: clk_dsp 3.60 to 4.38 ns, scan_clk up to 4.55 ns, clk_adc capture at most 1.022 ns | `make flat-timing`, top_lanes_route_9 |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | flat, slow corner: 3.699 to 3.812 ns (1 ps early at the earliest) | `make flat-timing`, top_lanes_route_9 |
| skew | 0.6 ns in a slice, 0.8 ns across the block | slice 0.220 ns; block 0.784 ns flat | slice_route_2; top_lanes_route_9 |
| clock slew | 150 ps at the typical corner | met at every clock pin of the top | top sign-off run, 90a23b2 |
| loop-port window, both ends | no negative slack | routed: setup end -0.013 ns (3 outputs), hold end -0.018 ns (1 output); padded before routing +0.015 and +0.038 ns | `make loop-window`, `make loop-window-placed`, top_lanes_route_9 |
| static IR drop | 1.5% per level | slice 0.044%; top 0.66% (VSS), 0.62% (VDD) | slice_route_2; top sign-off run, 90a23b2 |
| DRC and LVS | clean | slice and top clean (the kit's SRAMs and, at the top, the slices as black boxes; extra rules and density not run) | slice_route_2; top sign-off run, 90a23b2 |
| antennas | no net over the rule | slice clean; top 6 nets (worst ratio 701 on Metal3 at a repair buffer's input) | top sign-off run, 90a23b2 |
| power at the workload | none given | top 163 mW with the four slices (32.4 mW each) | top sign-off run of run top_lanes_route_8 |
| cells, slice | estimate 18,000 | 30,708 by unit (36,695 synthesized with ABC's buffers), 37,778 placed | `make cells-by-unit`; slice_route_2; `runs/cells_by_unit.rst` |
| cells, top of its own | estimate 10,000; sign-off allows 30,000 | 32,726 by unit; 30,753 in sign-off's count (listed miss); 41,223 in the final netlist without fillers | `make cells-by-unit`; top sign-off run, 90a23b2 |
| starting utilization | 52% | slice 51.5%; top 66.2% outside the slice row (listed miss) | floorplan stages, 3902973 and 90a23b2 |
| die area | slice 1,250,000 um2, top 6,590,000 um2 | slice 1,247,200 um2; top 6,583,643 um2 | slice sign-off run; floorplan |
| scan shift through every chain | every chain intact | 20 chains intact through the routed lane top and the routed slices | `make scan-shift`, top_lanes_route_9 |
| four-state simulation of both netlists | no unknown control output after reset | 9,229 checks pass on the lane top | `make fourstate`, 90a23b2 |
| hand-off views | every view read back | both levels built and read back | `make handoff`, handoff_top_1 (`runs/handoff.rst`) |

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

- Setup in lane 0's engine. The routed lane top misses setup by 1.013 ns in sign-off (1.207 ns flat), on lane 0's
  27-bit engine adder and its multiplier's path into it; the same endpoint meets in lanes 1 and 3 and nearly in lane
  2. Flat synthesis maps the same adder 30 cells deep in lane 0 against 25 in lane 1, since the synthesis script's
  ABC run has no delay target, and those cells stand at 89% of their area's sites. Raising the repair margins before
  routing from 0.4 to 0.7 ns did not move it (runs top_lanes_route_8 and 9). Next: a delay target for the lanes'
  datapaths in synthesis and a lower local density there.
- Antennas: 6 nets of the top break the rule after the ECO's diodes (run top_lanes_route_9); the ECO checks and
  repairs antennas once, ahead of its router call, and the router's reroute leaves these.
- One SRAM address pin (`u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[0]`) reads 0.659 ns of slew in sign-off
  against 0.595 ns; the ECO's own extraction had it within the limit.
- The loop-port window on the routed top misses by 0.013 ns at the setup end (3 outputs) and 0.018 ns at the hold
  end (1 output), and the loop-port registers arrive 1 ps before the 3.7 ns end of their clock window (flat timing).
  On the padded top before routing both ends were met (+0.015 and +0.038 ns).
- The top's size. Its own logic is 32,726 cells by unit against the estimate of 10,000, 30,753 in sign-off's count
  against the 30,000 it allows, and 66.2% of the area outside the slice row at the floorplan against the 52% start
  (`runs/cells_by_unit.rst`). The lane multipliers take 90% of the shared array's cells each, not the third that the
  design review planned, since their final adder, shifter and registers do not shrink with the issue rate.
- Lanes are not fenced, since whole-lane fences cost about 5 ns of setup at placement, so some lane registers stand
  outside their lane, and the nets across lane boundaries 0|1 and 2|3 are over their budgets (432 and 457 against 240
  and 300); the centre line holds 437 against 450.
- The slice's views were optimistic against flat timing of the slice by up to 0.076 ns at its outputs and 0.159 ns
  at input hold at the fast corner, and up to 0.424 ns at input setup at the slow corner. Their tables are now
  measured on the slice's own netlist and SPEF and come within 0.020 ns at the end that each corner serves (run
  handoff_views_2, `runs/handoff.rst`). The slow view stays optimistic for hold at the slow corner by up to
  0.087 ns, so flat timing is the measure there. Each view is written in a session with its one corner loaded.
- The southern VDD strap on TopMetal2 ends at x = 1,800.9 um in the top's grid, so it is fed at its west end only.
- `make top-route` in an existing build once began to rebuild the slice from synthesis although no slice stamp had
  changed (GNU Make 4.4.1). A copy of the build did not repeat it, but showed dry runs planning every stage from
  synthesis and a few stages judged on file dates; stages now rerun on content alone, `make -n` included
  (`runs/clean_rebuild.rst`). The trigger of that one rebuild is not known.
- The kit's SRAM GDS carries 1,024 off-grid Metal1 pin shapes (`runs/sram_trial_drc.rst`). Sign-off's DRC treats the
  kit's SRAMs as black boxes and did not flag them in the slice or the top.
- The clock-domain crossings into the slice macro pins at the top are listed with the scheme `other` and rest on the
  slice's own crossings check (`runs/crossings.rst`).
- `make signoff` from a clean checkout has not been run on the lane top; the runs above were made stage by stage in
  one build. The hand-off (`make handoff`) has been built and read back for both levels (run handoff_top_1), the
  top's from a layout that is not signed off. No release has been tagged.

## Documents

The notes are in `doc/` (reStructuredText): the specification, the interface (ports, registers and the outcome
wherever requests meet), the floorplan and clocking plan, the implementation flow with the slice's port budgets,
the integration notes, the verification note and the design review table. Run records are in `runs/`.
