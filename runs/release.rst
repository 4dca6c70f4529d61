Release run
===========

The release run was made in a fresh clone of the repository at ``/work/rel1``, with the reference folder beside it
for sign-off's lock check, ``build/`` a link to an empty folder under ``/var/cache``, and ``env -i`` with only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME`` set. ``make signoff THREADS=8`` was called twice in
that clone:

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
