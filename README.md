# Dorgali phase detector

This repository holds the digital core of an accelerator synchronization chip: a laser-to-RF phase detector with
AM-PM suppression, implemented in IHP SG13G2 at 133 MHz. Four identical slices, one per laser, take two 14-bit ADC
streams at 100 MS/s each, demodulate them, decimate by 64, filter, and turn the pulse and reference vectors into
amplitude and phase with two CORDICs. A table corrects the pulse phase for the amplitude (AM-PM), and the reference
phase is subtracted for drift. The top level holds the AHB-Lite register port, a capture buffer per slice, an
adaptation engine that refits each slice's AM-PM table by LMS, and the loop port to the laser-lock controller. The
slice `phase_slice` is hardened once and placed four times in the top `phase_detector`. The block has 12 SRAMs.

The slice `phase_slice` is **signed off**: `signoff run signoff/phase_slice.toml` gave SIGNOFF PASS on its routed
layout, with 28 checks passed and the rest not applicable (run slice_route_2). The top `phase_detector`, and with it
the block, is **not signed off**. Its fourth complete layout and GDS (run top_eco_6) pass routing, DRC, LVS and
hold in sign-off, which ends SIGNOFF OPEN with 27 checks passed; antenna (61 nets), setup (-1.731 ns), clock slew
and electrical checks stay open (see Open items). `make signoff` from a clean checkout rebuilt both levels in 2 hours 15 minutes
on 8 threads and gave the same verdicts and figures as the working build, for the first routed top
(`runs/clean_rebuild.rst`); it has not been run since the top's routing changed.

![Routed top, run top_eco_6: capture SRAMs along the north edge, the four slices in a row under the top's routing obstructions and long Metal5 wires](doc/images/phase_detector_route.png)

## Targets and results

Each figure names the run that gave it. Slice figures come from the sign-off run on the final slice
(`runs/slice_route.rst`), function figures from that run's bench, routed top figures from the sign-off run on the
top's fourth layout, run top_eco_6 (`runs/top_route.rst`), and clock figures of the top from its tree stage (`runs/top_cts.rst`,
`runs/top_hold.rst`), at the slow corner with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload`, slice sign-off run |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload`, slice sign-off run |
| bench runs on RTL | all pass | 9 of 9 runs at the top, 9 of 9 at the slice | slice sign-off run, `runs/gatesim.rst` |
| bench on the slice's synthesized and final netlists, from random and all-ones starts | all pass | 18 of 18 items | slice sign-off run (gatesim) |
| coverage, lines and branches | 90% | 100% and 100% at both levels, with reasoned exclusions | `runs/coverage.rst` |
| mutants caught | 85% of 30, 70% of 20 control | slice 27 of 30, 17 of 20; top 28 of 30, 15 of 20 | slice sign-off run, `runs/gatesim.rst` |
| sign-off, slice, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | slice_route_2 |
| setup and hold, slice, both modes, all corners | no negative slack | setup +0.326 ns, hold +0.038 ns | slice_route_2 |
| sign-off, top, both modes | SIGNOFF PASS | SIGNOFF OPEN: antenna, slack, clocks and electrical open, 27 checks passed (routing, drc and lvs among them) | top_eco_6 |
| setup and hold, top | no negative slack | routed: setup -1.731 ns (slow, 256 endpoints), hold +0.007 ns; after hold repair, before routing: setup -0.209 ns, hold +0.050 ns | top_eco_6 sign-off run; `make top-hold` |
| hold-fixing cells | under 8% of cell area at each level | slice 1.149%, top 1.933%, both from the final layouts | `make hold-table` on top_eco_6 |
| clock insertion delay | at most 5.1 ns, clk_adc capture 1.2 ns | tree stage: clk_dsp 3.94 to 4.55 ns at the top's registers, 3.99 to 4.45 ns at the slices', scan_clk at most 4.73 ns, clk_adc capture 0.91 ns; routed, flat: clk_dsp 3.76 to 4.44 ns, scan_clk up to 4.69 ns, clk_adc capture at most 1.0 ns | top_cts_3; `make flat-timing` on slice_route_2 and top_eco_6 |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | 3.90 to 4.11 ns at the tree stage; 3.74 to 3.83 ns routed, flat | top_cts_2; `make flat-timing` on top_eco_6 |
| skew | 0.6 ns in a slice, 0.8 ns across the block | slice 0.220 ns (sign-off, registers); block 0.615 ns among registers and 0.766 ns among all sinks at the tree stage, 0.69 ns routed and flat (clk_dsp, slow) | slice_route_2, top_cts_3, `make flat-timing` on top_eco_6 |
| loop-port window, both ends | no negative slack | routed, old padding: 14 of 133 outputs short at the setup end by up to 0.354 ns, 81 at the hold end by up to 0.229 ns; padded from both corners, before routing: every end met, worst +0.007 ns at the setup end and +0.031 ns at the hold end | `make loop-window` on top_eco_6; `make loop-window-placed` on top_hold_4 |
| static IR drop | 1.5% per level | slice 0.044%; top 0.55% (worst rail) | slice_route_2, top_eco_6 |
| DRC and LVS | clean | slice clean (the kit's SRAMs as black boxes, extra rules and density not run); top DRC and LVS clean in sign-off (slices and the kit's SRAMs as black boxes, extra rules and density not run) | slice_route_2, top_eco_6 |
| cells, slice | planned 36,000 synthesized | 36,695 synthesized (28,357 without ABC buffers), 37,778 placed | slice_route_2 |
| cells, top of its own | planned 10,000 (20,000 in its sign-off limits) | 31,286 placed after hold repair | `make top-hold` |
| starting utilization | 52% | 51.8% slice, 53.9% top outside the slice row | floorplan stage |
| scan shift through every chain | every chain intact | all 20 chains pass through the routed top and the four routed slices | `make scan-shift` on slice_route_2 and top_eco_6, `runs/scan_shift.rst` |
| four-state simulation of both netlists | no unknown control output after reset | 9037 checks pass | `make fourstate` |

`FILTER_TAPS` is 24. It was set from the first synthesis, which came out near 36,000 cells at every tap count from
24 to 40 (`runs/filter_taps.rst`).

## RTL freeze

The RTL is frozen from the commit that declares it in this section. Every later RTL change needs a reason from a
report, a review or a failing test, written in its commit. The last changes before the freeze were the packed CIC
arrays (sign-off's rtl check could not pair the merged memory words by name) and the AHB slave's state encoding
(the four-state simulation).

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
    make handoff                 # GDS, LEF, Liberty, netlists, SPEF and SDCs of both levels, and the hold table
    make signoff                 # every level from a clean checkout, sign-off at both levels and the own checks
    make hold-table              # hold-fixing cells by level and cause
    make flat-timing             # both levels' netlists and parasitics timed flat, every mode and corner
    make loop-window             # both ends of the loop-port window on the routed top
    make loop-window-placed      # the same on the padded top before routing
    make scan-shift              # shift patterns through all twenty scan chains
    make fourstate               # four-state simulation of both synthesized netlists

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository; `make` rebuilds it from the committed files. The stages and their scripts
are listed in the flow note.

## Test command

CI runs the test command below, which holds the RTL, the bench, coverage and mutants to sign-off's function checks
at both levels, builds both levels through placement with the slice's legality checks, runs sign-off's early checks
on both levels, checks the floorplan and scan targets, and runs the four-state simulation of both netlists:

    make ci

## Open items

These stand in `signoff/pending` where a check of the command or of our own fails:

- The top's routing. Its north strip holds about 1,300 nets across the centre line against some 1,400 horizontal
  tracks. The top now routes globally with the CUGR engine, whose guides the detailed router closes (the stock
  engine's passes drew nets round the congested band), keeps 0.26 um from the slice abstract's wide shapes, and
  places its antenna diodes in the ECO ahead of one router call (`runs/top_route.rst`). Its fourth layout (run
  top_eco_6) still has 61 nets over the antenna rule, rerouted by the ECO's router call after its diodes went in;
  setup of -1.731 ns on clk_fab-to-clk_dsp register writes and on paths from the slices' `result_valid` to the
  loop-port registers (-1.279 ns on the third layout, before the obstructions); clock slew of 301 ps at four
  register clock pins at the typical corner; and 48 slew and 11 load misses, mostly on the register bank's
  broadcast to all four slices, which runs about 3 mm with one buffer and needs repeaters.
- Flat timing of the routed levels (`runs/flat_timing.rst`, run top_eco_6): setup -1.874 ns and hold misses by up
  to 55 ps at the fast corner in both modes. The clock limits are met flat (clk_dsp skew 0.686 ns, insertion at
  most 4.442 ns); on the third layout they were not (1.516 ns and 5.237 ns), and the cause of that difference
  was not traced.
- The slice abstract now carries the gate area and driver diffusion of every pin, and the top's stage that put a
  diode beside every slice input and every gate that a slice drives is gone; the top has not been routed this way
  yet (`runs/handoff.rst`). A stricter copy of the kit's antenna deck (the kit's own deck passes gates whose driver
  only a higher metal joins), run by hand on the GDS of run top_eco_6 (`runs/top_route.rst`), flags 179 gates over
  a ratio of 200, 157 of them over 220 and the worst at 1,414, so the top's antenna repair is not finished
  whatever sign-off's count.
- The southern VDD strap on TopMetal2 ends at x = 1,800.9 um in the top's grid, so it is fed at its west end only.
- `make top-route` in an existing build once began to rebuild the slice from synthesis although no slice stamp had
  changed (GNU Make 4.4.1). A copy of the build did not repeat it, but showed dry runs planning every stage from
  synthesis and a few stages judged on file dates; stages now rerun on content alone, `make -n` included
  (`runs/clean_rebuild.rst`). The trigger of that one rebuild is not known.
- The loop-port window. The padding is now sized for each output from its own delays at both corners, with the
  kit's cells of the lowest slow-to-fast ratio, and on the placed top with the present floorplan (run top_hold_4)
  every end is met, the worst by 0.007 ns. Most outputs stay under the aim of 0.1 ns at one end (median of the
  worse end 0.069 ns), because the registers and port buffers stand up to 190 um from their pins and their wires
  cost more setup than the cells (`runs/loop_window.rst`). On the lane top before its setup is closed (run
  top_lanes_hold_1) 2 outputs miss the setup end by up to 0.006 ns. The held padding pushes other cells up to
  358 um aside there. The routed top has not been built with this padding.
- The top holds about three times the planned 10,000 cells of its own (the four engine sequencers and the shared
  multiplier), and its logic band is where its routing overflows. The RTL now cuts the north strip into one lane
  per slice, with a multiplier in each lane, and synthesizes to 29,497 cells without buffers against 20,384 before
  (`runs/top_lanes_synth.rst`). Every layout figure in this README is from the RTL before that cut, and the lanes
  have not been taken through the floorplan yet.
- The kit's SRAM GDS carries 1,024 off-grid Metal1 pin shapes (`runs/sram_trial_drc.rst`). Sign-off's DRC treats the
  kit's SRAMs as black boxes and did not flag them in the slice.
- The slice's views were optimistic against flat timing of the slice by up to 0.076 ns at its outputs and 0.159 ns
  at input hold at the fast corner, and up to 0.424 ns at input setup at the slow corner. Their tables are now
  measured on the slice's own netlist and SPEF and come within 0.020 ns at the end that each corner serves (run
  handoff_views_2, `runs/handoff.rst`). The slow view stays optimistic for hold at the slow corner by up to
  0.087 ns, so flat timing is the measure there. The top has not been timed with the new views.
- The clock-domain crossings into the slice macro pins at the top are listed with the scheme `other` and rest on the
  slice's own crossings check (`runs/crossings.rst`).

## Documents

The notes are in `doc/` (reStructuredText): the specification, the interface (ports, registers and the outcome
wherever requests meet), the floorplan and clocking plan, the implementation flow with the slice's port budgets,
the integration notes, the verification note and the design review table. Run records are in `runs/`.
