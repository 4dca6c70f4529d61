Rebuild from a clean checkout
=============================

``make signoff THREADS=8`` was run on a fresh clone of commit 8685514 under ``env -i`` with an empty home folder
and only ``PATH``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, and with ``build/`` an empty folder. The first attempt,
on commit fe92c3e, stopped 13 minutes in at the slice's first extraction::

   Error: extract.tcl, 12 can't read "::env(FLOW_HOME)": no such variable

The extraction rules are read from the installed flow's IHP platform, and the variable had only been set in the
working shells. The Makefile now exports ``FLOW_HOME`` with the machine's default (``/opt/orfs/flow``), and the
second attempt ran to the end in 2 hours 15 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - slice build to GDS and routed views
     - pass
     - 1,175
   * - slice sign-off
     - SIGNOFF PASS, 29 passed
     - 394
   * - top build to GDS
     - pass
     - 4,801
   * - top sign-off
     - SIGNOFF OPEN, 24 passed; routing, antenna, drc, lvs, slack, clocks and electrical open
     - 959
   * - hold table
     - pass (slice 1.149%, top 2.134%)
     - 6
   * - flat timing
     - FAIL (listed miss): setup -8.357 ns, clk_dsp skew 1.299 ns, insertion 5.177 ns
     - 234
   * - loop-port window
     - FAIL (listed miss)
     - 22
   * - scan shift
     - pass, 21 passed
     - 40
   * - four-state simulation
     - pass
     - 198
   * - slice clock report
     - FAIL: shift-mode ADC capture 1.483 ns against 1.2 ns
     - 20
   * - top clock report
     - FAIL (listed miss): skew among all sinks 0.828 ns
     - 23
   * - hand-off
     - pass
     - 99

The rebuild ran on 8 threads, where the working build had used 6 to 12 threads stage by stage. Its figures
equal the working build's wherever we compared them: the slice's sign-off verdict (29 passed here, where run
slice_route_2 counted 28 and listed ``record`` as not applicable), the top's sign-off misses
(setup -8.2689 ns on the same path, 55 antenna nets, 129 shorts), the hold table to the last digit and the flat
timing figures of run top_eco_3.

The slice clock report's miss was a fault of our own script. The 1.2 ns limit belongs to clk_adc, while in shift
mode the slice's SDC brings scan_clk to the clk_adc side 1.35 ns after its clk_dsp pin, as the plan's scan clock
branch intends. The report now holds the capture registers to the limit in func mode only and prints the shift
figure. The top clock report's miss was mended in the tree stage (runs/top_cts.rst, run top_cts_3). This rebuild
predates both changes.

Incremental builds
------------------

In the working build, ``make top-route`` after a change to the top's route settings began to rebuild the slice
from synthesis, although no slice stamp changed (GNU Make 4.4.1 printed ``Prerequisite ... is older than target``
and still remade ``build/phase_slice/synth.v``). The top's runs of that session passed ``-o`` for every file under
``build/phase_slice``.

We rebuilt the case in ``build/repro``: a copy of commit a83561d with an empty build folder, run by the same
Makefile with a stand-in shell (``SHELL=fakesh '.SHELLFLAGS=$@ -eo pipefail -c'``). Each recipe line that calls a
tool writes its targets with new content and logs them; every other line, the stamps included, runs as written.
``make top-route`` built all 27 stages of both levels. A second call ran nothing, and so did calls with ``-j4``
and ``-j8``, after a CI placement with ``SLICE_VIEW_STAGE=place``, after ``make slice-route slice-gds
slice-routed-views`` and with slow stamps. After a change to ``flow/phase_detector/route.tcl`` only the top's six
route stages ran. The real rebuild of the slice's synthesis and its "older than target" line did not recur there,
so its exact trigger stays unknown. What the copy did show is that a dry run told nothing and that a few stages
were still judged on file dates:

- Make runs no recipe under ``-n`` or ``-q``, so it takes every stamp that depends on the phony ``FORCE`` as
  remade, and every stage behind it with it. On the up-to-date copy ``make -n top-route`` planned all 27 stages
  from the slice's synthesis (``make -d``: ``Prerequisite 'build/phase_slice/synth.stamp' is newer than target
  'build/phase_slice/synth.v'``), and ``make -q`` answered out of date.
- The slice's tree latency depended on the dates of ``hold.odb``, its script and the slice SDC, the clock reports
  on ``cts.odb`` and both GDS on their DEF. Touching the RTL, flow scripts and SDCs alone reran the tree latency
  (and, since the stand-in writes new content, the top from its clock tree on: 11 stages).

Besides, ``.SECONDARY:`` with no prerequisites lists every file of the build as an intermediate prerequisite in
``make -p``. The copy showed no effect of that on existing files. By make's rules a missing intermediate file is
made only when a target needs it.

Fix
~~~

- Stamp inputs are order-only prerequisites (``$(SLICE)/synth.stamp: | $(inputs.phase_slice/synth)``), so make
  still builds them first but never looks at their dates. In a real run the stamp always runs, as before, and a
  dry run is not misled by a touched input.
- Under ``-n`` or ``-q`` the stamp rule takes ``FORCE`` only where ``stamp.sh --check`` finds the inputs' sums
  changed, an input missing or no stamp. The check writes nothing. The rule uses second expansion and stands last
  in the Makefile, so no other rule is expanded twice.
- The slice's tree latency, both clock reports and both GDS have stamps. The view files of each level are one grouped
  target of their recipe, in place of files without a recipe, and the unused branch of ``mk/handoff.mk`` for a
  second views folder is gone.
- ``.NOTINTERMEDIATE:`` replaces ``.SECONDARY:``. Every file stays, and none is intermediate.
- ``stamp.sh`` hashes into a temporary file of its own, so that two makes in one build folder no longer write the
  same ``.new`` file.

Figures from ``build/repro`` (stand-in tools), counted as the stage targets that ``make -n --trace`` plans or that
a real call ran:

.. list-table::
   :header-rows: 1

   * - case
     - a83561d
     - after the fix
   * - ``make -n top-route``, build up to date
     - 27 stages, from the slice's synthesis
     - none (``Nothing to be done``)
   * - ``make -q top-route``, build up to date
     - 1 (out of date)
     - 0
   * - RTL, flow scripts and SDCs touched, ``make -n top-route``
     - 27
     - none
   * - the same, real call
     - 11 (tree latency, then the top from its clock tree)
     - none
   * - stage databases and DEF touched as well, real call of ``top-route slice-cts top-cts slice-gds top-gds``
     - tree latency, both clock reports, slice GDS and the top from its clock tree
     - none
   * - ``flow/phase_slice/place.tcl`` changed, ``make -n top-route``
     - 27
     - slice placement
   * - ``rtl/slice/cordic.sv`` changed, ``make -n top-route``
     - 27
     - both syntheses
   * - the same, real call
     - all 27 stages
     - all 27 stages
   * - a change reverted, ``make -n top-route``
     - 27
     - none
   * - empty build, ``make -n top-route``
     - 27
     - 27

A dry run now plans the first stage whose inputs changed. The stages after it rerun only if its output changes,
which a dry run cannot know, so they show only after that stage has run. The figures for a83561d after touching
come from the same copy with that commit's Makefile (``build/repro/chk``).

The same held with the real tools on this session's build (a copy of the routed slice, then ``make ci-top-flow
SLICE_VIEW_STAGE=place``, run sdc_scope_3). Once the top was placed, ``make -n top-place SLICE_VIEW_STAGE=place``
printed ``Nothing to be done``, and so it did after the RTL, flow scripts, SDCs, the stage files of both levels
and the slice's views had been touched. ``make -q`` then returned 0, and the real call took 0.26 s. A comment
added to ``flow/phase_slice/place.tcl`` planned the slice's placement alone, and with the comment removed nothing
was planned.

Not checked: the fix through routing and GDS with the real tools, and whether the session's rebuild came from a
second make writing the same stamps at the same time, which the old ``stamp.sh`` allowed.
