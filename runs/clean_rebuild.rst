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
and still remade ``build/phase_slice/synth.v``). The same target built alone was left alone, and a small copy of
the stamp pattern did not show the fault, so its cause was not found. The top's runs in this session therefore
passed ``-o`` for every file under ``build/phase_slice``. A clean rebuild is not affected.
