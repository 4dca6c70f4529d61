CI checks on the placed levels
==============================

``make ci`` runs on every landing from a clean clone. Its steps run three at a time, each on four threads, and
every step runs even when another has failed, so that one landing shows all that is wrong. Logs go to ``build/ci/``.

.. list-table::
   :header-rows: 1

   * - step
     - runs
     - fails on
   * - ``ci-function-phase_slice``, ``ci-function-phase_detector``
     - ``signoff run --only lock,design,bench,coverage,mutants`` for each level
     - SIGNOFF FAIL or ERROR
   * - ``ci-function-phase_detector_eco1``
     - the same for ECO 1's configuration, on the patched copy that ``ci-eco-source`` makes (``make eco-source``)
     - SIGNOFF FAIL or ERROR
   * - ``ci-slice-flow``, ``ci-top-flow``
     - ``make slice-place``, then ``make top-place`` with the slice views
     - any stage of the flow
   * - ``ci-place-check``
     - ``scripts/check_place.tcl`` on the placed slice in func and shift mode, and a search of the slice's flow logs
       and the check's own logs for SDC objects that match nothing (``STA-nnnn ... not found``)
     - an unconstrained endpoint, an unmatched SDC object, a macro that is not fixed, leaves the core, is off the
       manufacturing grid, overlaps another or stands in an orientation its LEF does not allow, a supply pin of any
       instance off the supply nets, or a grid that ``check_power_grid`` rejects
   * - ``ci-early-phase_slice``, ``ci-early-phase_detector``
     - ``signoff run --early`` on each level's placed database
     - SIGNOFF FAIL or ERROR
   * - ``ci-early-phase_detector_eco1``
     - ``signoff run --early`` of ECO 1's configuration on the patched top's synthesized netlist
       (``ci-eco-synth``, ``make eco-synth``), with the slice's placed views from the top's flow
     - SIGNOFF FAIL or ERROR
   * - ``ci-fourstate``, ``ci-eco1-fourstate``
     - ``make fourstate`` on both synthesized netlists, ``make eco1-fourstate`` on the patched top's with the slice's
     - a run that does not end on ``N passed, 0 failed``
   * - ``ci-targets``
     - ``make targets``: ``scripts/check_targets.tcl`` on the floorplan and placed databases of both levels and on
       the flow's routing settings, then ``scripts/check_crossings.tcl`` on the placed top
     - a target of the floorplan note missed

An endpoint that OpenSTA lists as unconstrained but that has a timed setup path is counted as constrained. This is
the D pin of ``u_reset.u_dsp_hold.stage1``, reached only from ``rst_adc_n`` and bounded by its set_max_delay.

The utilization target is 52% with 2 points either way, at the floorplan, for the block and for each slice. The slice's second placement run grew by
4.4 points in repair, and its hold budget is 1.8 points of the core, so above 54% the slice no longer fits under
the 60% placement density.

First clean run
---------------

Run from a fresh clone with an empty HOME, at commit e14e8c4, before the bench was entered in the design files::

   ci-slice-flow: 110 s
   ci-place-check: 19 s
   ci-early-phase_slice: 23 s
   ci-top-flow: 145 s
   ci-targets: 6 s
   ci-early-phase_detector: 21 s
   ci: 295 s

The function steps did nothing in this run. They were a pattern rule, and make applies no pattern rule to a phony
target, so each step now has its own rule. Both early runs gave SIGNOFF PARTIAL. Two checks failed:

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - cause
   * - unconnected supply pins (slice)
     - 14452 (``wire14360/VDD``, ``fanout14359/VDD``, ...)
     - repair buffers and split tie cells are created after the grid stage's ``global_connect``, so their VDD and VSS
       pins are on no net, while ``check_power_grid`` reports every shape connected
   * - top utilization at floorplan
     - 54.9% (741,524 of 1,350,265 um2)
     - the pipelined engine, as in the top's sixth placement run

A ``global_connect`` on a copy of the placed slice brought the unconnected supply pins to 0, so the place stage of
each level needs it before the database is written.

Clean run with the bench
------------------------

Run through ``.ci/run`` from a fresh clone at commit 80413e2, with an empty HOME and the bench's seven runs::

   ci-slice-flow: 113 s
   ci-function-phase_slice: 183 s
   ci-place-check: 20 s
   ci-early-phase_slice: 24 s
   ci-function-phase_detector: 515 s
   ci-top-flow: 210 s
   ci-targets: 7 s
   ci-early-phase_detector: 22 s
   ci: 572 s

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``ci-function-phase_slice``
     - SIGNOFF PARTIAL, bench 11 of 11 items, mutants 2 of 2 bars with 7 survivors
   * - ``ci-function-phase_detector``
     - SIGNOFF FAIL, mutants 23 of 30 caught (76.7%, at least 85%)
   * - ``ci-place-check``
     - FAIL, 13,422 unconnected supply pins (``rebuffer13424/VDD``, ...), no unconstrained endpoint in either mode
   * - ``ci-early-phase_slice``, ``ci-early-phase_detector``
     - SIGNOFF PARTIAL
   * - ``ci-targets``
     - all passed, slice at 51.8% and top at 54.0% at the floorplan

The mutants take most of each function step (about 135 s of 183 s at the slice and 485 s of 515 s at the top). The
top's function step runs beside the flow and sets the total.

Checks on bad inputs
--------------------

Each check was run once on an input that must fail it. The databases are copies of the placed slice under
``/tmp``, never the build.

.. list-table::
   :header-rows: 1

   * - bad input
     - check's line
   * - history SRAM turned to R270 in place
     - ``slice u_history orientation  R270, pins west  R90, pins east  FAIL``
   * - ``clk_adc`` moved off the south edge with ``place_pin``
     - ``slice pin sides  south 29, north 228, off 1 clk_adc:none  ADC south, others north  FAIL``
   * - ``phase_slice/place.odb`` missing
     - ``read phase_slice/place.odb  missing  readable  FAIL``
   * - table SRAM moved to x = 100.001 um, onto the history SRAM
     - ``on grid  origin 100001 688210 dbu, grid 5 dbu  FAIL`` and
       ``macro overlaps  u_corrector.u_table.u_macro/u_filter.u_history.u_macro  FAIL``
   * - shift SDC with an input delay on ``no_such_port``
     - ``[WARNING STA-0366] port 'no_such_port' not found.``, found by the log search
   * - func SDC without the ADC input delays
     - ``unconstrained endpoints (func_no_adc_delay)  29 (1 by set_max_delay alone)  FAIL``

The scripts exited nonzero on each database and SDC, and the log search matched the warning, which fails
``ci-place-check``.

Not checked
-----------

The top is placed in CI but only the slice goes through ``ci-place-check``. Run on a copy of the placed top, the same
script finds 22,848 unconnected supply pins and ``u_slice3`` 0.24 um past the east core edge (3,618.96 against
3,618.72 um), because the core is cut to whole sites and comes out 0.24 um narrower than the slice row. The top's
utilization of 54.0% is at the edge of its band.

Listed misses
-------------

With one lane per slice the top misses three of its own targets at placement: utilization at the floorplan,
lane registers outside their lane, and the net counts across the centre line and the lane boundaries
(``runs/top_lanes_place.rst``). Each stands in ``signoff/pending`` under a key of the project's own
(``top-utilization``, ``top-lanes``, ``crossings``). ``scripts/check_targets.tcl`` and
``scripts/check_crossings.tcl`` print such a miss as listed and do not fail on it; any other miss still fails them.
Run on the placed top of run top_lanes_place_9 with those rows, they ended::

   check_targets: all passed but 5 misses that signoff/pending lists
   check_crossings: all passed but 4 misses that signoff/pending lists

and from a folder whose ``signoff/pending`` lacks the three rows, on the same database::

   check_targets: 5 failed
   check_crossings: 4 failed

Block utilization and outline
-----------------------------

The specification's 52% starting utilization applies to the block (see the floorplan note, Utilization at the
corrected size). ``scripts/check_targets.tcl`` therefore measures every level's cells and macros over the block's
core at the floorplan: the top's own cells and capture SRAMs from the top's floorplan database, and each slice
instance with the cells and SRAMs of the slice's floorplan database after its scan swap. It also checks the
outline (2:1 landscape), the four slices in one row and the width of each channel between them (30 um at most).
The top's own region keeps its line, now marked as the plan's budget and listed, and its figure after placement
is printed beside it without a target. ``make targets`` runs both scripts, and ``make signoff`` runs it as a step
of its own. On the release 1.3 build (commit 1bd49dc of the check):

.. code-block:: text

   top outline                              3628.56 x 1814.40 um, aspect 2.000           2:1 landscape                        PASS
   top slice row                            4 slices on 1 rows                           4 slices in one row                  PASS
   top channels between slices              29.76, 29.76, 29.76 um                       30 um at most                        PASS
   block utilization at floorplan           52.5% (3391964 of 6466532 um2)               52% +- 2                             PASS
   top region at floorplan, plan budget     65.0% (878097 of 1351285 um2)                52% +- 2                             MISS, listed as top-utilization
   top region at placement, plan figure     68.6% (926875 of 1351285 um2)                no target                            reported
   check_targets: all passed but 5 misses that signoff/pending lists

The check was run once on a bad input: a copy of the top's floorplan database with ``u_slice3`` deleted, beside
the same slice and placed databases. It failed with exit status 1:

.. code-block:: text

   top slice row                            3 slices on 1 rows                           4 slices in one row                  FAIL
   top channels between slices              29.76, 29.76 um                              30 um at most                        FAIL
   block utilization at floorplan           42.7% (2763497 of 6466532 um2)               52% +- 2                             FAIL
   check_targets: 3 failed


ECO 1 in CI
-----------

CI also runs ECO 1 from its patches. ``make ci`` first makes the patched copy under ``build/eco1/src``, and the
steps then run sign-off's function checks of ``phase_detector_eco1`` on it, synthesize the patched top, run
``signoff run --early`` of the ECO's configuration on that netlist with the slice's placed views, and run
``make eco1-fourstate``. Each is a step of the same ``make -k``, so a failed ECO step fails ``make ci``.

The ECO's function step is as long as the top's, so CI now runs four steps at a time, each still on four threads.
The patched copy is made before the steps start. In the first run below the step that made it freed its slot to
the slice's function step, and the ECO's function step then waited for the slice's flow. Every run went through
``.ci/run`` with an empty HOME from a fresh clone beside the lock folder. Until the ECO's testbench patch exists,
its bench fails at ``test=stopped_lane`` (``STATUS`` reads 0x004b04bf, with bit 22 set by slice 2's mixed table)
and at ``test=table_mixed`` (an unknown test), and coverage and mutants cannot run. The trial runs took the ECO's
design description with its ten passing runs alone, in the clone only, to time a passing function step.

.. list-table::
   :header-rows: 1

   * - run
     - steps at a time
     - ECO's bench
     - ``make ci``
     - ECO's function step
   * - commit 704806a
     - 3
     - as committed, fails
     - 683 s, fails
     - 127 s, SIGNOFF FAIL
   * - commit 704806a, trial
     - 3
     - ten passing runs
     - 974 s, passes
     - 674 s, from 155 s to 829 s, SIGNOFF PARTIAL
   * - commit 1be396b
     - 4
     - as committed, fails
     - 834 s, fails
     - 200 s, SIGNOFF FAIL
   * - commit 1be396b, trial
     - 4
     - ten passing runs
     - 741 s, passes
     - 543 s, from the start, SIGNOFF PARTIAL

Step times of the last two runs, in seconds:

.. list-table::
   :header-rows: 1

   * - step
     - 1be396b
     - 1be396b, trial
   * - ``ci-function-phase_detector``
     - 729
     - 539
   * - ``ci-function-phase_detector_eco1``
     - 200
     - 543
   * - ``ci-function-phase_slice``
     - 486
     - 303
   * - ``ci-slice-flow``
     - 304
     - 132
   * - ``ci-top-flow``
     - 295
     - 241
   * - ``ci-eco-synth``
     - 54
     - 23
   * - ``ci-place-check``
     - 21
     - 25
   * - ``ci-early-phase_slice``
     - 23
     - 29
   * - ``ci-early-phase_detector``
     - 28
     - 37
   * - ``ci-early-phase_detector_eco1``
     - 20
     - 24
   * - ``ci-targets``
     - 11
     - 13
   * - ``ci-fourstate``
     - 235
     - 240
   * - ``ci-eco1-fourstate``
     - 370
     - 272
   * - ``ci``
     - 834
     - 741

Jobs outside these runs shared the machine at the same time, so a step's time moved by up to a factor of two
between runs (the slice's flow 132 and 304 s). In the trial an OpenROAD run on twelve threads ran beside it from
about 210 s on. The ECO's early run gave SIGNOFF PARTIAL in every run (lock, constrained 19 of 19, exceptions 3 of
3, sdc 26 of 26, placement not applicable on a netlist), and ``make eco1-fourstate`` ended ``9231 passed, 0
failed``. The ECO's bench will have twelve runs, two more than the trial's, and its mutants repeat every run, so
we estimate its function step at about a fifth longer than in the trial, which keeps ``make ci`` within 20
minutes.
