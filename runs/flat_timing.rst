Flat timing across the hierarchy
================================

Sign-off times the top with the slice's Liberty views, so its slack leaves out the paths inside the slices, and its
clock figures count only the top's own registers. ``make flat-timing`` times the whole block flat instead. For each
mode (func, shift) and corner (slow, fast), one sta session (OpenSTA 3.1.0, four threads) reads the kit's Liberty of
that corner, the top's final netlist with the slice as a black box and the slice's final netlist, links
``phase_detector`` flat, reads the top's SDC of the mode with propagated clocks, and reads the top's SPEF and the
slice's SPEF once for each of ``u_slice0`` to ``u_slice3`` with ``-path``. The SPEF is read before and after the SDC,
so that the port loads hold and ``at_mean_arrival`` picks its reference from the annotated tree.

The inputs default to what sign-off writes for each level (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``) and are set by ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``, ``FLAT_TOP_PARASITICS`` and
``FLAT_SLICE_PARASITICS``. Empty parasitics folders time the netlists without SPEF.

Each session reports and checks:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - setup and hold WNS and TNS
     - no negative slack
   * - insertion of each clock at all its registers and SRAM clock pins, slices included (late arrival)
     - 5.1 ns
   * - clk_adcN at the capture registers fed from the ``adcN_*`` ports
     - 1.2 ns
   * - skew of each clock over all its registers and SRAM clock pins, block-wide
     - 0.8 ns
   * - skew of each clock within each slice instance, over its registers and over all its sinks with the SRAM clock
       pins (added after release 1.3, see the run record "Clock figures from the routed layouts")
     - 0.6 ns
   * - clk_dsp at the loop-port registers (midpoint of early and late arrival, as the port budgets count it)
     - 4.0 +/- 0.3 ns, func mode at the slow corner

It fails on a file it cannot read, a leaf cell without a model after the link, a slice instance left empty, a
driven net without parasitics when SPEF is given, and any missed limit. Drivers that reach no load (clock-tree dummy
loads, unused SRAM outputs) carry no parasitics and are passed over. The report is ``$(BUILD)/checks/flat_timing.rpt``.

Development runs
----------------

No routed top exists, so the top netlist is written from ``build/phase_detector/place.odb``, which has no clock
tree. The slice netlist is written from the slice's ``hold.odb`` and later from its routed ``final.odb``, both
copied first into ``build/checks_work/dev`` (``tests/scan_shift/write_netlist.tcl``). Stand-in SPEF files come from
``estimate_parasitics -placement -spef_file`` on the same copies, and the routed slice brings its own extraction
(``final.spef`` of the flow's detailed-route stage). A session took 30 s without SPEF, 70 s with the placement SPEF
and 100 s with the routed slice (397,282 cells with fill).

Three faults of the first SPEF runs were in our inputs or the script, not in the design:

- The first placement SPEF of the slice was written from a ``hold.odb`` that another run had rewritten after the
  netlist was taken (``instance hold_shift_110:A not found``), so 324 drivers came out partly annotated. We now copy
  a database once and write netlist and SPEF from the copy.
- The estimate leaves out clock nets when the clocks are ideal, and drivers without a load have no net at all, which
  gave 3,247 unannotated drivers. The stand-in SPEF is now written with the tree built, and drivers that reach no
  load are passed over.
- Eight drivers stay partly annotated in every run: a slice net that leaves by two ports (``assign scan_out[0] =
  cfg_rdata[25];`` and ``assign scan_out[1] = table_rdata[2];`` in each slice netlist, where a chain ends on a
  register that also drives a port). OpenSTA joins the slice's network at one hierarchical pin only. These are
  listed in the report and do not fail.

``make flat-timing BUILD=build/checks_work FLAT_SLICE_NETLIST=build/checks_work/dev/slice_final/final.v
FLAT_TOP_NETLIST=build/checks_work/dev/phase_detector.v FLAT_SLICE_PARASITICS=build/checks_work/dev/slice_final/parasitics
FLAT_TOP_PARASITICS=build/checks_work/dev/phase_detector/parasitics``, with the routed slice's single extraction
standing for both corners::

   func slow: parasitics missing on 0 driven nets and partly on 0, 8 block nets leave by two ports
   func slow clk_dsp: sinks 15363 (SRAM 20), insertion min 11.785 mean 23.766 max 37.039 ns, skew 25.254 ns
   func slow clk_adc0: ADC capture registers 28, insertion min 1.021 max 1.028 ns
   func slow clk_dsp: loop-port registers 152, arrival min 11.496 mean 18.910 max 21.493 ns (window 4.0 +/- 0.3)
   func fast clk_adc0: ADC capture registers 28, insertion min 0.473 max 0.483 ns
   shift slow scan_clk: sinks 16560 (SRAM 20), insertion min 1.856 mean 22.508 max 37.291 ns, skew 35.435 ns

Every session fails, as it must while the top's clk_dsp and scan_clk reach thousands of sinks on one unbuffered net.
Only the figures on the slice side mean something yet. clk_adc reaches the capture registers of every slice in
1.02 to 1.03 ns at the slow corner, through the top's clock mux and the routed slice tree, inside the 1.2 ns limit.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``FLAT_SLICE_PARASITICS`` set to a folder that does not exist
     - ``func slow failed: cannot read build/checks_work/nowhere/slow.spef`` and the same for the other three
       sessions, make fails
   * - the top netlist given as the slice netlist
     - ``func slow failed: 4 cells without a model, first {u_slice0 (phase_slice)} ...``
   * - slice SPEF with 20 ``D_NET`` entries of the CORDIC removed
     - ``func slow limit missed: 80 driven nets without parasitics, first u_slice0/clkbuf_5_12__f_u_cordic.datapath_clk/X ...``

Open
----

- No run on the routed top, and none on the netlists and SPEF that sign-off writes.
- The routed slice has one extraction, used here for both corners. The flow does not yet extract at min and max RC.
- Insertion and skew use late arrivals with the 5% derate, like the slice's clock report.
- The loop-port window is checked only in func mode at the slow corner, where the 4.0 ns is defined. Other
  sessions print the arrivals.

Routed levels (run top_eco_3)
-----------------------------

``make flat-timing`` on sign-off's netlists and SPEF of the final slice (slice_route_2) and of the first routed top
(top_eco_3), 183,267 cells linked flat, every driven net annotated. The first run read a hold miss of 1.213 ns at
the fast corner and 2.698 ns at the slow one. Its worst paths ran inside the slices, from the capture FIFO's memory
on clk_adcN to its read register on clk_dsp::

   Startpoint: u_slice1/u_fifo.memory[9]$_DFFE_PN0P_
   Endpoint: u_slice1/u_fifo.read_data[9]$_SDFFE_PN0N_
              -1.213   slack (VIOLATED)

The slice's SDC bounds that crossing by one clk_dsp period and cuts its hold, but the top's SDC, which the flat
session reads, cannot name paths inside the slice. The script now gives the same two exceptions for every slice's
clk_adc in func mode. Run again::

   func slow: setup WNS -8.357 ns TNS -2029.10 ns, hold WNS -0.017 ns TNS -0.02 ns
   func slow clk_dsp: sinks 15404 (SRAM 20), insertion min 3.878 mean 4.410 max 5.177 ns, skew 1.299 ns
   func slow clk_dsp: loop-port registers 152, arrival min 3.879 mean 3.907 max 3.924 ns (window 4.0 +/- 0.3)
   func fast: setup WNS 0.343 ns TNS 0.00 ns, hold WNS 0.001 ns TNS 0.00 ns
   shift slow: setup WNS 17.350 ns TNS 0.00 ns, hold WNS -0.017 ns TNS -0.02 ns
   shift slow limit missed: scan_clk: insertion 5.357 ns over 5.1 ns
   shift fast: setup WNS 23.869 ns TNS 0.00 ns, hold WNS -0.011 ns TNS -0.03 ns
   shift fast limit missed: scan_clk: skew 0.818 ns over 0.8 ns

Setup matches sign-off's (-8.357 ns, from the top's detoured nets). Hold is within 17 ps of met in both modes; the
paths behind the last misses were not read. clk_dsp spreads over 1.3 ns across the block at the slow corner (3.88 to
5.18 ns) against 0.8 ns, and its latest sinks pass the 5.1 ns insertion limit, so the top's tree is not balanced to
the routed slices. The clk_adc legs meet their limits (at most 1.069 ns at the capture registers) and the loop-port
registers sit inside their window at the slow corner.

Routed levels (run top_eco_5)
-----------------------------

``make flat-timing THREADS=4`` on the slice's final layout (slice_route_2) and the third routed top (top_eco_5),
from the netlists and SPEF that sign-off wrote::

   func slow: setup WNS -1.462 ns TNS -60.03 ns, hold WNS 0.065 ns TNS 0.00 ns
   func slow clk_dsp: sinks 15404 (SRAM 20), insertion min 3.721 mean 4.147 max 5.237 ns, skew 1.516 ns
   func slow clk_dsp: loop-port registers 152, arrival min 3.729 mean 3.760 max 3.807 ns (window 4.0 +/- 0.3)
   func fast: setup WNS 1.487 ns TNS 0.00 ns, hold WNS -0.069 ns TNS -0.08 ns
   func fast limit missed: clk_dsp: skew 0.925 ns over 0.8 ns
   shift slow scan_clk: sinks 16599 (SRAM 20), insertion min 3.907 mean 4.343 max 5.423 ns, skew 1.516 ns
   shift fast: setup WNS 26.910 ns TNS 0.00 ns, hold WNS -0.069 ns TNS -0.08 ns

Setup follows sign-off's top figure (-1.279 ns there); the flat session adds the paths into and out of the slices.
Hold misses by up to 69 ps at the fast corner in both modes, where the top's own sign-off reads +0.005 ns against
the slice views; the paths behind the misses were not read. clk_dsp spreads wider than on the first routed top
(1.516 ns against 1.299 ns at the slow corner) and its latest sinks reach 5.237 ns, so the top's tree, balanced at
its own stage, is still not balanced to the routed slices after routing. The clk_adc legs meet their limits (at
most 0.988 ns at the capture registers) and the loop-port registers sit inside their window (3.73 to 3.81 ns).

Routed levels (run top_eco_6)
-----------------------------

The same command on the fourth routed top::

   func slow: setup WNS -1.874 ns TNS -464.92 ns, hold WNS 0.078 ns TNS 0.00 ns
   func slow clk_dsp: sinks 15404 (SRAM 20), insertion min 3.756 mean 4.122 max 4.442 ns, skew 0.686 ns
   func slow clk_dsp: loop-port registers 152, arrival min 3.741 mean 3.783 max 3.830 ns (window 4.0 +/- 0.3)
   func fast: setup WNS 1.468 ns TNS 0.00 ns, hold WNS -0.055 ns TNS -0.09 ns
   shift slow scan_clk: sinks 16599 (SRAM 20), insertion min 3.940 mean 4.317 max 4.693 ns, skew 0.753 ns
   shift fast: setup WNS 26.901 ns TNS 0.00 ns, hold WNS -0.055 ns TNS -0.09 ns

Every clock limit is met flat for the first time: clk_dsp spreads over 0.686 ns at the slow corner and reaches at
most 4.442 ns, scan_clk 0.753 ns and 4.693 ns. On run top_eco_5 the same tree gave 1.516 ns and 5.237 ns; the
sinks behind that spread were not read, so we cannot say which routed clock net made the difference. Setup
(-1.874 ns) and hold at the fast corner (-0.055 ns in both modes) stay missed.

Routed lane top (run top_lanes_route_9)
---------------------------------------

``make flat-timing`` on the routed slice (slice_route_2) and the routed lane top of run top_lanes_route_9
(commit 90a23b2), with sign-off's netlists and SPEF of both levels, 192,339 cells linked flat, no net without
parasitics::

   func slow: setup WNS -1.207 ns TNS -17.33 ns, hold WNS 0.059 ns TNS 0.00 ns
   func slow clk_dsp: sinks 16691 (SRAM 20), insertion min 3.597 mean 4.007 max 4.380 ns, skew 0.784 ns
   func slow clk_fab: sinks 107 (SRAM 0), insertion min 4.203 mean 4.208 max 4.212 ns, skew 0.010 ns
   func slow clk_adc0: sinks 272 (SRAM 0), insertion min 0.885 mean 0.922 max 0.941 ns, skew 0.055 ns
   func slow clk_adc0: ADC capture registers 28, insertion min 0.924 max 0.941 ns
   func slow clk_dsp: loop-port registers 152, arrival min 3.699 mean 3.734 max 3.812 ns (window 4.0 +/- 0.3)
   func slow limit missed: setup WNS -1.207 ns
   func slow limit missed: loop-port registers at 3.699 to 3.812 ns, outside 4.0 +/- 0.3 ns
   func fast: setup WNS 1.533 ns TNS 0.00 ns, hold WNS 0.017 ns TNS 0.00 ns
   func fast clk_dsp: sinks 16691 (SRAM 20), insertion min 1.563 mean 1.713 max 1.862 ns, skew 0.299 ns
   func fast clk_fab: sinks 107 (SRAM 0), insertion min 1.751 mean 1.755 max 1.758 ns, skew 0.007 ns
   func fast clk_adc0: sinks 272 (SRAM 0), insertion min 0.356 mean 0.398 max 0.416 ns, skew 0.061 ns
   func fast clk_adc0: ADC capture registers 28, insertion min 0.404 max 0.416 ns
   func fast clk_dsp: loop-port registers 152, arrival min 1.599 mean 1.612 max 1.637 ns (window 4.0 +/- 0.3)
   func fast: flat timing limits met
   shift slow: setup WNS 23.943 ns TNS 0.00 ns, hold WNS 0.060 ns TNS 0.00 ns
   shift slow scan_clk: sinks 17886 (SRAM 20), insertion min 3.765 mean 4.188 max 4.548 ns, skew 0.784 ns
   shift slow scan_clk: loop-port registers 152, arrival min 3.855 mean 3.890 max 3.968 ns (window 4.0 +/- 0.3)
   shift slow: flat timing limits met
   shift fast: setup WNS 26.875 ns TNS 0.00 ns, hold WNS 0.017 ns TNS 0.00 ns
   shift fast scan_clk: sinks 17886 (SRAM 20), insertion min 1.635 mean 1.787 max 1.934 ns, skew 0.299 ns
   shift fast scan_clk: loop-port registers 152, arrival min 1.665 mean 1.679 max 1.704 ns (window 4.0 +/- 0.3)
   shift fast: flat timing limits met

Hold is met flat in both modes and at both corners (+0.017 ns at the fast corner), where the first plan's routed
tops missed it by up to 69 ps. clk_dsp's insertion (at most 4.380 ns), the clk_adc capture
registers (at most 1.022 ns) and its skew across the block (0.784 ns against 0.8 ns) meet their limits. Setup at
the slow corner (-1.207 ns, lane 0's engine adder) and the loop-port registers' clk_dsp arrival (3.699 ns at the
earliest, 1 ps under the window's 3.7 ns) are missed. The first plan's skew figures above (1.516 and 0.686 ns) are
not quoted anywhere else, since that top was replaced; why they differed was not traced.

On the routed lane top of run top_lanes_route_17 (commit 6684b0d) with the slice of run slice_route_2, ``make
flat-timing`` met every limit but func setup at the slow corner, -0.232 ns (TNS -0.88 ns) on lane 0's multiplier
into its adder. Hold: +0.065 ns (func slow), +0.022 ns (func fast), +0.069 and +0.022 ns in shift. clk_dsp
insertion 3.675 to 4.429 ns with 0.754 ns of skew at the slow corner; scan_clk up to 4.599 ns; clk_adc capture
registers at most 1.022 ns; loop-port registers 3.792 to 3.890 ns.

Release 1.1 (run top_lanes_route_22)
------------------------------------

With the top's ECO in three rounds (``runs/top_lanes_route.rst``, runs 21 and 22), ``make flat-timing`` in the
release run of commit 1a4ccde passed in every mode and corner::

   func slow: setup WNS 0.058 ns TNS 0.00 ns, hold WNS 0.062 ns TNS 0.00 ns
   func slow clk_dsp: sinks 16691 (SRAM 20), insertion min 3.675 mean 4.125 max 4.437 ns, skew 0.762 ns
   func slow clk_dsp: loop-port registers 152, arrival min 3.791 mean 3.842 max 3.889 ns (window 4.0 +/- 0.3)
   func fast: setup WNS 1.511 ns TNS 0.00 ns, hold WNS 0.023 ns TNS 0.00 ns
   shift slow scan_clk: sinks 17886 (SRAM 20), insertion min 3.846 mean 4.304 max 4.608 ns, skew 0.762 ns
   shift fast: setup WNS 26.985 ns TNS 0.00 ns, hold WNS 0.023 ns TNS 0.00 ns

The path that had missed (lane 0's ``capture_word[0]`` to ``word[62]``, -0.152 ns in release 1.0) was mended by
sizing and pin swaps over the ECO's three rounds. More clock time at ``word[62]``, which has two buffers at its
clock pin from the first round, was left out, since the skew across the block stands at 0.762 ns against 0.8 ns.
