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

Run top_lanes_route_3
---------------------

Commit 00b715c, with those three fixes, 10 threads. The global-route stage stopped on its overflow, as it now must::

   Total wire overflow:   12837
   top groute: wire overflow '12837', detailed routing not started

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - place
     - 40,883, 73.7% outside the slice row
     - +0.001 / 0
     - -0.657
   * - clock tree
     - 42,641
     - -1.032 / -6.30
     - -0.249
   * - loop-port padding
     - 43,413
     - -1.032 / -11.52
     - -0.249
   * - hold repair
     - 43,953
     - -1.043 / -42.75
     - +0.050
   * - global route (CUGR)
     - 43,981
     - -3.545 / -274.26
     - -1.106

The deeper band kept the padding from pushing the lanes aside: setup after the padding stayed at the clock tree's
-1.032 ns, where run top_lanes_route_2 lost 2.9 ns. The padding left the loop-port window at +0.046 ns at the
hold end and -0.018 ns at the setup end, with 124 and 78 outputs under the 0.1 ns aim. Hold cells and padding
together take 2.34% of the standard-cell area (8,753 um2 and 6,799 um2 of 664,586 um2).

The stock router's map (three passes, same database) fell from 4,408 to 1,039 of overflow (Metal5 623, Metal4 219,
Metal3 103, Metal2 43, TopMetal1 51). The east end now holds 330 of it, and 670 lie at x of 1,250 to 1,750 um, in
lane 1 beside the centre, partly over slice 1 at y of 1,200 to 1,400 um, where the top routes on Metal5 over the
slice's own wiring. Every one of the 25 worst setup paths at global route is in lane 1 (from
``u_lane1.u_sequencer.phase[0]`` to its capture SRAM, -3.545 ns, and from ``pending_operation[0]`` to the
accumulator, -2.56 ns), so those are detours round that congestion. The CUGR engine's overflow figure (12,837) and
the stock engine's (1,039) count differently and were not compared gcell by gcell.

At placement in this run the nets across the lane boundaries and the centre line were 448 (0|1), 589 (centre) and
519 (2|3), against 240, 450 and 300. Registers outside their own lane (more than 20 um past its boundary) include
lane 3's station bus copy (``bus_wdata``, 32; ``bus_address``, 16), lane 2's station bus address (16), lane 0's
return data (13) and setpoint registers (12), and multiplier and adder registers of lanes 1 to 3 near their
boundaries. The stations' bus copies are pulled towards the station that feeds them and lane 0's setpoint towards
the east edge, since the lanes are not fenced. Fences round the stations alone were not tried.

Run top_lanes_route_4 (station fences, not adopted)
---------------------------------------------------

On a copy of commit 6b5f50b, each lane's station registers were fenced in a box 240 um wide at 50% density at the
middle of their lane above the slice row (87 to 147 registers a box), everything else as in run
top_lanes_route_3, 8 threads. The global-route stage stopped on 12,862 of overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - top_lanes_route_3
     - top_lanes_route_4
   * - setup at placement / clock tree / hold repair / global route (ns)
     - +0.001 / -1.032 / -1.043 / -3.545
     - +0.039 / -0.438 / -1.261 / -2.586
   * - TNS at global route (ns)
     - -274.26
     - -450.74
   * - nets across 0|1, centre line, 2|3
     - 448, 589, 519
     - 516, 715, 567
   * - overflow, CUGR / stock router's map after three passes
     - 12,837 / 1,039
     - 12,862 / 823
   * - loop-port window after padding, hold / setup end (ns)
     - +0.046 / -0.018
     - +0.039 / -0.009

The stock router's map moved most of its overflow from lane 1 to lane 2 (x of 2,000 to 2,750 um, 665 of 823), and
the crossings rose at every line, so the fences pulled the lanes' other logic towards the stations across the
boundaries rather than keeping the bus local. The change was not kept.

The stock router alone, given 30 passes on the database of run top_lanes_route_3, ended at 822 of overflow after
14 minutes, with setup at -11.400 ns on its detours, so it is no way round the CUGR engine's overflow either.

Cause found: the stations' bus copies merged by synthesis
---------------------------------------------------------

A count of wire by the register that drives it (through its buffers), on the hold database of run
top_lanes_route_3, gave 3.1 m of half-perimeter wire, 1.2 m of it on 1,880 nets longer than 300 um. Of that,
372 mm came from register stations, 240 mm from the slices' loop outputs to the east edge, 79 mm from the
sequencers and 35 mm from the clock tree. The station nets were the registered bus copies of lanes 2 and 3, each
with loads in two lanes: ``bus_wdata[126]`` (lane 3's copy of bit 30) drove a register of lane 1, a pin of slice 0
and, through a buffer, a pin of slice 3. The flat netlist had no bus copy in lanes 0 and 1 at all: synthesis had
merged each with the copy that holds the same value one hop further on (lane 1 with lane 2, both one hop from the
centre; lane 0 with lane 3, both two hops), 104 flops in all (4,163 flops flat against 4,270 in the hierarchical
count). So two registers served the whole die twice over, across every lane boundary, which is why fences round the
stations only moved the congestion (run top_lanes_route_4).

The same count found 738 of the 809 ``sg13g2_buf_16`` repeaters on ``scan_en`` (33,500 um2): the first
``repair_design`` ran under the functional case analysis, which holds ``scan_en`` constant, so its fanout was first
repaired by the repeater step, which allows only ``sg13g2_buf_16``. Tie cells took 37,600 um2 (4,427
``sg13g2_tiehi``, 752 ``sg13g2_tielo``), one for each tied pin. And the loop-port pins stood bunched at the south
end of their span (1,464 to 1,655 um of 1,462 to 1,785 um) while their port buffers stood on average 125 um
further north, so the router's guides ran 1.7 times the Metal4 tracks in the east edge's last gcell column
(CUGR's bottleneck, gcell (3, 502, 229)).

Fixes:

- Synthesis keeps the stations' bus registers apart (``KEEP_REGISTERS`` in ``flow/common/synth.tcl``, set for the
  top only): 4,270 flops flat, each station with its own 52 bus flops. The slice's netlist is unchanged.
- ``repair_design`` at placement runs with the case on ``scan_en`` and ``test_mode`` lifted, so their trees are
  built from the small buffers before the repeater step.
- Ties in one 20 um square share one cell, up to eight pins (``flow/phase_detector/tie_share.tcl``).
- The loop-port pins move along the east edge to face their cells, inside the floorplan's span, after global
  placement, before the padding and once the port buffers are fixed (``flow/phase_detector/pin_order.tcl``).

Runs top_lanes_route_5 and 6
----------------------------

Run top_lanes_route_5 had the first three fixes and the pin order after global placement only; run
top_lanes_route_6 added the pin order in the padding stage (8 threads, 17 minutes from synthesis to global
route each). Both stopped at the global-route gate.

.. list-table::
   :header-rows: 1

   * - figure
     - top_lanes_route_3
     - top_lanes_route_5
     - top_lanes_route_6
   * - cells / cell area at placement
     - 40,883 / 610,696 um2
     - 37,427 / 561,009 um2
     - 37,427 / 561,009 um2
   * - utilization outside the slice row at placement
     - 73.7%
     - 70.0%
     - 70.0%
   * - repeaters; tie cells after sharing
     - 809; 5,179
     - 28; 1,761 + 137
     - 28; 1,761 + 137
   * - setup at placement / clock tree / hold repair (ns)
     - +0.001 / -1.032 / -1.043
     - +0.139 / -0.079 / -0.118
     - +0.139 / -0.079 / -0.118
   * - setup at global route, WNS / TNS (ns)
     - -3.545 / -274.26
     - -0.693 / -24.79
     - -0.466 / -10.83
   * - CUGR wire overflow
     - 12,837
     - 862
     - 477
   * - CUGR bottleneck gcell (layer, x, y)
     - (3, 502, 229)
     - (3, 502, 228)
     - (3, 159, 225)
   * - loop-port pins, distance to their port buffers along the edge
     - 19,077 um
     - 13,136 um
     - 686 um

At placement in run top_lanes_route_5 the nets across the centre line fell from 589 to 437 (budget 450); across
boundary 0|1 448 to 432 and across 2|3 519 to 457 (budgets 240 and 300).

In run top_lanes_route_5 the port buffers had been legalized up to 87 um away from the pins that faced their
registers after global placement, so the east column stayed the bottleneck; with the pins moved again in the padding
stage it left the east edge. The worst setup paths at global route in run top_lanes_route_6 are lane 0's 27-bit
engine adder (``u_arithmetic.term_held[0]`` to ``sum[26]``, 7.35 ns of logic in 30 cells, -0.466 ns) and lane 2's
multiplier rows from ``step[0]``; at placement the same paths had +0.139 ns.

Run top_lanes_route_7: stock global router, repairs aimed 0.4 ns high
---------------------------------------------------------------------

The stock engine, run for its map on run top_lanes_route_6's database, routed it with no overflow in three passes
(setup -0.580 ns, TNS -25.49 ns), where CUGR had left 477. Its map used 38% of Metal2, 34% of Metal3, 4% of Metal4
and 10% of Metal5. Run top_lanes_route_7 (commit after dd21759, 8 threads) therefore routes with the stock engine,
holds back 50% of Metal2 and 40% of Metal3 (was 30% each) to move wires to the free layers, and aims the setup
repairs at placement and after the clock tree 0.4 ns high (was 0.1 and 0.05), since setup read 0.35 to 0.46 ns
worse at global route than at the hold stage in runs 5 and 6.

The global route had no overflow (Metal2 44%, Metal3 36%, Metal4 7%, Metal5 11% used), but setup fell to
-1.181 ns after the clock tree (TNS -2.43 ns) and read -1.472 ns at global route. The repair after the clock tree
had strung 34 ``sg13g2_buf_1`` rebuffer cells in a row on lane 0's adder path (``term_held[0]`` to ``sum[26]``),
which ran through 25 of them once legalized. On the clock-tree database, taking out every chain of four rebuffer
cells or more (one chain, 34 cells) gave +0.109 ns, and a repair by sizing and pin swaps alone +0.364 ns. That is
now the clock-tree stage's repair (``flow/phase_detector/rebuffer_chains.tcl``). The global-route stage now also
stops with setup below -0.375 ns, 5% of the period, ahead of detailed routing.

Run top_lanes_route_8: the first routed lane top
------------------------------------------------

Commit 5abeffa, 8 threads, from the clock tree on (placement as in run top_lanes_route_7). The clock tree's repair
took out one chain of 34 rebuffer cells. Global routing (stock engine) had no overflow and setup at -0.358 ns,
inside the 5% gate, so detailed routing ran: 18,807 violations after pin access, then 6,979, 6,393, 420, 96, 22,
22 and none after the seventh pass (31 minutes). The ECO then took the 13 antenna nets of the routed layout, sized
up 128 cells for setup, put 9 repeaters on slew and load misses (SRAM address and data pins among them) and 100
hold cells in, held the other 39,892 cells in place and rerouted 566 nets; its detailed-router call ended after its
10 passes with 77 violations (4,885, 1,795, 1,603, 905, 564, 331, 171, 122, 122, 77), all 43 shorts and 34 spacing
misses on Metal2 and Metal3 in one spot of lane 0 (x 300 to 400 um, y 1,600 to 1,650 um).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - place (as run 7)
     - 37,429 (561,034 um2, 70.0% outside the slice row)
     - +0.287 / 0
     - -0.646
   * - clock tree
     - 39,638
     - -0.079 / -0.08
     - -0.295
   * - loop-port padding
     - 40,372
     - -0.079 / -0.08
     - -0.295
   * - hold repair
     - 41,010 (621,653 um2)
     - -0.079 / -0.08
     - +0.050
   * - global route (no overflow)
     - 41,026
     - -0.358 / -8.18
     - -0.237
   * - detailed route, extracted
     - 79,182 with fillers
     - -0.799 / -59.46
     - -0.108
   * - ECO, extracted (``final``)
     - 79,187 with fillers
     - -1.016 / -8.79
     - +0.019

After the padding the loop-port window was met at both ends on the placed top: +0.038 ns at the hold end and
+0.015 ns at the setup end, with 128 and 60 outputs under the 0.1 ns aim. Hold cells and padding took 2.77% of the
standard-cell area before routing (638 cells, 10,418 um2, and 601 cells, 6,826 um2).

The worst setup paths of the final layout are lane 0's engine adder (``u_arithmetic.term_held[0]`` to ``sum[23]``,
-1.016 ns; the same endpoint reads -0.006 ns in lane 2 and +1.454 ns in lane 1), lane 0's multiplier into the
adder's operand register (-0.404 ns), lane 0's station into its capture buffer (-0.292 ns) and lane 1's length
setting into its polynomial registers (-0.179 ns). Lane 0's adder path holds 30 cells and 7.45 ns of data delay,
its cells spread over x = 250 to 540 um at y = 1,530 to 1,640 um, the spot where the ECO's router left its
violations; lane 1's holds 25 cells and 4.99 ns. The same RTL maps to different gate structures in each lane,
since the top is synthesized flat, and the synthesis script's ABC run has no delay target (the ``-D`` value
reaches only ABC's default script).

Setup read 0.28 ns worse at global route than at the hold stage and 0.44 ns worse again on the extracted wires, so
run top_lanes_route_9 aims the repairs before routing 0.7 ns high and gives the ECO's router 20 passes.

Run top_lanes_route_9: the lane top taken to its final layout
-------------------------------------------------------------

Commit fe1a5ee (repairs before routing aimed 0.7 ns high, 20 passes for the ECO's router) with the ECO of the
commit after it (clock trim buffers with more than one register sized to ``sg13g2_buf_4``), 8 threads, from
placement on; about 85 minutes from placement to the final layout.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - place
     - 37,437 (561,192 um2, 70.0% outside the slice row)
     - +0.579 / 0
     - -0.648
   * - clock tree (6 rebuffer chains, 158 cells, taken out)
     - 39,693
     - -0.079 / -0.08
     - -0.295
   * - loop-port padding
     - 40,427
     - -0.079 / -0.08
     - -0.295
   * - hold repair
     - 41,063 (622,717 um2)
     - -0.079 / -0.08
     - +0.050
   * - global route (no overflow)
     - 41,077
     - -0.285 / -1.97
     - -0.261
   * - detailed route, extracted
     - 79,134 with fillers
     - -1.022 / -48.49
     - -0.113
   * - ECO, extracted (``final``)
     - 79,179 with fillers
     - -1.207 / -17.33
     - +0.020

Detailed routing ended with no violation after its ninth pass (19,277, 6,741, 6,403, 554, 129, 61, 11, 11, 0;
24 minutes). The ECO sized 12 clock trim buffers and 110 cells on setup paths, put in 86 hold cells and its
repeaters, held 39,949 cells in place and rerouted 503 nets; its router ended with no violation after its tenth
pass (4,018, 1,294, 1,066, 651, 312, 81, 8, 4, 4, 0). Hold cells and padding took 2.76% of the standard-cell area
before routing, and the loop-port window after the padding was +0.038 ns at the hold end and +0.015 ns at the
setup end, as in run 8.

The larger margin raised setup at placement from +0.287 to +0.579 ns and at global route from -0.358 to -0.285 ns,
but not on the extracted wires: lane 0's engine adder again sets the worst path (``addend_held[0]`` to
``sum[23]``, -1.207 ns), with lane 0's multiplier into the adder's operand register next (-0.570 ns). Its cells
stand at 89% of their area's sites in the routed layout (x 250 to 540 um, y 1,530 to 1,640 um; 96% at x 320 to
410 um, y 1,600 to 1,640 um) against 83 to 84% in the same area of lanes 1 and 2, and the adder's flat-synthesized
structure is 30 cells deep in lane 0 against 25 in lane 1. Margins before routing do not reach a path whose delay
comes from its gate structure and its crowding; the next step is a delay target for the lanes' datapaths in
synthesis (the synthesis script's ABC run has none, see run 8) and a lower local density there.

Sign-off of run top_lanes_route_9
---------------------------------

``signoff run signoff/phase_detector.toml -j 8 --record --out build/signoff/phase_detector`` on the final layout
(``final_named.odb``, ``final.gds``, commit 90a23b2), 8 threads, about 20 minutes, with ``signoff/pending`` as it
stood from run top_lanes_route_8 (rows of the first plan's top). It ended::

   SIGNOFF FAIL phase_detector (not signed off): 25 passed; failed: size, clocks; open: antenna, slack, electrical;
   not applicable: frozen, rebuilt, faults, record

Passed: lock, design, placement, structure, crossings, equiv, bench, grid, parasitics, corners, coverage,
constrained, exceptions, sdc, macros, power (163.33 mW at the workload, each slice with its own 32.37 mW), drc,
lvs, gatesim (22 of 22), ir (worst static drop 0.66% on VSS and 0.62% on VDD against 1.5%), mutants, rtl, routing,
levels and goals. The record was rewritten with this run's figures (``runs/signoff.csv``): setup -1.01257 ns, hold
+0.054662 ns, 18,956 timed endpoints, wire length 2.729 m (5.275 m on the first plan's top).

- clocks failed only on its pending row: the clock slew that the first plan's row listed is met at every pin now
  (the ECO's trim-buffer sizing took the 162.86 ps of run 8 under 150 ps), so the row goes.
- size: 30,753 cells against the 30,000 that the check allows (20,000 planned), buffers and ties aside. Listed.
- antenna: 6 nets (worst ratio 701.34 on Metal3 at ``place9172/A``). Listed.
- slack: setup -1.0126 ns in func mode at the slow corner, 31 of 9,298 endpoints, all in lane 0's engine. Listed.
- electrical: one pin, ``u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[0]``, at 0.6594 ns of slew against
  0.5952 ns at the slow corner. Listed.

The first routed lane top (run top_lanes_route_8) had also failed routing, drc and lvs, all in the lane 0 spot
where its ECO's router stopped with 77 violations; with 20 passes the ECO's router ended clean in run 9, and those
three checks pass.

Cause found: ABC's global delay target
--------------------------------------

ABC maps a module against the module's longest path and then recovers area on every shorter path up to it. Its
map of the flat top ended at 10,624 ps in its own delay model, set by the engines' table write (``chunk`` to
``table_wdata``, about 50 cells deep), so every engine adder and multiplier path was relaxed towards that depth.
On the synthesized netlist alone (ideal clocks, no wires, slow corner) lane 0's adder took 4.94 ns from
``addend_held[0]`` to ``sum[26]`` through 30 logic cells and 10 of ABC's buffers.

The synthesis script now reads the top with its hierarchy and keeps ``engine_arithmetic`` and
``engine_multiplier`` apart until ABC has mapped each instance against its own paths, then flattens them
(``SEPARATE_MODULES``). The register names are unchanged apart from the suffixes of the adder's operand registers,
whose reset mux no longer merges into the flop, and the slice's netlist is byte for byte the same.

.. list-table::
   :header-rows: 1

   * - synthesized top (ideal clocks, no wires)
     - run top_lanes_route_9
     - run top_lanes_route_10
   * - lane 0 adder, ``addend_held[0]`` to ``sum[26]``
     - 4.94 ns
     - 2.83 ns
   * - worst slack into the engines' registers, lanes 0 to 3
     - +2.13, +1.90, +1.88, +2.02 ns
     - +2.65, +2.67, +2.67, +2.56 ns
   * - cells, all / buffers and ties aside
     - 39,827 / 30,761
     - 35,664 / 31,303

Sign-off counts 31,295 cells (buffers and ties aside) on the new netlist against 30,753, 542 more, since the
separate maps keep delay-optimal adders and multipliers. A synthesis trial that kept Kogge-Stone adders for the
separate modules only, and the default adders elsewhere, counted 30,829; it was not taken into a run.

The ECO gained two fixes from run 9's sign-off. An SRAM input above 0.53 ns of slew at the slow corner is now
repaired like a miss (one address pin read 0.659 ns at sign-off behind a ``sg13g2_buf_1`` whose net had gained an
antenna diode), and up to two more rounds of antenna diodes and detailed routing follow the ECO's router call.

Run top_lanes_route_10
----------------------

Commit 6a92446, 8 threads, from synthesis; about 100 minutes to the final layout (detailed route 21 minutes, ECO
22 minutes with its antenna rounds).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - floorplan
     - 31,305 without ABC's buffers (514,952 um2, 66.6% outside the slice row)
     -
     -
   * - place
     - 38,128 (569,199 um2, 70.6% outside the slice row)
     - +0.597 / 0
     - -0.661
   * - clock tree
     - 39,531
     - +0.178 / 0
     - -0.330
   * - hold repair
     - 40,707 (619,229 um2)
     - +0.077 / 0
     - +0.049
   * - global route (no overflow)
     - 40,720
     - -0.345 / -1.67
     - -0.126
   * - detailed route, extracted
     - 79,298 with fillers
     - -0.350 / -5.79
     - -0.139
   * - ECO, extracted (``final``)
     - 79,300 with fillers
     - +0.031 / 0
     - +0.009

Hold cells fell from 636 to 465 and hold cells with the padding took 2.30% of the standard-cell area (2.76% in
run 9). Detailed routing ended clean after its eighth pass. The ECO's first router call left 11 antenna nets, the
first extra round 1 and the second none. Setup on the extracted wires no longer falls in the engines: the worst
routed paths were lane 3's station read (``bus_address`` to ``return_data``) and lane 1's length setting into
its polynomial registers, each with 0.35 to 0.43 ns of clock skew against it.

A sign-off run on this layout (in a scratch checkout, without the lock and the slice's report, so DRC, LVS, power,
IR and levels could not run) gave setup +0.163 ns and hold +0.047 ns, passed antenna, routing, clocks and slack,
and failed electrical on one clock net only: ``clkbuf_6_53__f_dsp_clk_regs`` drove 10 loads against the kit's 8.
The clock stage's skew trim had hung two new leaves on that net, which already had eight. The trim now leaves a
net of eight loads alone, and takes no register onto an early register's own ``sg13g2_buf_2`` (which the ECO had
sized up since run 8).

Run top_lanes_route_11
----------------------

Commit c1d36ba, 8 threads, from the clock tree on the placement of run 10.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - clock tree (13 late groups on leaves of their own, against 15)
     - 39,529
     - +0.178 / 0
     - -0.324
   * - hold repair
     - 40,705 (619,182 um2)
     - +0.077 / 0
     - +0.049
   * - global route (no overflow)
     - 40,724
     - -0.363 / -1.91
     - -0.129
   * - detailed route, extracted
     - 79,306 with fillers
     - -0.629 / -5.44
     - -0.129
   * - ECO, extracted (``final``)
     - 79,317 with fillers
     - -0.100 / -0.10
     - +0.008

Detailed routing ended clean after its eighth pass (19,776, 6,993, 6,593, 497, 49, 8, 3, 0). The ECO sized 13
cells, put in 54 hold cells and its repeaters, rerouted 183 nets, and its antenna rounds went from 11 nets to 1 to
none. Our own worst path of the final layout is lane 2's station read (``bus_address[4]`` to
``return_data[20]``, -0.100 ns), launched 0.50 ns after its capture register's clock.

Sign-off of run top_lanes_route_11 (``signoff run signoff/phase_detector.toml -j 8 --record`` on commit c1d36ba,
20 minutes) ended SIGNOFF OPEN with 29 checks passed and size the only open item. DRC, LVS, IR, routing, antenna,
electrical and slack passed, with setup +0.040 ns and hold +0.041 ns over both modes and every corner. Our own
checks (hold table, flat timing, loop window, scan shift) were not run on this layout.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 9 s
           fail cells: 31295 cells (at most 30000), buffers and ties aside; 20000 planned
   PASS  drc          3 of 3 items passed, 596 s
   PASS  lvs          11 of 11 items passed, 623 s
   PASS  slack        30 of 30 items passed, 149 s
   SIGNOFF OPEN phase_detector (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

Run top_lanes_route_12: the sequencers' datapath registers gated
-----------------------------------------------------------------

Commit 6f59388, 8 threads, from synthesis. Run 11's only open item was the size check (31,295 synthesized cells
against 30,000). Of the top's 4,270 flops, 2,614 had a load enable, and each enable costs a hold multiplexer or
its equal in every bit. Each sequencer's five words, four deltas, accumulator, polynomial, pass settings and
capture word (330 bits a lane) now sit behind clock gates of their own, one for each group that loads together,
in place of those multiplexers. A simulation of the previous and the new sequencer side by side on 3 million
random cycles (140 passes, 35,792 table writes) gave equal outputs in every cycle, and it flagged each of three
mutations of the new gate enables. The bench, coverage (99.47% lines, 99.36% branches) and mutants (28 of 30,
17 of 20) gave the same figures as before.

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 12
   * - synthesized cells, buffers and ties aside
     - 31,295
     - 28,465
   * - utilization at the floorplan, outside the slice row
     - 66.6%
     - 65.0%
   * - placement, setup WNS (slow)
     - +0.597
     - +0.703
   * - hold repair, setup / hold WNS
     - +0.077 / +0.049
     - -0.081 / +0.049
   * - global route, setup WNS (no overflow in either)
     - -0.363
     - -0.191
   * - detailed route, extracted, setup WNS / TNS
     - -0.629 / -5.44
     - -0.646 / -5.41
   * - ECO, extracted (``final``), setup / hold WNS
     - -0.100 / +0.008
     - -0.501 / +0.014
   * - sign-off setup
     - +0.040
     - -0.280 (2 endpoints)

The size check passed (28,465 against 30,000), and sign-off passed DRC, LVS, clocks, gatesim, power and 20 other
checks. It failed two:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 114 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_lane0.u_sequencer.polynomial_clk/X 16 (at most 8)
   FAIL  slack        29 of 30 items passed, 122 s
           fail setup/func/slow_1p08V_125C: -0.28034 ns (at least 0), u_lane0.u_sequencer.capture_word[0]$_DFF_P_/Q
           to u_lane0.u_sequencer.word[62]$_DFF_P_/D; 2 of 9346 endpoints miss, by 0.3532 ns in all

Both are lane 0's. The setup miss is the phase difference ``entry_phase - word[4]`` into word 3. ABC mapped it 24
cells deep in lane 0, nearly all of them one-size cells (``sg13g2_o21ai_1``, ``sg13g2_nand3_1``), and the path
read +1.40 ns at global route but -0.646 ns on the extracted wires, where a 30% rise in load capacitance
doubled those cells' delays. The same endpoint met by +0.44, +0.83 and +1.56 ns in lanes 1 to 3. The ECO cannot
size one-size cells, and the three cells that it did size on the path moved up to 64 um in legalization, which
lengthened the nets that they load. ABC's own estimate of the flat top's longest path is 360 ns, so every path
of the flat top is mapped for area. For run 13 the two subtractions from the capture word were put in a module of
their own, ``engine_difference``, which ``SEPARATE_MODULES`` mapped apart: on the synthesized netlist with ideal
clocks the words' worst arrival fell from 3.43 to 2.83 ns, and the count fell to 28,282.

The fanout miss is the tree builder's: on a gated net whose 72 registers lie within 160 um it hung all 16 of its
last-level buffers on the root. The clock stage now splits any clock net with more than eight loads into groups
of at most eight behind buffers of their own.

Run top_lanes_route_13 (not adopted)
------------------------------------

Commit 59be830, 8 threads, from synthesis, with ``engine_difference`` mapped apart and the clock fanout split. The
fanout split put 4 buffers in (lane 0's polynomial clock among them), and the floorplan stood at 65.1%. The new
netlist placed each lane's engine differently: lane 2's multiplier registers sat at x = 2,586 um (median) and its
adder's at 1,703 um, and setup read -1.573 ns at placement (a chain of 25 rebuffer cells), -0.763 ns after the
clock tree (once 11 chains, 184 cells, were taken out) and -0.785 ns at global route, on lane 2's multiplier into
its adder. make stopped ahead of detailed routing, at the -0.375 ns limit.

The multiplier and the adder of a lane stand 400 to 900 um apart in runs 11, 12 and 13 alike (medians of their
registers' x), with the sequencer's own registers spread between them, so their path meets or misses with each
new placement. Lane fences cost about 5 ns at placement (run top_lanes_place_7), and no finer grouping was tried.
Run 14 therefore goes back to run 12's netlist, whose placement is then repeated exactly, keeps the clock fanout
split, and mends lane 0's phase difference in the ECO: a sized cell that legalization moved more than 10 um goes
back to its old size and place.

Run top_lanes_route_14: run 12 repeated, with a fuller ECO
----------------------------------------------------------

Commit 6cf3bd5 with the ECO of commit 11917a1, 8 threads, from synthesis. The netlist is run 12's, and placement
repeated it exactly (setup +0.703 ns, 34,676 cells). The clock stage split one clock net (lane 0's polynomial
clock, 16 loads into two buffers of 8). A first ECO trial on run 12's routed layout showed that putting moved
cells back to their old size and place alone did not help: 23 of the 40 cells that it sized had moved more than
10 um, and the final setup stayed at -0.521 ns. The ECO then got pin swaps and buffers in its setup repair, routed
again every net whose pins changed, and left the cells near every new or resized cell free in legalization.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns, fast)
   * - clock tree
     - -0.081 / -0.08
     - -0.235
   * - hold repair (511 hold cells, 650 padding cells, 2.53%)
     - -0.081 / -0.08
     - +0.049
   * - global route (no overflow)
     - -0.090 / -0.09
     - -0.144
   * - detailed route, extracted
     - -0.621
     - -0.111
   * - ECO, extracted (``final``)
     - -0.322 / -2.04
     - +0.013

The ECO sized 29 cells, swapped pins, freed 9,018 cells near its changes and routed 1,811 nets again. Lane 0's
phase difference met. Sign-off on this layout was stopped after its first 20 checks, when three had failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 122 s
           fail nets: 1 nets break an antenna rule: net5890 on Metal3 at u_lane0.u_capture_buffer.u_sram.u_macro/B_ADDR[6] (ratio 334.70, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 140 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[4] 0.6358 ns (at most 0.5952)
   FAIL  slack        29 of 30 items passed, 143 s
           fail setup/func/slow_1p08V_125C: -0.14044 ns (at least 0), u_slice1/result_valid to u_lane1.u_capture_buffer.frozen$_SDFFE_PP0P_/D; 2 of 9346 endpoints miss, by 0.1934 ns in all

The clock fanout, the size check and the other 15 checks passed. The ECO's own check of the routed wires had not
listed that SRAM pin, so its net went over the limit in the ECO's reroute; our own timing of the final layout read
0.638 ns there too. The ECO now frees only the cells near its setup repairs. On this layout ``make hold-table`` gave
2.764% at the top (loop port 1.159%, scan 0.872%, SRAM pins 0.382%, clk_fab crossings 0.267%, other 0.084%) and
1.149% in the slice, and ``make loop-window-placed`` met both ends of the window on the padded top (setup end
+0.012 ns, hold end +0.007 ns).

Run top_lanes_route_15: the ECO of run 14 with fewer cells freed
-----------------------------------------------------------------

Commit 9900452, 8 threads, the ECO stage alone on run 14's routed layout. The ECO freed only the 2,554 cells near
its setup repairs (29 cells sized, pin swaps), changed 441 cells and routed 878 nets again. Its extracted result
read setup -0.274 ns (TNS -1.09) and hold +0.018 ns. Sign-off passed electrical, DRC, LVS, IR, clocks, gatesim,
size and 20 other checks, and failed two:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 52 s
           fail nets: 1 nets break an antenna rule: net5890 on Metal3 at u_lane0.u_capture_buffer.u_sram.u_macro/B_ADDR[6] (ratio 335.73, at most 200.00)
   FAIL  slack        29 of 30 items passed, 134 s
           fail setup/func/slow_1p08V_125C: -0.11516 ns (at least 0), u_lane0.u_sequencer.u_multiplier.sum_vector[5]$_DFF_P_/Q
           to u_lane0.u_sequencer.u_arithmetic.term_held[2]$_DFF_P_/D; 2 of 9346 endpoints miss, by 0.1305 ns in all

The antenna net is the same as in run 14. It was listed by the ECO's check of the routed wires and by each of its
antenna rounds, and no diode went in beside the SRAM pin. Such an SRAM input now gets a halfway repeater, as a slew
miss does. The setup miss is lane 0's multiplier into its adder, whose registers stand about 550 um apart in this
placement (medians of x). The ECO's sizing and swaps took the layout's worst setup from -0.62 to -0.27 ns in our
own timing, and sign-off read the path 0.16 ns better than ours.

Runs top_lanes_route_16 and 17: SRAM antenna repeaters
------------------------------------------------------

The ECO stage alone on run 14's routed layout, 8 threads. Run 16 (commit 7d0aa95) was stopped in its ECO: the
pattern that picks SRAM pins from the antenna report expected one space after ``Pin:`` and matched none. Run 17
(commit 6684b0d) matched two (``B_ADDR[6]`` of lane 0 and ``B_ADDR[7]`` of lane 3), put a repeater halfway along
each net, and ended with no antenna net in the ECO's own check. Its extracted layout read setup -0.232 ns (TNS
-0.88) and hold +0.018 ns.

Sign-off (``signoff run signoff/phase_detector.toml -j 8 --record``, 17 minutes) passed 29 checks, antenna and
electrical among them, and failed only slack:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 101 s
           fail setup/func/slow_1p08V_125C: -0.072454 ns (at least 0), u_lane0.u_sequencer.u_multiplier.sum_vector[5]$_DFF_P_/Q
           to u_lane0.u_sequencer.u_arithmetic.term_held[2]$_DFF_P_/D; 1 of 9346 endpoints miss, by 0.07245 ns in all
   SIGNOFF FAIL phase_detector (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The miss now stands in ``signoff/pending`` as ``phase_detector:slack``, and ``--only slack`` reads it as open. Our
own checks on this layout:

- ``make flat-timing``: func slow setup -0.232 ns on the same path, every other limit met (hold +0.022 ns, clk_dsp
  insertion 3.675 to 4.429 ns, skew 0.754 ns, loop-port registers 3.792 to 3.890 ns, clk_adc capture 1.022 ns).
- ``make loop-window``: setup end -0.036 ns (``loop_amplitude[43]``), hold end -0.007 ns (``loop_phase[42]``).
- ``make hold-table``: top 2.763%, slice 1.149%.
- ``make scan-shift``: 21 passed, 0 failed (20 chains on the placed netlist, shared with runs 14 to 16).

``make handoff`` was not run on this layout.

Runs top_lanes_route_18 to 20: clock time lent to the registers that miss setup
-------------------------------------------------------------------------------

The ECO stage alone on run 14's routed layout, 8 threads, each run a new version of ``flow/phase_detector/eco.tcl``
(the third is commit 7758371). In run 17 the ECO's sizing had read lane 0's adder input registers (``term_held``) at
-0.093 ns, while its extracted result read -0.232 ns: the resizer estimates its own rerouted nets from placement,
and those read short. On the routed wires the registers had plenty of room on the far side:

.. code-block:: text

   u_lane0.u_sequencer.u_arithmetic.term_held[2]$_DFF_P_   setup -0.232  Q 2.965  hold D 0.388 SCD 0.180
   u_lane0.u_sequencer.u_arithmetic.term_held[7]$_DFF_P_   setup -0.189  Q 3.563  hold D 0.391 SCD 0.189
   u_lane0.u_sequencer.word[62]$_DFF_P_                    setup -0.169  Q 3.558  hold D 0.253 SCD 0.179

The ECO now puts one to three ``sg13g2_buf_2`` in series at the clock pin of each register below 0.05 ns of setup
slack before its sizing, as many as the miss needs and as its outputs and hold allow (the flow note gives the
rule). Run 18 bounded the count by the hold of both data inputs, 43 registers took 59 buffers, and sign-off's setup
came to +0.003 ns (``capture_word[0]`` to ``word[62]``, lane 0). Its electrical check failed at one SRAM pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 58 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_capture_buffer.u_sram.u_macro/B_ADDR[4] 0.6819 ns (at most 0.5952)

Its driver, a ``sg13g2_buf_1`` beside a setup repair, had been moved 3 um, its net routed again, and four antenna
diodes joined it in the rounds after the router (0.478 ns before the ECO). Run 19 took the hold of the data input
alone as the bound, since the hold repair pads a scan input on the scan path alone, and sized every
``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drove an SRAM input over 0.40 ns up to ``sg13g2_buf_4`` (24 drivers).
Those nets were routed again as well, and one failed the antenna rule beside its pin:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 27 s
           fail nets: 1 nets break an antenna rule: net8755 on Metal3 at u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[3] (ratio 452.47, at most 200.00)
   OPEN  slack        29 of 30 items passed, 105 s
           fail setup/func/slow_1p08V_125C: -0.1129 ns (at least 0), u_lane0.u_sequencer.capture_word[0]$_DFF_P_/Q to u_lane0.u_sequencer.word[62]$_DFF_P_/D

Run 20 drops the driver sizing and keeps every cell on an SRAM input's net locked in the ECO's legalization. 42
registers took 65 buffers, the resizer sized 12 cells, and 409 cells changed with 744 nets routed again. The ECO's
own check found no antenna net after two rounds.

.. list-table::
   :header-rows: 1

   * - run
     - our timing, setup / TNS / hold (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
     - other sign-off misses
   * - 17
     - -0.232 / -0.88 / +0.018
     - -0.072
     - +0.055
     - none
   * - 18
     - -0.220 / -0.37 / +0.021
     - +0.003
     - +0.059
     - SRAM pin slew
   * - 19
     - -0.337 / -0.63 / +0.022
     - -0.113
     - +0.053
     - SRAM pin antenna
   * - 20
     - -0.152 / -0.15 / +0.020
     - +0.071
     - +0.055
     - none in slack, electrical, antenna and clocks

Our timing runs about 0.15 ns slower than sign-off's on these paths. Both scale the extracted capacitance by 1.12
at the slow corner (sign-off through its SPEF's capacitance unit), but sign-off reads the flow platform's copy of
the kit's Liberty (revision 0.1.3) and we read the kit's own files (revision 0.1.4): our flat timing of run 17 on
sign-off's own netlist and SPEF read the multiplier path at -0.232 ns, where sign-off read -0.072 ns. The worst hold in sign-off is now at ``term_held[2]``'s scan input (+0.055 ns
in both modes), which the hold repair padded after the register's clock moved. Sign-off's figures of runs 18 to 20
come from ``signoff run signoff/phase_detector.toml --only`` with slack and electrical on each layout, antenna on
runs 19 and 20, and clocks on runs 18 and 20.

Run top_lanes_route_21: two ECO rounds, and the loop-port padding sized again on the routed wires
--------------------------------------------------------------------------------------------------

The release run left two of our own checks short on the layout of run 20. Flat timing read lane 0's
``capture_word[0]`` to ``word[62]`` at -0.152 ns, where the ECO's own repair had stopped at -0.077 ns, and the routed
loop-port window missed by 0.036 ns at the setup end and 0.007 ns at the hold end, on padding that was sized on
placement estimates. Two causes were read from the ECO's log and a probe on the final layout:

- A net on a resized cell loses its extracted wires in the ECO's timing and reads as pins alone (EST-0027), so the
  repair saw its own result about 0.075 ns too well. A repair started again on the final layout with its new
  extraction found another 0.2 ns on the same path with eight resizes and eight pin swaps.
- More clock time is no way out: the block's flat clock skew was 0.750 ns against 0.8 ns, and ``word[62]`` already
  had two buffers at its clock pin.

The ECO of ``flow/phase_detector/eco.tcl`` now runs twice, the second round on the first round's layout and a new
extraction of it (``eco.odb``, ``eco_*.spef``), with setup repair aimed at 0.1 ns, and both rounds size the
loop-port padding again (the flow note gives the rules). The run took run 14's routed layout as before, 8 threads.
The first version let the legalizer place wider padding cells among the locked ones and stopped when a cell moved
130 um could not be put back (ODB-0368 on a dont_touch cell); the second kept every swap on its own sites and could
not mend ``loop_phase[42]``, so the third looks for free sites within 10 um, takes the register and the port buffer
as candidates too, and puts back only the cells that setup repair sized. In the second round the resizer stopped
while building a buffer tree from the stored guides:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43338_/Y' and net '_17697_' at grid (716400, 1638000): found route to 1 pins, expected 2

so the second round repairs setup with sizing and pin swaps alone. That round was run by hand with the same
command as make's, and the stamps were then brought up to date; make repeated the first round once on the way
(4 threads), with the same counts.

.. code-block:: text

   round 1, routed: setup WNS -0.621 ns (slow), hold WNS -0.111 ns (fast), 10 slew, 3 capacitance misses
       final |   0 |  21 |   0 |   0 |   6 |  +0.0% |  0.083 | ... | u_lane0.u_sequencer.word\[62\]$_DFF_P_/D
   eco: 73 cells swapped on loop-port outputs
   eco: 533 cells changed, 1031 nets rerouted
   round 2, routed: setup WNS -0.100 ns (slow), hold WNS 0.019 ns (fast), 0 slew, 0 capacitance misses
       final |   0 |   6 |   0 |   0 |   9 |  +0.0% |  0.106 | ... | u_lane1.u_sequencer.u_polynomial_gate.u_cell/GATE
   eco: 18 cells swapped on loop-port outputs
   eco: 59 cells changed, 162 nets rerouted
   final: ... setup WNS 0.045 ns TNS 0.00 ns (slow), hold WNS 0.021 ns (fast)

Sign-off (``signoff run signoff/phase_detector.toml``, the slice's report of the release run beside it) passed 29
checks. The record check failed, because setup had moved by more than its tolerance from the recorded figure:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 136 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.22295, recorded as 0.070544 (within 0.15)

A second run with ``--record`` (its own output folder) wrote the new figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (layout of run 20)
     - run 21
   * - our final timing, top with the slice views: setup / hold (ns)
     - -0.15 / +0.020
     - +0.045 / +0.021
   * - sign-off setup (ns)
     - +0.071, lane 0 ``capture_word[0]`` to ``word[62]``
     - +0.223, lane 1 ``step[1]`` to ``sum_vector[3]``
   * - sign-off hold (ns)
     - +0.055
     - +0.052, ``term_held[2]``'s scan input
   * - flat timing, func slow setup / fast hold (ns)
     - -0.152 / +0.026
     - +0.045 / +0.023 (every mode and corner met)
   * - flat clk_dsp insertion and skew, slow (ns)
     - 3.675 to 4.424, 0.750
     - 3.676 to 4.440, 0.764
   * - loop-port window on the routed top, setup end / hold end (ns)
     - -0.036 / -0.007, six outputs short
     - -0.018 (``loop_phase[45]``) / -0.010 (``loop_amplitude[43]``), three outputs short
   * - hold-fixing cells, top
     - 2.766%
     - 2.771%

Flat timing now passes. The window still misses at three outputs. The second round had predicted
``loop_phase[45]`` at +0.034 ns and ``loop_amplitude[37]`` at +0.015 ns at the setup end, and they came out at
-0.018 and -0.001 ns: each had a cell swapped in that round, and a swapped cell's nets read without their wires in
the ECO's timing, as with the resized cells above. A version that timed its trial swaps on placement estimates,
corrected per output to the extracted wires, was run alone on this final layout. After its swaps, a new estimate
of the whole layout read outputs that it had not touched up to 0.2 ns away from the session's own figures
(``loop_amplitude[37]`` at -0.186 ns at the hold end in the session, +0.021 ns after the new estimate), so the
session's timing after a swap is not to be trusted. The ECO now judges each swap by the two cells' delays measured
from the kit's Liberty, as the padding stage does. Run alone on this final layout, that version swaps 15 cells and
expects ``loop_phase[45]`` at +0.036 / +0.073 ns, and it finds no swap for ``loop_amplitude[43]`` (hold end
-0.018 ns, every lighter chain costs more than it gains) or ``loop_amplitude[37]`` (setup end -0.001 ns), whose
chain runs 85 um back and forth between its register and port buffer in a band with no free site beside it.

Run top_lanes_route_22: three ECO rounds (release 1.1)
------------------------------------------------------

The ECO of commit 1a4ccde on run 14's routed layout, run by ``make signoff`` in the release clone
(``runs/release.rst``, release 1.1). Lane 0's ``word[62]`` read -0.107 ns after the first round, +0.020 ns after the
second and +0.058 ns after the third on our extraction, and flat timing passed in every mode and corner
(+0.058 ns setup at the slow corner). Sign-off passed at both levels with setup +0.241 ns and hold +0.052 ns at the
top. The routed loop-port window missed at three outputs by up to 0.038 ns (``loop_phase[33]``, setup end), a
result of the third round's padding swaps, judged by cell delays from chains of one kind, which read a weaker
buffer's cost on the chain's real wires 0.073 ns short.
