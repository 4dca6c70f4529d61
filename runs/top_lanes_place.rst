Top placement in lanes
======================

The top's north strip was re-planned as one lane per slice, and the floorplan and placement scripts were changed
to group the top's cells by lane and to fence the centre and the loop port, and in runs 3, 4, 5 and 7 the lanes
too (``flow/phase_detector/floorplan.tcl``, ``place.tcl``). Every run
below is the flow's floorplan, power grid and placement stages on the slice's placed views (as CI builds them,
``SLICE_VIEW_STAGE=place``), with placement parasitics, ideal clocks, setup at the slow corner and hold at the
fast corner, 4 threads. Crossings are counted by ``scripts/check_crossings.tcl`` on each ``place.odb``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - floorplan and placement
     - setup WNS / TNS (ns)
     - crossings (0|1, centre, 2|3)
   * - top_lanes_place_1
     - shared engine and register bank (a83561d)
     - as before this work, no fences
     - +0.110 / 0.00
     - 813, 1,243, 869
   * - top_lanes_place_2
     - first lanes commit (4069887)
     - as before this work
     - -4.832 / -451.73
     - 468, 514, 480
   * - top_lanes_place_3
     - first lanes commit
     - registers alone fenced, in a strip through each lane; buf_8 every 700 um
     - -6.513 / -1,064.30
     - 533, 1,046, 611
   * - top_lanes_place_4
     - first lanes commit
     - whole lanes fenced; buf_8 every 700 um
     - stopped (GPL-0307, then DPL-0036)
     -
   * - top_lanes_place_5
     - lanes RTL complete (13d296c)
     - whole lanes fenced with 30 um gaps at the boundaries; buf_16 every 1,400 um
     - -7.738 / -4,748.21
     - 410, 718, 411
   * - top_lanes_place_6
     - lanes RTL complete
     - as before this work
     - -1.843 / -78.95
     - 371, 467, 469
   * - top_lanes_place_7
     - lanes RTL complete
     - whole lanes fenced, abutting at the boundaries; buf_16 every 1,400 um
     - -7.501 / -4,086.37
     - 273, 749, 423
   * - top_lanes_place_8
     - lanes RTL complete
     - centre and loop port fenced, lanes free; buf_16 every 1,400 um
     - -2.478 / -342.56
     - 493, 519, 418
   * - top_lanes_place_9
     - lanes RTL complete
     - as run 8, with the timing-driven passes keeping their repair cells
     - -2.371 / -139.26
     - 549, 513, 478

Hold at the fast corner was -0.13 to -0.15 ns in every run, on the loop-port outputs (``loop_valid[2]``), which
the loop-port padding after the clock tree pads. The crossing budgets are 240, 450 and 300.

Fences
------

The first fences held the registers alone, in a strip through the middle of each lane's logic band, and left
the logic free around them. The global placer stopped at once::

   [INFO GPL-0014] Region name: lane0.
   [INFO GPL-0015] Region area:                 58884.538 um^2
   [INFO GPL-0017] Fixed instances area:       164830.982 um^2
   [INFO GPL-0019] Utilization:                   -28.157 %
   [ERROR GPL-0305] RePlAce divergence detected during gradient descent calculation ...

Every fence read the same 164,830 um2 of fixed area wherever it stood. That is the area of the channels' soft
blockages (126,556 um2) and of the hold bands' partial blockages: the placer counts every placement blockage
inside every fence. The earlier trial of regions in ``runs/top_route.rst`` failed the same way. With the
blockages taken out during global placement the fences read no fixed area. A fence without members, tried as a
stand-in for a blockage, stops the placer too (``GPL-0304``), and without their blockages the channels were filled
with 345 cells that legalization could not move out (``DPL-0036``). The placement stage therefore takes the
blockages and the rows south of the north strip out while the global placer runs, and puts both back after it.

On the first lanes commit the register strips placed, but each lane's 940 registers were spread evenly over the
870 um strip, far from the multiplier's logic: setup before repair was -7.42 ns against -3.73 ns without fences
(run 2), and the count across the centre line was 1,046 against 514. The next fences held whole lanes: each logic
cell joined the group of the registers that its outputs reach, if they all belong to one, and each lane's fence
covered its part of the strip round its capture SRAM. That left about 900 of 32,247 cells outside every fence
on the first lanes commit, and on the complete RTL the placer put such cells into slivers far from their nets
(960 nets with a load over 1.4 mm from its driver after a global placement without timing). A cell whose outputs reach several groups now joins the one group that drives it, and the
loop port's logic joins lane 3, which leaves about 100 cells outside (221 such nets).

The timing-driven passes of the global placer then kept their repair buffers, which join no fence::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 112040.562 um^2 (+668.45%)
   [INFO GPL-0110] Timing-driven: new target density: 1.7206017
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum ...

They now keep none (``-keep_resize_below_overflow 0``), and ``repair_design`` buffers after the fences are gone.

On the complete lanes RTL the whole-lane fences placed (runs 5 and 7), but they cost timing and did not lower
the crossings. Before timing repair setup read -14.30 ns (run 5) and -15.00 ns (run 7), against -1.48 ns with no
fences (run 6), and after repair -7.74 and -7.50 ns against -1.84 ns. The worst path in run 5 runs from
``u_lane2.u_sequencer.next_select_step`` through the engine adder into ``u_arithmetic.sum[17]``: 9.5 ns of logic
and wire, and a string of 20 ``rebuffer`` cells that the timing repair added on it. Run 7 let the lanes abut at
their boundaries rather than leave 30 um gaps, which took the count at boundary 0|1 from 410 to 273 (in run 5 the
cells on both sides of a gap were counted) but left the centre line at 749. Without fences (run 6) the lanes stay
local by themselves, since each lane's logic hangs between its capture SRAM and its slice's north pins, but the
placer spread the loop-port registers from x = 781 um to the east edge, and a few registers of lanes 0 and 3
stood two lanes away. The flow therefore fences the centre and the loop port and leaves the lanes free
(``lane_fences`` in ``flow/phase_detector/setup.tcl``), which is run 8. Run 9 lets the timing-driven passes keep
their repair cells again, which only the whole-lane fences had ruled out, on the same power-grid database
(openroad run by hand with the stage's script, not by make): TNS went from -342.56 to -139.26 ns.

Runs 8 and 9
------------

Run 8, ``make top-place SLICE_VIEW_STAGE=place THREADS=4`` on the merged branch::

   fence loop_port: 152 cells, 9653 um2 of cells in 17926 um2
   fence centre: 838 cells, 21526 um2 of cells in 47699 um2
   floorplan: 29497 cells without ABC buffers, cells 486080 um2, macros 385067 um2, area outside slices 1351285 um2, utilization 64.5%
   repeater_: 898 cells, sg13g2_buf_16 898
   place: cells 39819, cell area 608700 um2, macro area 5373759 um2, utilization 92.5%, setup WNS -2.478 ns TNS -342.56 ns (slow), hold WNS -0.145 ns (fast)
   place: utilization outside the slice row 73.5%

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (no fences)
     - run 8
     - run 9
   * - setup WNS / TNS at placement (ns)
     - -1.843 / -78.95
     - -2.478 / -342.56
     - -2.371 / -139.26
   * - hold WNS (ns)
     - -0.134
     - -0.145
     - -0.143
   * - nets across boundary 0|1, centre line, boundary 2|3
     - 371, 467, 469
     - 493, 519, 418
     - 549, 513, 478
   * - loop-port registers from the east core edge
     - up to 2,838 um
     - up to 49.0 um
     - up to 49.0 um
   * - lane registers outside their lane
     -
     - 405 of 3,639
     - 449 of 3,639
   * - repeaters (buf_16)
     -
     - 898
     - 798
   * - cells, cell area (um2)
     - 41,344, 580,104
     - 39,819, 608,700
     - 41,846, 613,015
   * - utilization outside the slice row, floorplan and placement
     - 64.5%, 71.4%
     - 64.5%, 73.5%
     - 64.5%, 73.9%

The lane registers outside their lanes are mostly the stations of lanes 0, 2 and 3, drawn towards the centre,
and sequencer registers of lanes 1 to 3.

The worst setup paths are inside the lane multipliers, from ``u_lane0.u_sequencer.phase[2]`` into
``u_multiplier.sum_vector[6]`` (-2.478 ns, run 8) and from ``u_lane1.u_sequencer.phase[2]`` into
``u_multiplier.product_step[2]`` (-2.371 ns, run 9), so global routing will not come within 5% of the period from
this placement. The target check (``scripts/check_targets.tcl``) fails on the utilization at the floorplan (64.5%
against 52% plus or minus 2, from the lanes RTL's 486,080 um2 of cells) and on the four lanes' register spans,
and passes the centre and the loop port::

   top utilization at floorplan             64.5% (871146 of 1351285 um2)                52% +- 2     FAIL
   top lane 0 registers                     880, x 9.60 to 1670.40       x 9.60 to 904.80             FAIL
   top centre registers                     252, x 1716.48 to 1912.80    x 1710.83 to 1917.60         PASS
   top loop-port registers                  152, up to 49.0 um from the east core edge   band 50.0 um, at most 75.0   PASS
   top loop-port port buffers               152, up to 35.5 um from the east core edge   one for each of 152 ports    PASS

The make run of the final scripts (``make top-place SLICE_VIEW_STAGE=place THREADS=4``, after run 9's change)
gave run 9's figures exactly. ``signoff run signoff/phase_detector.toml --early build/phase_detector/place.odb``
on it::

   PASS  constrained  19 of 19 items passed, 45 s
   PASS  exceptions   3 of 3 items passed, 45 s
   PASS  sdc          26 of 26 items passed, 45 s
   SIGNOFF PARTIAL phase_detector (not signed off): 3 passed; not applicable: lock, placement; ...

The crossing check fails at every line (493, 519 and 418 in run 8, 549, 513 and 478 in run 9, against 240, 450
and 300).

Repeaters
---------

Run 4 cut every net over 700 um with buf_8, as the first derivation gave::

   [INFO RSZ-0037] Found 2508 long wires.
   [INFO RSZ-0038] Inserted 4497 buffers in 2517 nets.
   [INFO DPL-0034] Detailed placement failed on the following 454 instances:

The lanes are 890 um wide, so 700 um cut the lanes' own nets, for about 106,000 um2 of buffers. The 454 cells
that did not legalize were repeaters over the slices, on nets of shared logic that the placer had put into the
south strip. The rows south of the north strip are now out during global placement, and the repeaters are
buf_16 every 1,400 um, whose input carries that much wire within the antenna ratio (derivation in the flow note).

Crossing check on a bad input
-----------------------------

Run 1, the placed top of the shared engine and register bank, is the bad input that the check must fail::

   centre line at x = 1814.28 um            1243 nets       at most 450          FAIL
     by driver: (no hierarchy) 1044, u_adaptation_engine 147, u_register_bridge 27, u_ahb_slave 15, ...
   lane boundary 0|1 at x = 904.80 um       813 nets        at most 240          FAIL
   lane boundary 1|2 at x = 1814.40 um      1242 nets       at most 450          FAIL
   lane boundary 2|3 at x = 2724.00 um      869 nets        at most 300          FAIL
   check_crossings: 4 failed

It exits with 1, and so does a run on a missing database (``read none.odb  missing  readable  FAIL``) and on the
unplaced floorplan (``placed instances  76165 pins on unplaced instances  FAIL``).

Not checked
-----------

- No clock tree, loop-port padding, hold repair or routing on the lanes placement, so the overflow that the
  crossing counts are meant to predict is not measured.
- ``make ci`` as a whole (function steps, the slice's checks and the four-state run) was not run on this branch.
- Antenna ratios and slews on routed wires. The repeater spacing rests on the placement estimate of the wires.
- Whether a repeater is sized down later: the timing repair at placement left all 898 of run 8 as buf_16.
