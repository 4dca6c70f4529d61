Release 1.5 top
===============

Release 1.5's top is a new run of the top's flow on the synthesized netlist of the patched RTL (``table_mixed`` and
the loop-port ready fix), with ``make eco1-layout`` at 8 threads on release 1.4's routed slice. The functional ECO of
``runs/eco1.rst`` had left setup at -1.8 ns on its copied cones, and a new run of the unchanged flow closes the
patched top like any other netlist.

Run top15_route_1
-----------------

The top's scripts and settings exactly as for release 1.4 (commit 3c109c9). Stage figures from the flow's own
reports (setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ns)
     - hold WNS (ns)
   * - place
     - 34,900, 68.8% outside the slice row
     - +0.705
     - -0.650
   * - clock tree, loop-port padding
     - 36,881, 37,646
     - -0.447
     - -0.267
   * - hold repair
     - 38,186
     - -0.447
     - +0.050
   * - global route (no overflow)
     - 38,209
     - +0.140
     - -0.208
   * - detailed route (0 violations)
     - 76,689 with fill
     - -0.050
     - -0.103
   * - ECO rounds 1 to 3 (273, 15 and 4 cells changed)
     - 76,722
     - +0.102
     - +0.021

``signoff run signoff/phase_detector_eco1.toml -j 10 --record`` passed every check but six, and each of the six
failed only because a pending row of the functional ECO named nothing that still failed::

   fail pending/*: nothing fails under the pending row phase_detector_eco1:slack: remove the row
   setup/func/slow_1p08V_125C | 0.25854 ns (at least 0), u_lane0.u_station.bus_address[3]$_DFF_P_/Q to u_lane0.u_station.return_data[10]$_SDFF_PP0_/D
   hold/func/fast_1p32V_m40C | 0.050014 ns (at least 0), u_lane1.u_sequencer.table_amplitude[14]$_DFF_P_/Q to u_lane1.u_sequencer.amplitude_setting[14]$_DFF_P_/SCD

Equivalence, gate simulation, routing, antennas, DRC, LVS, IR drop (0.62%), clocks, crossings (with ``rst_dsp_n``
listed as ``other``), coverage and mutants passed. The own checks on this layout: targets, the hold table (top
2.992%, slice 1.149%), the loop-port window before routing (+0.034 and +0.027 ns) and after it (setup end +0.014 ns
at ``loop_phase[9]``, hold end +0.021 ns at ``loop_valid[0]``, inputs +1.014 and +0.143 ns), scan shift through all
chains and the four-state simulation passed. Two failed:

- the clock reports, at the tree stage and routed::

     func slow limit missed: clk_dsp: u_lane2.u_capture_buffer.u_sram.u_macro/A_CLK 0.450 ns ahead of its driving flops' mean, over 0.4 ns
     func slow limit missed: clk_dsp: u_lane2.u_capture_buffer.u_sram.u_macro/B_CLK 0.455 ns ahead of its driving flops' mean, over 0.4 ns
     func slow limit missed: clk_dsp: u_lane3.u_capture_buffer.u_sram.u_macro/B_CLK 0.408 ns ahead of its driving flops' mean, over 0.4 ns

  The tree stage taps each SRAM clock pin at the mean of all clk_dsp registers less 0.25 ns, but lane 2's flops that
  drive its SRAM sat 0.2 ns after that mean (3.151 ns at the tree stage against 2.949 ns). Release 1.4 had passed at
  0.398 ns.
- flat timing::

     func slow limit missed: loop-port registers at 3.653 to 3.831 ns, outside 4.0 +/- 0.3 ns

  The window counts the midpoint of early and late arrival. The tree stage had the loop-port registers' late arrival
  at 3.952 to 4.131 ns on placement estimates, and the routed wires and OCV brought the midpoint about 0.3 ns under
  that. Release 1.4's registers had come out at 3.791 to 3.889 ns with nothing aiming at them.

Both are fixed in the tree stage's settings file for release 1.5 (``flow/phase_detector/tree_release15.tcl``,
described in the flow note): each SRAM port is tapped at the mean of its own driving flops, and each loop-port
register under 4.08 ns at the tree stage gets a ``sg13g2_buf_2`` of its own, twice at most. Release 1.4's tree runs
without the file.

Run top15_route_2, with the SRAM aim alone, was stopped in its hold stage once flat timing of run 1 showed the
loop-port arrival, so that both fixes went into one run.

Run top15_route_3
-----------------

Run 1's netlist and placement, from the tree stage on with both settings (floor 4.08 ns). The tree stage gave 85
loop-port registers a buffer of their own (``loop-port floor: 85 buffers, registers now 4.084 to 4.192 ns against
4.080 ns``) and tapped each SRAM port at its own flops (lane 2 aimed from 3.151 and 3.096 ns). Global route had no
overflow and +0.099 ns of setup, detailed routing left no violation, and the three ECO rounds ended at +0.107 ns of
setup and +0.021 ns of hold on the flow's extraction.

``signoff run signoff/phase_detector_eco1.toml -j 10 --record``::

   SIGNOFF PASS phase_detector_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.1591e+05 wire_length_um=2.575e+06 power_mw=163.64 period_ns=7.5 setup_slack_ns=0.23485 hold_slack_ns=0.052054 ...

Own checks on this layout (``make eco1-*``): targets (with the three plan budgets listed as before), the hold table
(top 3.094%, slice 1.149%), the clock reports at the tree stage and routed (every SRAM port at most 0.334 ns ahead of
its flops), the loop-port window before routing (+0.027 and +0.010 ns) and after it (setup end +0.011 ns at
``loop_valid[1]``, hold end +0.025 ns at ``loop_phase[28]``, inputs +0.959 and +0.166 ns), scan shift through every
chain and the four-state simulation passed. Flat timing met setup (+0.107 ns) and hold (+0.080 ns slow, +0.018 ns
fast) in every mode and corner, but still missed the loop-port window at one register::

   func slow clk_dsp: loop-port registers 152, arrival min 3.649 mean 3.779 max 3.892 ns (window 4.0 +/- 0.3)
   func slow limit missed: loop-port registers at 3.649 to 3.892 ns, outside 4.0 +/- 0.3 ns

The floor lifted the mean from 3.70 to 3.78 ns, but ``loop_amplitude[44]`` stands on a general leaf
(``clknet_leaf_102``, eight loads, seven of them lane registers) that the tree stage put at or above 4.08 ns, and
routed it arrives at 3.863 ns late and 3.649 ns at the midpoint. The next loop-port registers arrive at 3.916 ns
late. The routed late arrival came out 0.17 to 0.22 ns under the tree stage's figure, so the floor goes to 4.20 ns in
run top15_route_4.

Run top15_route_4
-----------------

The same with the floor at 4.20 ns. The tree stage put 237 buffers in front of loop-port clock pins (most of the 152
registers took two) and left them at 4.205 to 4.291 ns. The first global route then read::

   groute_first: cells 38497, cell area 614370 um2, macro area 5373759 um2, utilization 92.6%, setup WNS -2.565 ns TNS -38.04 ns (slow), hold WNS -0.391 ns (fast)

against +0.141 ns and -0.208 ns in run 3 at the same point. The run was stopped there, and the paths behind the loss
were not traced. ``flow/phase_detector/tree_release15.tcl`` keeps run 3's floor of 4.08 ns, with which ``make``
rebuilds run 3. A floor between the two, or one buffer for the few registers on shared leaves such as
``loop_amplitude[44]``'s, was the next attempt; run 5 put such buffers in on the routed layout instead.

The own checks of the loop-port window on the routed top and of the hand-off ran on a copy of run 3's folder,
since run 4 had started in the layout's own folder: the window with the SPEF of run 3's sign-off (figures above),
and the hand-off with every view read back (hand-off and committed SDC give the same slacks in all twelve
sessions, slow func setup +0.1071 ns, hold +0.0372 ns).

Run top15_route_5
-----------------

Run 3's layout through the routed stages (its folder put back from the copy), and the ECO rounds again from the
first, with release 1.5's ECO settings file (``flow/phase_detector/eco_release15.tcl``): the first round measures
the loop-port registers' clk_dsp midpoint on the routed layout and its extraction in a session of the slow corner
alone (``flow/phase_detector/loop_clock.tcl``), as flat timing does, and moves the registers under 3.75 ns on each
clock net behind buffers of their own until 3.80 ns.

The measurement on run 3's routed layout matched flat timing of run 3's sign-off (``loop_amplitude[44]`` at 3.647
against 3.649 ns, mean 3.779 ns in both), and it showed that the register was not alone: eight more stood at 3.695
to 3.699 ns, the midpoints of the late arrivals of 3.913 to 3.916 ns that the record of run 3 read as the next
registers, and 67 of the 152 stood under 3.75 ns. They sit on 13 clock nets, ten of them leaves that drive loop-port
registers only and that the tree stage had put just above its floor of 4.08 ns. The session's trial::

   loop clock trim clknet_leaf_108_dsp_clk_regs sg13g2_buf_4 1 midpoint 3.695 to 3.830 pins ...
   loop clock trim clknet_leaf_102_dsp_clk_regs sg13g2_buf_2 2 midpoint 3.647 to 3.847 pins {u_loop_port.loop_amplitude[44]$_SDFFE_PN0P_/CLK}
   loop clock: 152 registers, 67 under 3.75 ns on 13 clock nets
   eco: 14 loop-port clock buffers on 13 clock nets

The rounds then went much as in run 3: round 1 put in 126 hold cells in both runs, and the three rounds changed
275, 34 and 10 cells against run 3's 261, 10 and 2:

.. code-block:: text

   round 1, routed: setup WNS -0.045 ns (slow), hold WNS -0.106 ns (fast), 2 slew, 4 capacitance misses
   round 2, routed: setup WNS 0.080 ns (slow), hold WNS -0.001 ns (fast), 0 slew, 0 capacitance misses
   round 3, routed: setup WNS 0.113 ns (slow), hold WNS 0.021 ns (fast), 0 slew, 0 capacitance misses
   final: cells 76775, cell area 930604 um2, macro area 5373759 um2, utilization 97.5%, setup WNS 0.113 ns TNS 0.00 ns (slow), hold WNS 0.021 ns (fast)

``signoff run signoff/phase_detector_eco1.toml -j 7 --record`` (19 min, beside release 1.4's top being rebuilt at 8
threads)::

   SIGNOFF PASS phase_detector_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.1606e+05 wire_length_um=2.576e+06 power_mw=163.74 period_ns=7.5 setup_slack_ns=0.18243 hold_slack_ns=0.052069 ...

IR drop 0.62%. Setup at sign-off is 0.052 ns under run 3's (+0.235 ns); hold is the same.

Own checks on this layout (``make eco1-*``), every one passed: targets (the three plan budgets listed as before),
the hold table (top 3.089%, slice 1.149%), the clock reports at the tree stage and routed (every SRAM port at most
0.334 ns ahead of its flops), the loop-port window before routing (+0.027 and +0.010 ns, the placed layout is run
3's) and after it (setup end +0.006 ns at ``loop_valid[1]``, hold end +0.029 ns at ``loop_phase[18]``, inputs
+0.944 and +0.165 ns), scan shift through every chain, the four-state simulation (9,231 checks, on the synthesized
netlist, which is run 3's), and flat timing in every mode and corner (setup +0.113 ns,
hold +0.082 ns slow and +0.018 ns fast, skew across the block 0.650 ns)::

   func slow clk_dsp: loop-port registers 152, arrival min 3.771 mean 3.852 max 3.918 ns (window 4.0 +/- 0.3)
   func slow: flat timing limits met

The hand-off (``make eco1-handoff``) wrote and read back every view of both levels; hand-off and committed SDC give
the same slacks within 1 ps in all twelve sessions of the top (slow func setup +0.1126 ns, hold +0.0370 ns; fast
func hold +0.0185 ns).

The stricter antenna deck of ``runs/antenna_strict.rst`` on this layout's GDS (31 min, 3.6 GB) found five gates
over a ratio of 220, which the antenna stage's lists of release 1.4's layout did not reach (worst 265.1 at lane 0's
capture SRAM, pin ``B_ADDR[5]``; the section Release 1.5 of that record). Run 6 gives release 1.5's antenna stage
lists of its own.

Run top15_route_6
-----------------

Run 5's layout through the third ECO round, and the antenna stage again with release 1.5's antenna settings file
(``flow/phase_detector/antenna_release15.tcl``): repeaters on the four SRAM pins and on slice 1's
``cfg_address[5]`` that the deck found in run 5, release 1.4's three SRAM repeaters and four diodes kept, and its
diode on ``_42645_/A`` left out (that name is another gate in release 1.5's netlist). The stage placed four diodes
and eight repeaters, the routed top's own check found no antenna violation, and the final extraction read::

   final: cells 76779, cell area 930604 um2, macro area 5373759 um2, utilization 97.5%, setup WNS 0.113 ns TNS 0.00 ns (slow), hold WNS 0.021 ns (fast)

``signoff run signoff/phase_detector_eco1.toml -j 7 --record``::

   SIGNOFF PASS phase_detector_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.161e+05 wire_length_um=2.5762e+06 power_mw=163.75 period_ns=7.5 setup_slack_ns=0.18484 hold_slack_ns=0.052392 ...

IR drop 0.62%. The stricter deck on run 6's GDS (31 min) found no gate over 220; nine stand between 200 and 220,
the worst at 213.5 inside slice 1 behind a north pin (``scripts/antenna_gates.py``)::

   gate x 1326.78 y 1433.38 ratio 213.5 outside every SRAM
   gate x 3164.27 y 1696.58 ratio 213.3 u_lane3.u_capture_buffer.u_sram.u_macro pin B_ADDR[0]
   ...
   9 gates, 0 over 220

Own checks on run 6 (``make eco1-*``), every one passed: the hold table (top 3.089%, slice 1.149%), the clock
reports (SRAM lead at most 0.334 ns), scan shift through every chain, flat timing in every mode and corner (setup
+0.113 ns, hold +0.082 ns slow and +0.016 ns fast)::

   func slow clk_dsp: loop-port registers 152, arrival min 3.771 mean 3.851 max 3.916 ns (window 4.0 +/- 0.3)

and the routed loop-port window (setup end +0.006 ns at ``loop_valid[1]``, hold end +0.029 ns at
``loop_phase[18]``, inputs +0.944 and +0.165 ns; ``loop_setpoint_ready``, whose register the fix gave a new input,
at +0.039 ns and +0.059 ns against release 1.4's +0.106 and +0.049 ns). Targets, the placed window and the four-state simulation read
stages that run 6 did not change and were run on run 5. The hand-off
(``make eco1-handoff``) wrote and read back every view of both levels, and hand-off and committed SDC give the same
slacks within 1 ps in all twelve sessions of the top (slow func setup +0.1126 ns, hold +0.0371 ns; fast func hold
+0.0168 ns).

Release 1.4's top, rebuilt
--------------------------

Release 1.4's top was rebuilt from synthesis in ``build/phase_detector`` after its clock stage, ECO rounds and
antenna stage gained their settings files (``make top-hold``, then ``make top-route top-gds``, 8 threads, 17:26 to
19:17 beside release 1.5's runs), to show that release 1.4's path is unchanged without them.
``signoff run signoff/phase_detector.toml -j 6 --record`` gave SIGNOFF PASS (30 checks) and wrote figures equal to
the recorded ones in every digit (setup +0.22468 ns, hold +0.051933 ns, cell area 608,051 um2, power 162.3 mW).
Its antenna stage ran again once the stage had gained the settings hook, and wrote a final DEF equal byte for byte
to the one before. The DEFs of release 1.4's release run are not kept, so the byte comparison with them was not
made.

Release 1.5's layout from an empty build folder
-----------------------------------------------

A fresh clone of commit 2e69c6d with an empty build folder ran ``make eco1-layout THREADS=8`` (``env -i`` with only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``), 20:36 to 22:26, from the slice's synthesis to the
top's GDS, while two CI runs of 20 and 24 minutes shared the machine. Its routed DEF, the DEFs of the three ECO rounds
and the final DEF equal those of run top15_route_6 byte for byte, so ``make`` rebuilds run 6 from the committed
files. Sign-off and the own checks were not run again on that copy.

Not run on release 1.5's top: a release run (``make signoff`` from an empty build folder, both releases with
sign-off and every own check).
