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

The design is signed off by the specification's definition: one `make signoff` in a fresh clone with an empty
build folder gave SIGNOFF PASS at every level, and scan shift, the four-state simulation, flat timing and each
target that the command does not measure passed in the same run. That run is the release run of release 1.4, at
commit 23dc1c4 (`runs/release.rst`). It gave SIGNOFF PASS for the slice `phase_slice` (30 checks) and for the top
`phase_detector` (31 checks, both modes, every corner), on the top's layout of run top_lanes_route_24 with its last
antenna stage, and every own step passed: the floorplan and scan targets with the block's utilization, the hold
table, flat timing, the loop-port window on the placed and on the routed top, scan shift through all twenty chains,
the four-state simulation, the clock reports on the tree stages and on the routed layouts, and the hand-off with
its read-back. `signoff run --release` then passed at both levels.

Three budgets of the plan are missed and stay listed in `signoff/pending`: the top's own region above 52% at the
floorplan, its unfenced lanes and the nets across two lane boundaries. They were means to routability and are not
targets of the specification, whose 52% starting utilization applies to the block (52.5%), and global routing of
the top had no overflow.

Release 1.5 (in progress) changes the top in two ways, both as patches in `eco/` to a copy of release 1.4's RTL,
model and testbench, which stay as released. It adds `table_mixed` of each slice as `STATUS` bits 20 to 23, so that
software can tell a table that holds the words of two fits (specification, adaptation engine, table state), and it
loads `loop_setpoint_ready` from the first stage of the clk_dsp reset synchronizer, so that ready is low at the edge
at which the reset first clears the loop port (release 1.4 acknowledged a setpoint there and dropped it,
`runs/setpoint_ready.rst`). Its top is a new run of the top's flow on the patched netlist (`make eco1-layout`, in
`build/eco1/phase_detector`), beside release 1.4's slice; sign-off's configuration is
`signoff/phase_detector_eco1.toml`. Its first ECO round moves the loop-port registers that the routed clock tree
brings under 3.75 ns behind clock buffers of their own (`flow/phase_detector/eco_release15.tcl`), and its antenna
stage has pin lists of its own layout (`flow/phase_detector/antenna_release15.tcl`). On its top of run
top15_route_6 sign-off gives SIGNOFF PASS (30 checks, both modes, setup +0.185 ns, hold +0.052 ns), and every own
check of the top passes, flat timing with the loop-port registers at 3.771 to 3.916 ns against the window of
4.0 +/- 0.3 ns; the stricter antenna deck finds no gate over 220 (`runs/top15_route.rst`). Release 1.5 has no
release run yet. The functional ECO stages that
first carried `table_mixed` into release 1.4's routed top did not close setup (`runs/eco1.rst`). They stay in
`flow/eco1/`, outside the build and CI, and run at commit 6810b8e.

![The top after hold repair (runs top_lanes_route_14 to 24): four slices in a row, capture SRAMs along the north edge, registers coloured by lane (blue, green, purple, orange), centre in red and loop port in cyan along the east edge; logic cells without a unit name in grey](doc/images/phase_detector_lanes.png)

![Release 1.5's top after hold repair (run top15_route_3, whose placement and tree runs 5 and 6 keep; make eco1-lane-picture), in the same colours](doc/images/phase_detector_eco1_lanes.png)

## Targets and results

Each figure names its run and the commit it comes from. Unless marked otherwise, figures come from the release run
of release 1.4, commit 23dc1c4 (`runs/release.rst`): both sign-off runs, the top's layout of run
top_lanes_route_24 with its last antenna stage, and the own checks that `make signoff` ran on it. That layout is
release 1.3's, byte for byte. Timing is at the slow corner with 5% OCV for setup and at the fast corner for hold.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, CORDIC result to loop-port register | at most 8 clk_dsp cycles | 5 | bench `test=workload`, release run |
| output interval of one slice | at most 85.4 clk_dsp cycles | 85.33 | bench `test=workload`, release run |
| bench on RTL | all pass | top 20 of 20 items, slice 13 of 13 items | release run |
| bench on the synthesized and final netlists | all pass | top 22 of 22 items, slice 18 of 18 items (gatesim) | release run |
| coverage, lines and branches | 90% | top 99.22% and 99.11%, the two unreachable state defaults counted as missed; slice 100% and 100% | top coverage_exclusions_2 (RTL and bench as at 23dc1c4), slice release run; `runs/coverage.rst` |
| mutants caught | 85% of 30, 70% of 20 control | top 28 of 30, 17 of 20; slice 27 of 30, 17 of 20 | release run |
| sign-off, slice, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release run |
| sign-off, top, both modes | SIGNOFF PASS | SIGNOFF PASS, 31 checks | release run, top_lanes_route_24 |
| setup and hold, slice | no negative slack | setup +0.326 ns, hold +0.038 ns | release run |
| setup and hold, top | no negative slack | setup +0.225 ns (lane 1's `length_setting` to its polynomial clock gate), hold +0.052 ns | release run, top_lanes_route_24 |
| flat timing, both levels linked | no negative slack | met in every mode and corner: setup +0.021 ns (func, slow), hold +0.022 ns (fast, both modes) | `make flat-timing`, release run |
| global route of the top | no overflow | none; setup -0.090 ns there | top_lanes_route_14, repeated exactly in the release run |
| nets across the centre line and the lane boundaries at placement (plan budget) | 450, and 240 and 300 at boundaries 0/1 and 2/3 | 430 at the centre line; 402 and 406 at the boundaries (missed plan budget, listed) | top_lanes_route_12 and 14, `make targets` |
| hold-fixing cells | under 8% of cell area at each level | slice 1.149%; top 2.769% (loop port 1.161%, scan 0.876%, SRAM pins 0.382%, clk_fab crossings 0.267%, other 0.083%) | `make hold-table`, release run |
| clock insertion delay, func mode | at most 5.1 ns; clk_adc at its capture registers within 1.2 ns | flat, latest sink at the slow / fast corner: clk_dsp 4.437 / 1.913 ns (earliest 3.675 / 1.598), clk_fab 4.352 / 1.814 ns, clk_adc0 0.941 / 0.416, clk_adc1 1.022 / 0.441, clk_adc2 0.937 / 0.415, clk_adc3 0.936 / 0.415 ns over all sinks, and the same at the capture registers | `make flat-timing`, release run |
| clock insertion delay, shift mode | at most 5.1 ns | flat, scan_clk on every tree: 3.846 to 4.608 ns slow, 1.670 to 1.986 ns fast; at the ADC capture registers up to 4.587 / 1.919 ns (no 1.2 ns limit in shift mode) | `make flat-timing`, release run |
| loop-port registers' clk_dsp arrival | 4.0 plus or minus 0.3 ns | flat, slow corner, midpoint of early and late arrival: 3.791 to 3.889 ns (late arrival 4.014 to 4.117 ns) | `make flat-timing` and `make top-clock`, release run |
| skew | 0.6 ns within a slice, 0.8 ns across the block, flops and SRAM clock pins alike | within a slice, flat at the slow corner: 0.242 ns over registers and 0.341 ns over all sinks in func mode in every slice, up to 0.391 and 0.489 ns in shift mode (u_slice1); the routed slice alone 0.236 and 0.335 ns (func), 0.248 and 0.335 ns over both trees (shift); across the block 0.762 ns over all sinks flat (0.471 ns over registers), slow corner, both modes | `make flat-timing`, `make slice-clock`, `make top-clock`, release run |
| clock slew | 150 ps at the typical corner | 97.6 ps at worst over the top's clock pins | release run |
| loop-port window, both ends | no negative slack | routed: setup end +0.010 ns (`loop_phase[0]`), hold end +0.023 ns (`loop_amplitude[34]`), inputs +0.628 and +0.155 ns; padded before routing +0.012 and +0.007 ns | `make loop-window` and `make loop-window-placed`, release run |
| static IR drop | 1.5% per level | slice 0.044%; top 0.63% | release run |
| DRC and LVS | clean | slice and top clean (the kit's SRAMs and, at the top, the slices as black boxes; extra rules and density not run) | release run |
| antennas | no net over the rule | slice and top clean; with the stricter deck no gate over 220 (slice 212.0, top 204.7 at worst) | release run; `runs/antenna_strict.rst` |
| power at the workload | none given | top 162.3 mW with the four slices (32.4 mW each) | release run |
| cells, slice | estimate 18,000 | 30,708 by unit (36,695 synthesized with ABC's buffers), 37,778 placed | `make cells-by-unit`; slice_route_2; `runs/cells_by_unit.rst` |
| cells, top of its own | estimate 10,000; sign-off allows 30,000 | 30,461 by unit; 28,465 in sign-off's count; 37,757 standard cells in the final layout | `make cells-by-unit`, 6f59388; release run |
| starting utilization | 52% for the block, every level's cells and macros over its core | block 52.5%; slice 51.5% over its own core; the top's own region outside the slice row 65.0% (plan figure, its first budget of 52% listed as missed) | `make targets`, release run |
| die area | slice 1,250,000 um2, top 6,590,000 um2 | slice 1,247,200 um2; top 6,583,643 um2 | sign-off runs; floorplan |
| scan shift through every chain | every chain intact | 20 chains intact through the placed lane top and the slices (21 checks pass) | `make scan-shift`, release run |
| four-state simulation of both netlists | no unknown control output after reset | 9,229 checks pass | `make fourstate`, release run |
| hand-off views | every view read back | both levels built from the final layouts and read back (LEF, Liberty at three corners, netlists, SPEF, SDCs) | `make handoff`, release run |

Release 1.5's top (run top15_route_6, its sign-off and `make eco1-*` on it) against release 1.4's:

| figure | release 1.4 | release 1.5 |
|---|---|---|
| sign-off of the top | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks (`phase_detector_eco1`) |
| setup and hold, top | +0.225 ns, +0.052 ns | +0.185 ns, +0.052 ns |
| flat timing, setup and hold | +0.021 ns, +0.022 ns | +0.113 ns, +0.016 ns |
| loop-port window, routed, setup and hold ends | +0.010 ns, +0.023 ns | +0.006 ns, +0.029 ns |
| loop-port registers' clk_dsp arrival, flat midpoint | 3.791 to 3.889 ns | 3.771 to 3.916 ns |
| skew across the block, flat, all sinks | 0.762 ns | 0.650 ns |
| capture SRAM lead over its driving flops | 0.398 ns | 0.334 ns |
| hold-fixing cells, top | 2.769% | 3.089% |
| coverage of the top, lines and branches | 99.22%, 99.11% | 99.35%, 99.24% (run setpoint_ready_function_1) |
| mutants caught | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 |
| IR drop, top | 0.63% | 0.62% |
| power at the workload | 162.3 mW | 163.7 mW |
| stricter antenna deck on the top's GDS, gates over 220 (worst gate) | 0 (212.0, layout of release 1.3) | 0 (213.5) |

`FILTER_TAPS` is 24. It was set from the first synthesis, which came out near 36,000 cells at every tap count from
24 to 40 (`runs/filter_taps.rst`).

## RTL freeze

The RTL is frozen from the commit that declares it in this section. Every later RTL change needs a reason from a
report, a review or a failing test, written in its commit. The last changes before the freeze were the packed CIC
arrays (sign-off's rtl check could not pair the merged memory words by name) and the AHB slave's state encoding
(the four-state simulation). After the freeze the top was re-planned in one lane per slice, because the routed
tops of the first plan (`runs/top_route.rst`) showed about 1,300 nets across the centre line against some 1,400
tracks, and the lanes' engine was then pipelined, because the placed lane top missed setup by up to 3.7 ns inside
it (`runs/top_lanes_synth.rst`). The engine sequencers' datapath registers then got clock gates of their own in
place of their hold multiplexers, because sign-off's size check failed (31,295 cells against 30,000, run
top_lanes_route_11). The slice's RTL has not changed since the freeze.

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
    make handoff-sdc             # each level's committed SDCs resolved on its final layout, one mode and corner a file
    make signoff                 # every level from a clean checkout, sign-off at both levels and the own checks
    make targets                 # floorplan and scan targets of both levels and the block, and the lane crossings
    make hold-table              # hold-fixing cells by level and cause
    make slice-clock top-clock   # clock insertion, skew and SRAM lead on each level's routed layout and extraction
    make flat-timing             # both levels' netlists and parasitics timed flat, every mode and corner
    make loop-window             # both ends of the loop-port window on the routed top
    make loop-window-placed      # the same on the padded top before routing
    make scan-shift              # shift patterns through all twenty scan chains
    make fourstate               # four-state simulation of both synthesized netlists
    make eco1-fourstate          # the same on release 1.5's patched synthesized top
    make eco-source eco-synth    # release 1.5's patched RTL, model and testbench, and the patched top's netlist
    make eco1-layout             # release 1.5's top from synthesis to GDS, in build/eco1/phase_detector
    make eco1-targets            # each own check of the top on release 1.5's top (eco1-hold-table, eco1-flat-timing,
                                 # eco1-loop-window, eco1-scan-shift, eco1-top-clock, eco1-handoff and the others)
    make cells-by-unit           # each level synthesized with its hierarchy kept, cells counted by unit
    make lane-picture            # the README's picture of the top, coloured by lane
    make eco1-lane-picture       # the same of release 1.5's top

Every stage writes its database under `build/<level>/` and reruns only when the content of its inputs changes.
`build/` is not part of the repository; `make` rebuilds it from the committed files. The stages and their scripts
are listed in the flow note.

## Test command

CI runs the test command below, which holds the RTL, the bench, coverage and mutants to sign-off's function checks
at both levels and in release 1.5's configuration on the patched sources, builds the slice and both releases' tops
through placement with the slice's legality checks, runs sign-off's early checks on every placed level, checks the
floorplan and scan targets and the nets across the top's centre line and lane boundaries of both tops, and runs the
four-state simulation of both netlists and of the patched top. A miss of our own checks that `signoff/pending`
lists is printed as listed and does not fail them:

    make ci

## Releases

Each release is found by the commit that its release run built. Every release run called `make signoff THREADS=8`
with `env -i` and an empty HOME, and its record in `runs/release.rst` gives the clone and build folder that it
started from, the steps, times and figures. Releases 1.1 and 1.2 were built in release 1.0's clone and build
folder; releases 1.3 and 1.4, and the rebuild of 1.2, from an empty build folder in a fresh clone.

| release | commit | record | verdicts |
|---|---|---|---|
| 1.0 | 7758371 (first pass from an empty build folder at c14f5bc) | Release 1.0 | SIGNOFF PASS for the slice (30 checks) and the top (31); flat timing and the routed loop-port window missed, listed then |
| 1.1 | 1a4ccde | Release 1.1 | SIGNOFF PASS for both levels; the routed loop-port window missed at three outputs, listed then; the other steps passed |
| 1.2 | 77e32e9, rebuilt at b2c02c6 from an empty build folder | Release 1.2, Release 1.2 from an empty build folder | SIGNOFF PASS for both levels; every step of `make signoff` passed, and the rebuild gave the same final DEFs |
| 1.3 | f8c8b8f, from an empty build folder | Release 1.3 | SIGNOFF PASS for both levels; every step passed |
| 1.4 | 23dc1c4, from an empty build folder | Release 1.4 | SIGNOFF PASS for both levels; every step passed, the target check, routed clock reports and hand-off SDC read-back included; signed off by the specification's definition; `signoff run --release` passed at both levels |
| 1.5 | none yet | `runs/top15_route.rst` | no release run; SIGNOFF PASS for `phase_detector_eco1` on run top15_route_6, and every own check of the top passed on it |

## Open items

Three budgets of the plan are missed and stand in `signoff/pending`, so that our own target check prints them as
listed. They were means to routability, not targets of the specification, and global routing of the top had no
overflow (run top_lanes_route_14):

- The top's own region, outside the slice row, starts at 65.0% at the floorplan against the plan's first budget of
  52% (`top-utilization`). Its own logic is 30,461 cells by unit against the estimate of 10,000
  (`runs/cells_by_unit.rst`), since each lane multiplier takes 90% of the shared array's cells, not the third that
  the design review planned. Three attempts to lower it are recorded, the last one mapping the top for area (63.3%,
  at a cost of 4.8 ns of setup at placement, `runs/top_utilization.rst`). The block, which the specification's 52%
  applies to, starts at 52.5%.
- Lanes are not fenced, since whole-lane fences cost about 5 ns of setup at placement, so some lane registers stand
  outside their lane (`top-lanes`).
- The nets across lane boundaries 0|1 and 2|3 are over their budgets (402 and 406 against 240 and 300); the centre
  line holds 430 against 450 (`crossings`).

Other open items:

- Release 1.5 has no release run. Its layout was rebuilt from an empty build folder in a fresh clone and equals run
  top15_route_6's DEFs byte for byte (`runs/top15_route.rst`), but `make signoff` was not run on it. Its
  clock-domain crossing of `rst_dsp_n` is listed as `other`, not verified, since the reset synchronizer's first
  stage also feeds `loop_setpoint_ready` (`runs/crossings.rst`). Its routed loop-port window keeps +0.006 ns at the
  setup end (`loop_valid[1]`), against +0.011 ns on run top15_route_3 before the loop-port clock trim.
- No mutant of the draws run on release 1.5's RTL fell on the `table_mixed` lines, and seed 3 misses its bar at 25
  of 30 on older logic (`doc/verification.rst`).
- The four-state check fails on routed netlists of the top, release 1.4's included, since three chains end on data
  registers without a reset and `scan_out[19:17]` read unknown in functional mode; it runs on the synthesized
  netlists.

- The slice's views were optimistic against flat timing of the slice by up to 0.076 ns at its outputs and 0.159 ns
  at input hold at the fast corner, and up to 0.424 ns at input setup at the slow corner. Their tables are now
  measured on the slice's own netlist and SPEF and come within 0.020 ns at the end that each corner serves (run
  handoff_views_2, `runs/handoff.rst`). The slow view stays optimistic for hold at the slow corner by up to
  0.087 ns, so flat timing is the measure there. Each view is written in a session with its one corner loaded.
- The hand-off read-back times the slice alone with its own SDC on the kit's Liberty (revision 0.1.4) and reads a
  hold miss of 6.2 ps at the slow corner in func mode, at the table SRAM's input
  `u_corrector.u_table.u_macro/B_DIN[16]`, with the committed and with the hand-off SDC alike (`runs/handoff.rst`).
  Sign-off, on the flow platform's copy of the Liberty, reads the slice's hold at +0.038 ns, and flat timing of the
  block, where the top's registers drive that pin, reads hold +0.058 ns at the slow corner. The path starts at the
  slice's own minimum input budget on `table_wdata[16]` (0.1 ns after the mean clk_dsp arrival at its registers) and
  runs through one hold cell (0.563 ns) and a buffer to the SRAM pin, whose hold time there is 0.842 ns.
- The southern VDD strap on TopMetal2 ends at x = 1,800.9 um in the top's grid, so it is fed at its west end only.
- `make top-route` in an existing build once began to rebuild the slice from synthesis although no slice stamp had
  changed (GNU Make 4.4.1). A copy of the build did not repeat it, but showed dry runs planning every stage from
  synthesis and a few stages judged on file dates; stages now rerun on content alone, `make -n` included
  (`runs/clean_rebuild.rst`). The trigger of that one rebuild is not known.
- The kit's SRAM GDS carries 1,024 off-grid Metal1 pin shapes (`runs/sram_trial_drc.rst`). Sign-off's DRC treats the
  kit's SRAMs as black boxes and did not flag them in the slice or the top.
- The clock-domain crossings into the slice macro pins at the top are listed with the scheme `other` and rest on the
  slice's own crossings check (`runs/crossings.rst`).
- Sign-off's antenna check passes both levels, but it counts a net's driver as protection whatever metal joins it.
  The kit's antenna deck, edited to count a driver or a diode only on the metals that join it so far, found seven
  gates over a ratio of 220 in release 1.2's top (worst 279.7, five inside capture SRAMs) and none in the slice. The
  top's last stage (`flow/phase_detector/antenna_repair.tcl`) now puts five diodes and three repeaters at those
  gates, and the deck found none over 220 in release 1.3 (`runs/antenna_strict.rst`). The deck is run by hand and
  is not part of `make`, and the stage's pin lists belong to one layout, so a changed top needs the deck again:
  on release 1.5's top it found five gates over 220 with release 1.4's lists and none with its own
  (`scripts/antenna_gates.py` names the SRAM pins behind them).
- The hand-off SDCs come one per level, mode and corner, because the reference register of each port budget and the
  slice's clk_adc offset in shift mode are measured at the corner loaded and differ between corners
  (`doc/integration.rst`). The read-back compares worst slack, total negative slack and failing counts with the
  committed SDC's session, not each endpoint, and no chip-level timing run has read the files.
- The capture SRAMs see clk_dsp up to 0.398 ns before the mean of the flops that drive them (lane 1, port A),
  against the plan's 0.4 ns (`runs/clock_routed.rst`).
- The routed loop-port window is met with little to spare: 0.010 ns at the setup end (`loop_phase[0]`) and
  0.023 ns at the hold end, so a later change to the top's routed layout can break it again (`runs/loop_window.rst`).
  Flat setup at the slow corner is +0.021 ns.
- Sign-off reads the flow platform's copy of the kit's Liberty (revision 0.1.3) and our flow and checks the kit's own
  files (revision 0.1.4), which read about 0.16 ns slower on lane 0's long adder paths (`doc/flow.rst`). The flow
  closes against the slower revision.

## Documents

The notes are in `doc/` (reStructuredText): the specification, the interface (ports, registers and the outcome
wherever requests meet), the floorplan and clocking plan, the implementation flow with the slice's port budgets,
the integration notes, the verification note and the design review table. Run records are in `runs/`.
