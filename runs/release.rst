Release runs
============

Release 1.4
-----------

Release 1.4 changes neither the RTL nor a layout stage. It makes ``make signoff`` cover every target of the
specification that the command does not measure, and it hands off constraints that stand alone:

- ``make targets`` runs as a step of its own and holds the block's utilization at the floorplan (every level's cells
  and macros over the block's core) to the specification's 52% plus or minus 2, beside the outline, the slice row,
  the channels, the slice's utilization, pin sides, macro orientation, routing layers and scan chains. The top's own
  region is printed as the plan's figure (``runs/ci_checks.rst``).
- ``make slice-clock`` and ``make top-clock`` run the clock reports on each level's final database with its
  extraction, in both modes at the slow and fast corners, and flat timing gives the skew within each slice instance
  (``runs/clock_routed.rst``).
- The hand-off SDCs are the committed ones resolved on the final layouts, one file a mode and corner, and the
  read-back times each in plain ``sta`` against the committed SDC's session (``runs/handoff.rst``).

It was built in a fresh clone of commit 23dc1c4 with an empty build folder, by one call of
``make signoff THREADS=8`` (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``, the
locked limits beside the clone), 21:40:21 to 23:51:53 (2 h 11 min). A CI run of 14 minutes (4 threads, two steps at
a time) shared the machine during the slice's build.

.. code-block:: text

   slice-build        pass        1388 s
   slice-signoff      pass         451 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        3313 s
   top-signoff        pass        1011 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   targets            pass          12 s
   hold-table         pass           8 s
   flat-timing        pass         282 s
   loop-window-placed pass          19 s
   loop-window        pass          30 s
   scan-shift         pass          66 s
   fourstate          pass         262 s
   slice-cts          pass          25 s
   top-cts            pass          34 s
   slice-clock        pass          56 s
   top-clock          pass          99 s
   handoff            pass         836 s
   make signoff: every step passed

The slice's final DEF and the top's DEFs after the third ECO round and after the antenna stage equal release 1.3's
byte for byte, and so do the slice's Liberty views. The GDS files differ from release 1.3's only in the date of
their header. Both sign-off figure lines, the hold table, both loop-port window reports and every line that flat
timing printed in release 1.3 are the same, so every figure of release 1.3 stands: top setup +0.2247 ns and hold
+0.0519 ns, slice +0.3265 and +0.0380 ns, flat setup +0.021 ns and hold +0.022 ns, loop-port window +0.010 and
+0.023 ns, hold table 1.149% and 2.769%, scan shift 21 checks, four-state simulation 9,229 checks, bench figures
85.33 and 5 cycles.

The steps that are new in this release gave:

.. code-block:: text

   block utilization at floorplan           52.5% (3391964 of 6466532 um2)               52% +- 2                             PASS
   top region at floorplan, plan budget     65.0% (878097 of 1351285 um2)                52% +- 2                             MISS, listed as top-utilization
   top channels between slices              29.76, 29.76, 29.76 um                       30 um at most                        PASS
   func slow clk_dsp: registers 3127, insertion min 1.754 mean 1.849 max 1.991 ns, skew 0.236 ns
   func slow clk_dsp: all sinks 3130, skew 0.335 ns
   func slow clk_dsp: block registers 3.966 to 4.437 ns, skew 0.471 ns; all sinks skew 0.762 ns; insertion max 4.437 ns
   func slow clk_dsp: u_lane1.u_capture_buffer.u_sram.u_macro/A_CLK at 3.675 ns, 9 driving flops 4.032 to 4.160 ns, lead 0.398 ns over their mean (plan up to 0.4)
   func slow clk_dsp: u_slice1 registers 3127, insertion min 4.026 max 4.268 ns, skew 0.242 ns; all sinks 3130 (SRAM 3), skew 0.341 ns
   shift slow scan_clk: u_slice1 registers 3399, insertion min 4.196 max 4.587 ns, skew 0.391 ns; all sinks 3402 (SRAM 3), skew 0.489 ns
   handoff sdc phase_detector slow func: hand-off SDC as committed within 1 ps, setup WNS 0.0213 ns, TNS 0.0000 ns; hold WNS 0.0582 ns, TNS 0.0000 ns
   handoff sdc phase_slice slow func: hand-off SDC as committed within 1 ps, setup WNS 0.1513 ns, TNS 0.0000 ns; hold WNS -0.0062 ns, TNS -0.0062 ns

The clock and target figures equal those of the same scripts on release 1.3's build. All twelve hand-off SDCs gave
the committed SDC's slacks. The slice read alone with its own SDC misses hold by 6.2 ps at the slow corner in func
mode at ``u_corrector.u_table.u_macro/B_DIN[16]``, with either SDC, as the read-back showed before. That session
times the slice on the kit's Liberty revision against its own minimum input budget. Sign-off (+0.038 ns) and flat
timing of the block (+0.058 ns at the slow corner) meet it, and the read-back reports the figure without failing on
it.

Every step of ``make signoff`` passed, so release 1.4 meets the specification's definition of sign-off: SIGNOFF PASS
at every level, and scan shift, the four-state simulation, flat timing and each target that the command does not
measure passing, in one clean run. Three budgets of the plan stay listed as missed in ``signoff/pending`` (the top's
own region at 65.0%, the unfenced lanes, the nets across lane boundaries 0|1 and 2|3), none of them a target of the
specification.

After the run, ``signoff run --release`` on the release layouts, each level in an output folder of its own, passed
at both levels: SIGNOFF PASS for the slice (30 checks, 23:53 to 00:03) and for the top (31 checks, 23:53 to 00:11),
each record check within the figures of ``runs/signoff.csv``, which did not need renewing since no figure moved.

A first candidate, commit 1bd49dc (the target check alone), had been started the same way at 20:55:52. Its slice
was built and passed sign-off (30 checks), and it was stopped during the top's detailed routing once the candidate
with the routed clock reports and the hand-off SDCs was ready.

Not run in this release: the stricter antenna deck (by hand, ``runs/antenna_strict.rst``; the top's layout is
release 1.3's, on which it found no gate over 220), sign-off's DRC with the kit's extra and density rules,
``make model``, ``make cells-by-unit``, scan shift on the routed netlists and the four-state simulation on the final
netlists. Later commits change only documents and run records.

Release 1.3
-----------

Release 1.3 adds the top's last stage, ``flow/phase_detector/antenna_repair.tcl``, which puts five diodes and
three repeaters at the gates that the stricter antenna deck found over 220 in release 1.2's top
(``runs/antenna_strict.rst``). It was built in a fresh clone of commit f8c8b8f with an empty build folder, by one
call of ``make signoff THREADS=8`` (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty
``HOME``), 12:43:08 to 14:59:08 (2 h 16 min):

.. code-block:: text

   slice-build        pass        1506 s
   slice-signoff      pass         492 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        3800 s
   top-signoff        pass        1041 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   hold-table         pass           9 s
   flat-timing        pass         291 s
   loop-window-placed pass          18 s
   loop-window        pass          29 s
   scan-shift         pass          78 s
   fourstate          pass         266 s
   slice-cts          pass          25 s
   top-cts            pass          30 s
   handoff            pass         574 s
   make signoff: every step passed

The slice's final DEF equals release 1.2's byte for byte, and so does the DEF that the top's third ECO round wrote
(``eco3.def``) against release 1.2's final one. The new stage then placed its eight cells where trial 4 had, those
on SRAM nets 52 to 97 um south of the pins. Figures that moved against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup (sign-off, lane 1's ``length_setting[2]`` to its polynomial clock gate)
     - +0.2245 ns
     - +0.2247 ns
   * - top cell area, wire length (sign-off)
     - 607,996 um2, 2,596,870 um
     - 608,050 um2, 2,597,126 um
   * - flat timing, func slow setup and hold
     - +0.022 ns, +0.059 ns
     - +0.021 ns, +0.058 ns
   * - standard cells in the top's final layout
     - 37,754
     - 37,757
   * - gates over 220 in the top's GDS (stricter antenna deck, 17 min, 3.6 GB)
     - 7, worst 279.7
     - none; 4 over 200, worst 212.0 (inside the slice's history SRAM)

Everything else equals release 1.2: top hold +0.052 ns, 162.3 mW, IR 0.63%, clock slew 97.6 ps, the hold table
(slice 1.149%, top 2.769%), flat fast hold +0.022 ns and every clock figure, both loop-port window reports, scan
shift (21 checks) and the four-state simulation (9,229 checks).

After the run, ``signoff run --record`` on the release layout (its own output folder) wrote the top's figures to
``runs/signoff.csv``: setup 0.224685 ns, cell area 608,051 um2, wire length 2,597,130 um, the rest unchanged.
``signoff run --release`` then passed at both levels (SIGNOFF PASS, 30 checks for the slice and 31 for the top,
each record check against the committed figures). Release 1.3 is tagged ``v1.3`` on commit f8c8b8f.

Release 1.2 from an empty build folder
--------------------------------------

Release 1.2 (tag ``v1.2``, commit b2c02c6) was then built again in a fresh clone with an empty build folder, by one
call of ``make signoff THREADS=8`` (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty
``HOME``), 10:24:59 to 12:59:21 (2 h 34 min), beside other runs:

.. code-block:: text

   slice-build        pass        1770 s
   slice-signoff      pass         599 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        4257 s
   top-signoff        pass        1296 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   hold-table         pass          10 s
   flat-timing        pass         295 s
   loop-window-placed pass          19 s
   loop-window        pass          34 s
   scan-shift         pass          84 s
   fourstate          pass         286 s
   slice-cts          pass          26 s
   top-cts            pass          40 s
   handoff            pass         546 s
   make signoff: every step passed

The final DEF of each level equals the release build's byte for byte, and so do the flat-timing, loop-window and
hold-table reports and both sign-off runs' figures (top setup 0.2245 ns, hold 0.0519 ns, 162.3 mW). Every
figure of release 1.2 below therefore also comes from one clean rebuild.

Release 1.2
-----------

Release 1.2 was built in the same clone and build folder as release 1.1 (``env -i`` with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``, the locked limits beside the clone), each pass after
``git pull``, 8 threads:

- Pass 5, commit b5babba (views read their SDC with the tool's own commands; the top's SDC leaves its clock ports
  undriven under ``TIMING_VIEWS``), 06:21 to 06:52, ``make build/phase_detector/route_slow.spef``. The slice's views
  were written again and came out the same but for their generator lines, so the slice went no further. The top's
  SDC had changed, so the top was built again from its floorplan to its routed layout and extraction. Every timing
  report from placement to global and detailed routing equalled run top_lanes_route_14's to the byte, and the
  routed layout read setup -0.621 ns and hold -0.111 ns as before.
- Pass 6, commit a71a85a (padding swaps timed on the extracted wires), ``make signoff`` from 07:01. It was stopped
  during the top's sign-off, once run top_lanes_route_24 had met the loop-port window in a copy of the build folder.
- Pass 7, commit 77e32e9 (and one padding cell moved up to 40 um), ``make signoff`` 07:45:30 to 08:53:39
  (1 h 8 min). The ECO's three rounds gave the same layout as run top_lanes_route_24 (the same final DEF, though
  that run used 6 threads), so the release layout is run 24's.

.. code-block:: text

   slice-build        pass           0 s
   slice-signoff      pass         478 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        1474 s
   top-signoff        pass         961 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   hold-table         pass           7 s
   flat-timing        pass         257 s
   loop-window-placed pass          16 s
   loop-window        pass          26 s
   scan-shift         pass          66 s
   fourstate          pass         238 s
   slice-cts          pass           0 s
   top-cts            pass          30 s
   handoff            pass         536 s
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - sign-off verdict
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31), record check passed against run 21's figures, then renewed from this run
   * - setup, hold (sign-off)
     - +0.326, +0.038 ns
     - +0.225 ns (lane 1's ``length_setting[2]`` to its polynomial clock gate), +0.052 ns (``term_held[2]``'s
       scan input)
   * - static IR drop, power at the workload
     - 0.044%, 32.37 mW
     - 0.63%, 162.3 mW with the slices
   * - clock slew at the typical corner, port skew
     - met
     - 97.6 ps at worst; clk_dsp port registers 0.115 ns from their mean
   * - DRC, LVS, antenna, router
     - clean
     - clean, 0 router violations
   * - hold-fixing cells
     - 1.149%
     - 2.769% (loop port 1.161%, scan 0.876%, SRAM pins 0.382%, clk_fab crossings 0.267%, other 0.083%)
   * - flat timing
     - (one session with both levels)
     - met in every mode and corner: func slow setup +0.022 ns, hold +0.059 ns; fast hold +0.022 ns; clk_dsp
       insertion 3.675 to 4.437 ns, skew 0.762 ns, scan_clk up to 4.608 ns, clk_adc capture at most 1.022 ns,
       loop-port registers 3.791 to 3.889 ns
   * - loop-port window, routed (sign-off's SPEF)
     -
     - setup end +0.010 ns (``loop_phase[0]``), hold end +0.023 ns (``loop_amplitude[34]``); inputs +0.628 and
       +0.155 ns
   * - loop-port window, padded before routing
     -
     - +0.012 and +0.007 ns
   * - scan shift, four-state simulation
     - 21 checks on all 20 chains; 9,229 checks
     -
   * - hand-off
     - both levels written and read back
     -

After the run, ``signoff run --record`` on the release layout (its own output folder) wrote the top's figures to
``runs/signoff.csv`` in place of run 21's: setup 0.224503 ns, power 162.298 mW, cell area 607,996 um2, wire length
2,596,870 um, the rest unchanged. ``signoff run --release`` then passed at both levels (SIGNOFF PASS, 30 checks for
the slice and 31 for the top, each record check against the committed figures).

Every step of ``make signoff`` passed, so the only items left in ``signoff/pending`` are the three planning targets
of the top (utilization, lane fences, lane-boundary crossings), which no check of this run measures. The flat
setup slack is thin (+0.022 ns), 0.036 ns less than in release 1.1, and the window's worst ends are +0.010 and
+0.023 ns.

Not run: sign-off's DRC with the kit's extra and density rules, ``make model``, ``make cells-by-unit`` and
``make lane-picture`` (the picture is of the hold database, which this run did not change).

Release 1.1
-----------

Release 1.1 was built in the clone of release 1.0, in the same environment (``env -i`` with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``, the locked limits beside the clone). Its build
folder held the layouts of release 1.0, made from an empty folder in that run's first pass, and the clone was
brought to each new commit by ``git pull`` before ``make signoff THREADS=8``. The only stage inputs that changed
were the top's ECO script, ``mk/route.mk`` and, in the last pass, ``flow/phase_detector/padding_cells.tcl`` as an
input of the ECO, so make reran the top from its ECO on.

- Pass 3, commit 775cd0d (two ECO rounds), 03:24 to 03:56. The top's build failed in the second round:

  .. code-block:: text

     [ERROR ODB-0359] Attempt to change the origin of FIRM instance output9136

  Setup repair had tried to size a fixed port buffer, since the first round's padding swaps, timed in the ECO's
  own session, had made ``loop_valid[3]`` miss output setup (-0.120 ns) and left lane 0's ``word[62]`` at
  -0.190 ns on the extracted wires (run top_lanes_route_21 had -0.100 ns there). The session's timing after a
  swap is not to be trusted (``runs/top_lanes_route.rst``, run 21).
- Pass 4, commit 1a4ccde (three ECO rounds, fixed cells kept from sizing, padding swaps judged by the cells'
  measured delays), 04:12:14 to 05:30:27 (1 h 18 min). Its layout is run top_lanes_route_22.

.. code-block:: text

   slice-build        pass           0 s
   slice-signoff      pass         621 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        1687 s
   top-signoff        pass        1090 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   hold-table         pass           9 s
   flat-timing        pass         303 s
   loop-window-placed pass          21 s
   loop-window        FAIL          34 s
   scan-shift         pass         104 s
   fourstate          pass         314 s
   slice-cts          pass           0 s
   top-cts            pass           1 s
   handoff            pass         510 s
   make signoff: FAIL

The ECO's three rounds, from our extraction of each round's layout with the slice views:

.. list-table::
   :header-rows: 1

   * - round
     - cells sized for setup
     - padding cells swapped
     - cells changed, nets rerouted
     - setup / hold after the round (ns)
   * - before (route of run 14)
     -
     -
     -
     - -0.621 / -0.111
   * - 1
     - 21 (and 65 useful-skew buffers)
     - 64
     - 524, 969
     - -0.107 / +0.021
   * - 2
     - 6
     - 23
     - 62, 154
     - +0.020 / +0.021
   * - 3
     - 1
     - 11
     - 14, 37
     - +0.058 / +0.021

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - sign-off verdict
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31), record check passed against run 21's figures
   * - setup, hold (sign-off)
     - +0.326, +0.038 ns
     - +0.241 ns (lane 1's ``length_setting[2]`` to its polynomial clock gate), +0.052 ns (``term_held[2]``'s
       scan input)
   * - static IR drop
     - 0.044%
     - 0.63% (VSS), 0.62% (VDD)
   * - power at the workload
     - 32.37 mW
     - 162.3 mW, slices included
   * - clock slew, typical corner
     - met
     - 97.6 ps at worst
   * - DRC, LVS, antenna, router
     - clean
     - clean, 0 router violations
   * - hold-fixing cells
     - 1.149%
     - 2.780% (loop port 1.172%, scan 0.876%, SRAM pins 0.382%, clk_fab crossings 0.267%, other 0.083%)
   * - flat timing
     - (one session with both levels)
     - met in every mode and corner: func slow setup +0.058 ns, hold +0.023 ns at the fast corner; clk_dsp
       insertion 3.675 to 4.437 ns, skew 0.762 ns, scan_clk up to 4.608 ns, clk_adc capture at most 1.022 ns,
       loop-port registers 3.791 to 3.889 ns
   * - loop-port window, routed
     -
     - setup end -0.038 ns (``loop_phase[33]``) and -0.003 ns (``loop_phase[43]``), hold end -0.006 ns
       (``loop_amplitude[43]``); inputs +0.629 and +0.156 ns
   * - loop-port window, padded before routing
     -
     - +0.012 and +0.007 ns
   * - scan shift, four-state simulation
     - 21 checks on all 20 chains; 9,229 checks
     -
   * - hand-off
     - both levels written and read back
     -

The window's misses come from the third round. It swapped two ``sg13g2_buf_2`` of ``loop_phase[33]``'s chain for
``sg13g2_buf_1`` to lift its hold end from 0.051 ns and expected +0.035 ns at the setup end from the cells'
delays in a chain of their own kind, but on the chain's real wires the weaker buffers cost 0.073 ns more than that.

Not run: sign-off's DRC with the kit's extra and density rules, ``make model``, ``make cells-by-unit`` (commit
6f59388, same RTL) and ``make lane-picture`` (the picture is of the hold database, which this run did not change).

Release 1.0
-----------

The release run was made in a fresh clone of the repository, with the locked limits beside it for sign-off's lock
check, an empty build folder, and ``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``
set. ``make signoff THREADS=8`` was called twice in that clone:

- Pass 1, commit c14f5bc, from the empty build folder, 21:14 to 23:15. It built both levels from synthesis, ran
  both sign-offs and the first own checks, and was stopped during the loop-port window checks, once the top's ECO
  of commit 7758371 had passed sign-off in a working build (run top_lanes_route_20).
- Pass 2, the clone brought to commit 7758371 by ``git pull``, 23:16:58 to 00:32:39 (1 h 15 min 41 s). The only
  stage input that changed was ``flow/phase_detector/eco.tcl``, so make reran the top from its ECO stage on
  (ECO, final extraction, port names, GDS, views) and every step of ``make signoff`` after it.

Later commits up to the release tag change documents, run records and the wording of ``signoff/pending`` rows of
our own checks only, none of them an input of a stage or of a sign-off check's verdict.

Pass 1
------

Pass 1 repeated the working build to the last digit: the top's global route read setup -0.090 ns and hold -0.144 ns
as in run top_lanes_route_14, and the hold stage 511 hold cells and 650 padding cells. Its results were those of
run top_lanes_route_17:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - slice build to GDS and routed views
     - pass
     - 1,908
   * - slice sign-off
     - SIGNOFF PASS, 30 passed
     - 669
   * - top build to GDS
     - pass
     - 3,169
   * - top sign-off
     - SIGNOFF OPEN, 30 passed, slack open (-0.072 ns, the listed row of that commit)
     - 1,194
   * - hold table
     - pass (slice 1.149%, top 2.763%)
     - 8
   * - flat timing
     - FAIL (listed): func slow setup -0.232 ns
     - 307
   * - loop-port window, placed and routed
     - placed pass; routed FAIL (listed): -0.036 and -0.007 ns
     - 20 and 33

Pass 2
------

.. code-block:: text

   slice-build        pass           0 s
   slice-signoff      pass         584 s  SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-build          pass        1043 s
   top-signoff        pass        1267 s  SIGNOFF PASS phase_detector: 31 passed; not applicable: frozen, rebuilt, faults
   hold-table         pass          11 s
   flat-timing        FAIL         339 s
   loop-window-placed pass          19 s
   loop-window        FAIL          29 s
   scan-shift         pass          88 s
   fourstate          pass         363 s
   slice-cts          pass          30 s
   top-cts            pass          43 s
   handoff            pass         725 s
   make signoff: FAIL

Both misses are listed in ``signoff/pending``. The top's ECO gave the same result as run top_lanes_route_20 in the
working build (our extraction: setup -0.152 ns, TNS -0.15 ns, hold +0.020 ns; router 0 violations).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - sign-off verdict
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31)
   * - setup, hold (sign-off)
     - +0.326, +0.038 ns
     - +0.071 ns (lane 0's ``capture_word[0]`` to ``word[62]``), +0.055 ns (``term_held[2]``'s scan input)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.47%, 99.36%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - static IR drop
     - 0.044% (VSS), 0.037% (VDD)
     - 0.63% (VSS), 0.62% (VDD)
   * - power at the workload
     - 32.37 mW
     - 162.3 mW, slices included
   * - clock slew, typical corner
     - met
     - 97.6 ps at worst
   * - DRC, LVS, antenna
     - clean
     - clean (590 KLayout rules; 76,623 instances compared)
   * - hold-fixing cells
     - 1.149%
     - 2.766%
   * - flat timing
     - (one session with both levels)
     - func slow setup -0.152 ns (same path as sign-off's worst), hold +0.026 ns; insertion 3.675 to 4.424 ns,
       skew 0.750 ns, loop-port registers 3.791 to 3.890 ns, clk_adc capture at most 1.022 ns
   * - loop-port window, routed
     -
     - setup end -0.036 ns (``loop_amplitude[43]``), hold end -0.007 ns (``loop_phase[42]``)
   * - loop-port window, placed
     -
     - +0.012 and +0.007 ns
   * - scan shift
     - 21 checks passed on all 20 chains
     -
   * - four-state simulation
     - 9,229 checks passed on both netlists
     -
   * - bench figures
     - loop latency 5 cycles, output interval 85.33 cycles
     -

The hand-off wrote both levels' views and read each back: LEF and Liberty at the slow, typical and fast corners
into OpenROAD, and the final netlists with SPEF and both SDCs into OpenSTA at each corner (top func: setup -0.152,
+1.092 and +1.519 ns at slow, typical and fast, hold +0.060, +0.042 and +0.026 ns). The README's table, the
integration notes and ``runs/signoff.csv`` (the top's figures copied from this run's ``report.json``) carry the
figures above.

The flat timing miss is a difference of Liberty revisions more than of layout: our checks read the kit's files under
``$PDK_ROOT`` (revision 0.1.4), sign-off the flow platform's copy (revision 0.1.3). On sign-off's own netlist and
SPEF of run top_lanes_route_17 our flat timing read -0.232 ns where sign-off read -0.072 ns on the same path.

Not run in this release run: sign-off's DRC with the kit's extra and density rules (the configuration does not ask
for them), ``make model``, ``make cells-by-unit`` (its figures are from commit 6f59388, with the same RTL) and
``make lane-picture`` (the picture is of the hold database, which this run repeated exactly).
