Lane top through global route
=============================

The first tops in one lane per slice were taken from synthesis towards routing with ``make top-gds`` on the
routed slice's views, to judge the lane plan at global route before any detailed routing.

Run top_lanes_route_1 (commit f5886fc, the lane RTL before the engine was pipelined, 7 threads) placed at
-3.695 ns of setup (TNS -147.61 ns), all of it inside the lanes' engine datapaths, and read -7.731 ns after the
clock tree. It was stopped during loop-port padding, since the engine's paths needed an RTL change
(``runs/top_lanes_synth.rst``, section on the pipelining).

Run top_lanes_route_2 (commit 42f0cc0, pipelined engine, 8 threads) met setup at placement and kept it through the
clock tree, but lost it in the loop-port padding and overflowed at global route:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - floorplan
     - 30,627 without ABC buffers, 65.6% outside the slice row
     -
     -
   * - place
     - 40,945, 73.8% outside the slice row
     - +0.122 / 0
     - -0.660
   * - clock tree
     - 42,135
     - -0.681 / -3.52
     - -0.306
   * - loop-port padding
     - 42,817
     - -3.533 / -267.77
     - -0.307
   * - hold repair
     - 43,291
     - -3.640 / -301.17
     - +0.050
   * - global route (CUGR)
     - 43,318
     - -5.278 / -536.83
     - -0.291

::

   Routing statistics
   Total wire overflow:   12277
   Bottleneck:            (3, 502, 239)

The nets across the centre line and the lane boundaries at placement were 546, 439 (0|1) and 366 (2|3), against
the floorplan's budgets of 450, 240 and 300 (``scripts/check_crossings.tcl``).

Diagnosis
---------

The stock global router, run for the map alone with three passes on the same database, ended with 4,408 of
overflow (Metal4 2,131, Metal5 1,103, Metal2 592, TopMetal1 436). Of its congested gcells 1,028 lie at x of
3,250 um and more and y from 1,600 to 1,800 um, and 14 elsewhere, so the overflow is the east end of the north strip:
the loop-port band and the east part of lane 3.

Between the clock tree and the padding 975 cells moved by more than 20 um, 946 of them at x of 3,500 um and more,
the port buffers up to 227 um. The band was 50 um deep over the strip's 367 um of east edge (18,300 um2) and
held the loop-port registers, port buffers and split buffers before the 549 padding cells (6,176 um2) came in, so
the padding stage's legalization pushed the band's cells and lane 3's logic aside. The worst setup path after the
padding runs from ``u_lane3.u_sequencer.length_setting[2]`` to the enable of lane 3's datapath clock gate. Its
cells moved by up to 136 um, the loads on its nets doubled (0.038 to 0.078 pF at the first), and its data arrived
3.5 ns later than after the clock tree.

The padding stage also set its cells dont_touch before ``global_connect``, which skips a dont_touch cell
(ODB-0383), so all 1,098 supply pins of the padding were left open. A count of open supply pins on the padded
database found them.

The CUGR engine ends without an error whatever its overflow, and the detailed router had started from this route.
It was stopped by hand a few minutes in.

Fixes for the next run
----------------------

- The loop-port band is 80 um deep (29,400 um2), so that the padding finds room beside its registers.
- The padding stage joins its cells' supply pins before setting them dont_touch, and fails if any stays open.
- The top's global-route stage fails on any wire overflow and keeps its database as ``groute_overflow.odb``, so
  detailed routing never starts from an overflowing route.

Not checked: the overflow of the centre and the lanes away from the east end is small in the stock router's map,
but the CUGR engine's own map was not read. The utilization of the north strip after placement (73.8%) is far
over the plan's 52% start (``signoff/pending``, ``top-utilization``).
