Top routing
===========

The top's global route is the first stage that has not converged. The trials below were run with a copy of
``flow/common/groute.tcl`` that allows congestion and stops after three passes, so that the congestion report is
written, on the top's hold-stage databases.

Trials
------

The first trial used the slice abstract as ``write_abstract_lef -bloat_occupied_layers`` writes it, which blocks
Metal1 to Metal5 and TopMetal1 over the whole slice. Four slices then cover 5.1 of the die's 6.6 mm2, and the top's
31,000 cells route in the north strip alone::

   Metal2     Vertical       329725        109101          66.91%
   Metal3     Horizontal     406850        194868          52.10%
   [INFO GRT-0018] Total wirelength: 6130188 um
   Total          1180278        700513           59.35%            60 / 28 / 151900

Gcells inside the slice outlines (capacity 0) carried up to 33 top nets each, such as ``reference_amplitude`` and
``step_shift``, which run between the register bank and the engine in the north strip. The strip's own tracks
were full, and the router had pushed its detours into the slices.

The slice uses little of Metal5 (41,000 um of its 1.49 million um of signal wire) and only its supply straps on
TopMetal1. The abstract was therefore written from the slice's own shapes grown by 1 um
(``write_abstract_lef -bloat_factor 1``, 21 MB), so that the top can route over the slices where they leave those
layers free. On the top placed against that abstract:

.. list-table::
   :header-rows: 1

   * - abstract, layer reserves (Metal2, Metal3, above)
     - blockages
     - overflow after three passes
   * - whole layers blocked, 0.3, 0.3, 0.1
     - 9,996
     - 151,900
   * - own shapes, 0.65, 0.5, 0.15
     - 1,542,348
     - 17,832
   * - own shapes, 0.3, 0.3, 0.1
     - 1,542,348
     - 7,009

The remaining overflow lies over the centre slices, between x = 1,200 and 2,400 um and y = 1,000 and 1,600 um,
where the engine and the register bank reach all four slices.

Full run
--------

The first full global route (run top_route_1 in ``build/``, on the rebuilt top after its hold stage) with the
lighter reserves and 50 passes still overflowed after 20 passes, at about 1.5 minutes a pass on one thread. Each
time the router gave up on a pass round, it dropped the non-default rule of one more clock root and started another
round of passes::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_dsp_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_fab_clk

The top's route settings now drop the clock roots' rule before global routing and bound both routers: global
routing stops after 10 passes and leaves its overflow to the detailed router, which stops after 20 passes, so that a
layout is written whatever its state. The second full run (top_route_2) ended global routing in under five
minutes, with overflow left on Metal5 over the centre slices::

   Metal5          1135214        297618           26.22%             9 /  1 / 9811
   Total           2460318        711048           28.90%            15 / 13 / 12010
   [INFO GRT-0018] Total wirelength: 6215104 um
   groute_first: ... setup WNS -2.951 ns TNS -178.48 ns (slow), hold WNS -0.946

Setup on global-route parasitics fell from -0.209 ns at the hold stage to -2.951 ns, since the detours around the
congestion lengthen the nets between the engine, the register bank and the slices. The stage's repair then spent
13 minutes in ``repair_design`` with no net repaired and 32,244 nets still listed, and was stopped. No routed top
exists yet, so the top's sign-off run, GDS and views are open. An early sign-off run on the top's hold-stage
database (``signoff run --early``) passed lock, constrained, exceptions and sdc (26 items).

A scratch copy of the global-route stage without its repair step (not committed) ran on the same hold-stage
database to see how far the layout gets. Global routing ended as in top_route_2 (overflow 12,010). Antenna repair
then found 484 violations, inserted 540 diodes and still found 323, and its next round had not ended after more
than 25 minutes, each round rerouting the touched nets through the congestion. Detailed routing was not reached in
the session.

Routability-driven placement
----------------------------

The top's placement was not routability-driven, since with whole-layer slice abstracts the placer read the slices
as overflow. With the slice's own shapes that reason falls away, so one placement was tried with
``-routability_driven`` on the same grid database and judged by the same three-pass global route:

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS at placement (ns)
     - overflow after three passes
   * - timing-driven (the flow's)
     - +0.116
     - 7,009
   * - timing- and routability-driven
     - -2.876
     - 9,954

It was worse on both counts, so the flow keeps its placement.

Demand and capacity across the centre
-------------------------------------

A count of the nets whose pins lie on both sides of a vertical line (scratch script on the placed top) gave 1,274
nets across the die's centre line at placement and 1,474 after the hold stage, falling to about 450 near the east
and west edges. The north strip offers two horizontal layers, Metal3 and Metal5, and about 1,400 tracks after the
reserves, so the strip alone cannot carry the centre's traffic and the router spills onto Metal5 over the slices.
The engine's four sequencers, one for each slice, were spread over 1,150 to 1,850 um of the strip's width each and
overlapped their neighbours.

Two ways of keeping each sequencer under its own capture SRAM were tried on the same grid database, with a
sequencer's combinational cells assigned by their nets to the registers that alone use them:

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS after three passes (ns)
     - overflow after three passes
   * - the flow's
     - -0.544
     - 7,002
   * - the placer's regions, one for each sequencer
     - placement diverged (GPL-0305)
     -
   * - sequencers drawn into their bands, then placed again from there
     - -0.655
     - 5,734
   * - sequencers drawn into their bands and legalized only
     - -72.8
     - 241,882

With regions the placer counted about 165,000 um2 of fixed area inside each 130,000 um2 region, whatever its
position, set a negative target density (``Automatically adjusting to uniform density -2.5100``) and diverged.
Placed again from their bands, the sequencers spread back over 900 to 1,500 um, and the centre count fell only
from 1,274 to 1,129. Legalizing the drawn cells alone left their fan-in and fan-out behind and broke the
placement. None of the three was kept.

Capacity over the slices
------------------------

The congestion report places most of the overflow in gcells over the slices that offer 0 to 4 horizontal tracks,
although the slice abstract covers only 1.9% of the slice on Metal5. Trials that changed only the slice master seen
by the global router (three passes, same placed database) show where the Metal5 capacity goes:

.. list-table::
   :header-rows: 1

   * - slice as the router sees it
     - Metal5 capacity
     - overflow
   * - the abstract as written
     - 1,311,927
     - 6,965
   * - slices taken out (capacity only)
     - 2,062,258
     -
   * - abstract without its Metal5 obstructions
     - 1,421,292
     - 4,725
   * - abstract without its Metal4 obstructions (capacity only)
     - 1,792,487
     -
   * - Metal4 obstructions replaced by top-level blockages on Metal2 to Metal4
     - 1,792,487
     - 5,498
   * - the same, with the slice's own shapes kept in its northern 150 um
     - 1,737,457
     - 5,127

The global router lowers a layer's capacity for a macro's obstructions on the layers next to it, so the slice's
Metal4 (31.6% covered) takes about 0.48 million of Metal5's capacity over the slices. A top-level blockage does not
do this. With Metal4 blocked the overflow moves to the vertical direction, though, since the slices then leave only
TopMetal1 for the short vertical runs down onto Metal5, and the total fell by a quarter at most. The flow keeps the
slice abstract as written, and leaves the overflow to the detailed router, which reads the slice's real shapes.

First routed top (run top_route_3)
----------------------------------

The global-route stage now only routes and writes its guides at the top (the repair that stalled is left to the
ECO, antennas to detailed routing), and each detailed-route call at the top is bounded to four passes, so that a
layout comes out within the session. Global routing ended as in top_route_2, with an overflow of 12,010 and
-2.951 ns of setup on its parasitics. The router's passes on 12 threads::

   [INFO DRT-0199]   Number of violations = 40792.
   [INFO DRT-0199]   Number of violations = 12773.
   [INFO DRT-0199]   Number of violations = 11683.
   [INFO DRT-0199]   Number of violations = 1420.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing      307      8     49     26
   Short              456     88    160    322

Antenna repair then found 379 violations and inserted 671 diodes. The router's call after it started again from
36,504 violations and ended at 3,875, and 24 nets still broke the antenna rule. One antenna round is taken at this
level, since each costs another router call of about 16 minutes.

Extracted, the routed top read -3.608 ns of setup (TNS -391.72 ns) and -0.182 ns of hold, with 238 slew and 135
capacitance misses. The worst paths are clk_fab-to-clk_dsp register writes whose nets were routed round the
congestion, such as ``u_register_bridge.fab_wdata[12]`` with 0.586 pF on a flop's output (slew 3.68 ns).

The ECO buffered 109 pins over their slew or load limits, added 47 hold cells, and rerouted the 2,266 nets on the
1,312 changed cells (router 24,330 to 1,392 violations in four passes). Its antenna round stopped with::

   [ERROR DRT-0352] Input route guides are congested.

so the ECO takes no antenna round at this level, and 55 nets are left over the antenna rule. The final layout
read -8.357 ns of setup (TNS -846.79 ns), +0.017 ns of hold, 119 slew, 52 capacitance and 16 fanout misses. The
rerouted nets went further round the congestion: ``u_register_bridge.fab_wdata[1]`` now carries 1.192 pF. The ECO
cut the slew and capacitance misses by half and traded setup for them, so the routed top is not a candidate for
sign-off, only a complete first layout.

The first sign-off run on it found 133 combinational loops through the loop-port padding and 133 outputs that
differ from the synthesized netlist. Loop-port padding moves each output pin onto a new net behind its delay
cells, and the net that the pin left keeps the port's name, so the written netlist gives both nets one name. The
layout was right. A stage after the ECO (``flow/phase_detector/port_names.tcl``) gives each pin's net the pin's
name back, and sign-off and the views read its database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - router violations
   * - global route (top_route_2 and 3)
     - -2.951
     - -178.48
     - -0.946
     - overflow 12,010
   * - detailed route and one antenna round, extracted
     - -3.608
     - -391.72
     - -0.182
     - 3,875
   * - ECO, extracted
     - -8.357
     - -846.79
     - +0.017
     - 1,392

Sign-off run on the first routed top
------------------------------------

``signoff run signoff/phase_detector.toml -j 12 --record`` on ``final_named.odb`` and ``final.gds`` took 18 minutes
and ended::

   SIGNOFF OPEN phase_detector (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, faults, record

The bench on RTL and on both netlists, equivalence, the rtl and structure checks, crossings, placement, grid,
macros, parasitics, corners, the SDC checks, power (153.6 mW at the workload, each slice with its own 32.18 mW),
static IR drop (0.56% on VSS and 0.54% on VDD, against 1.5%), coverage, mutants and levels passed. The open
checks all follow from the congestion::

   fail shorts: 129 shorts: VSS [_20479_/VSS (247.44, 1600.83)] with VDD ...
   fail rule/M2.b: 131 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' ...
   fail nets: 55 nets break an antenna rule: _00641_ on Metal5 at eco_pin_6117709/A (ratio 355.20, at most 200.00) ...
   fail setup/func/slow_1p08V_125C: -8.2689 ns (at least 0), u_register_bridge.fab_wdata[1]$_DFFE_PP_/Q to
        u_register_bank.reference_amplitude[49]$_SDFFE_PN0P_/D; 628 of 6718 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 50 pins over; worst u_register_bridge.fab_wdata[1]$_DFFE_PP_/Q 1191 fF
   fail slew/func/typ_1p20V_25C: 317.44 ps (at most 150), u_ahb_slave.request_address[3]$_SDFFE_PN0P_/CLK

Before this run two faults of the configuration were mended: a power source at the east end of the southern VDD
strap, which ends at x = 1,800.9 um in the grid as built (the check stopped with ``lies on no wire of VDD``), and
``ahb_htrans[0]``, which the slave never reads, is now listed as an allowed unread input with its reason.

Not checked
-----------

A floorplan with a taller north strip, or the engine's sequencers placed nearer the slices they serve, would lower
the demand over the centre slices. Neither was tried, since the first changes the 2:1 outline and the second the plan's
placement of the engine east of centre.

No antenna diode was placed beside the slices' inputs. The slice abstract has no antenna values, so the top's
antenna check does not count the gates behind the slice pins, and the GDS was not run through a stricter antenna
deck. The ECO did not repair setup, and the router's last 1,392 violations were not mended.

Second route of the top (run top_route_4)
-----------------------------------------

The second run starts from the rebuilt tree (run top_cts_3) and takes four changes, each from a finding of the
first routed top:

- Diodes beside the slices' inputs and the gates that they drive (stage ``slice_antennas``, 552 and 581 diodes),
  since the slice abstract has no antenna values. No placed cell moved.
- Up to 15 detailed-route passes a call in place of four, so that the first call closes before the antenna round.
  In run top_route_3 the call after the antenna round started again from 36,504 violations in the regions that
  the first call had left open.
- In the ECO, no ``repair_design`` at this level (it saw only wire-load models, EST-0027), and every unchanged cell
  held in place while the new ones are legalized. In run top_eco_3, 109 resized cells and the legalizer's moves
  around them had 2,266 nets rerouted.
- The clock stage changes of run top_cts_3.

Global routing ended as before, with an overflow of 12,034 (12,010 in run top_route_3) and setup of -3.045 ns
(TNS -95.03 ns against -178.48 ns) on global-route parasitics. The first detailed-route call converged in 15
passes and 67 minutes on 7 threads::

   [INFO DRT-0199]   Number of violations = 41280.
   [INFO DRT-0199]   Number of violations = 13236.
   [INFO DRT-0199]   Number of violations = 11814.
   [INFO DRT-0199]   Number of violations = 1247.
   ...
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO ANT-0002] Found 212 net violations.
   [INFO GRT-0015] Inserted 370 diodes.

So the router can close the top's wiring within its 15 passes, from the same guides that overflowed by 12,034.
The antenna round's 370 diodes again opened the layout: the next call started from 27,636 violations and had
reached 98 after 11 passes and 93 after 12, where its passes had slowed to one thread on the last congested
region (24 minutes for the tenth pass, 1 hour 45 minutes for the twelfth). That call, the extraction, the ECO, the GDS and the sign-off run of this layout had not finished
when this record was written, so no routed figure of run top_route_4 stands in the README or in signoff/pending,
which still give run top_eco_3.

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_3 and top_eco_3
     - top_route_4
   * - global route overflow
     - 12,010
     - 12,034
   * - setup WNS and TNS at global route (ns)
     - -2.951, -178.48
     - -3.045, -95.03
   * - first detailed-route call
     - 1,420 violations after 4 passes
     - 13 violations after 15 passes
   * - antenna round
     - 379 nets, 671 diodes
     - 212 nets, 370 diodes
   * - call after the antenna round
     - 3,875 violations after 4 passes
     - 93 after 12 passes, not finished

A later run should weigh taking the first call's 13 violations and mending antennas in the ECO, or placing diodes
before global routing on the nets that the congestion makes long, against a second full call.

Third route of the top (runs top_route_5 and top_eco_5)
-------------------------------------------------------

Run top_route_4 showed two causes of its slow end. The stock global router's passes against the overflow drew
some nets round the congested band (a register-bank write net to ``u_slice3`` reached 1.37 pF and 12 ns of slew
at global route, setup -3.045 ns), and every router call after an antenna round rerouted the whole top from its
guides, so the call after the antenna round ran for hours on its last region. Run top_route_5 takes three
changes, each tried first on a copy of the same placement:

- Full global routes of the top with the CUGR engine (``global_route -use_cugr``). From ``slice_antennas.odb``
  it ended in 12 seconds with a wire overflow of 4,995 and setup of -0.947 ns (TNS -17.25 ns) on global-route
  parasitics, against 12,034 and -3.045 ns (TNS -95.03 ns) for the stock engine.
- No antenna round after a router call at this level. The ECO checks the routed layout's antennas first and
  inserts their diodes with its own cells, ahead of its one router call (10 passes at most).
- In the ECO, before hold repair, drivers on failing setup paths are sized up on the extracted wires
  (``repair_timing -setup -sequence sizeup``, no new buffers, no pin swaps), and a slew miss at a load pin gets
  one ``sg13g2_buf_8`` beside the net's driver in place of a buffer beside the load. Sizing needs the wire RC
  of ``flow/common/rc.tcl`` (RSZ-0089 without it). A trial ECO with buffers beside the loads and without sizing
  ended at -4.050 ns, on a slice output left driving 1.056 pF through four of them.

``make top-route THREADS=8``, then ``make top-gds`` and ``signoff run signoff/phase_detector.toml -j 10
--record``. The detailed router converged in its 15 passes and 40 minutes::

   [INFO DRT-0199]   Number of violations = 36101.
   [INFO DRT-0199]   Number of violations = 5950.
   ...
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO ANT-0002] Found 341 net violations.

The ECO inserted 548 diodes on those 341 nets and mended the 790 slew and load misses that the extracted wires
showed: each of 272 drivers over its load limit got a buffer beside it, and of the 518 slew misses 153 got one
``sg13g2_buf_8`` beside their net's driver, 255 lay behind such a buffer already, and the rest were mended as
before. It then sized up 490 cells for setup (-1.620 ns after sizing on the routed wires) and inserted 42 hold
cells. It held 31,921 unchanged cells in place, rerouted 2,211 nets, and its router call closed in 7 passes and
12 minutes::

   eco: 490 cells sized up for setup
   eco: 1615 cells changed, 2211 nets rerouted
   [INFO DRT-0199]   Number of violations = 27431.
   [INFO DRT-0199]   Number of violations = 2159.
   [INFO DRT-0199]   Number of violations = 1719.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 52 net violations.

Sign-off ended::

   SIGNOFF FAIL phase_detector (not signed off): 23 passed; failed: routing, lvs; open: antenna, drc, slack,
   clocks, electrical; not applicable: frozen, rebuilt, faults, record

Routing and LVS now pass; they fail only because their pending rows from run top_eco_3 still stood
(``nothing fails under the pending row``), and those rows are removed. Hold passes at +0.005 ns. What stays open::

   fail nets: 52 nets break an antenna rule: net10366 on Metal4 at place10365/A (ratio 444.37, at most 200.00),
        _03008_ on Metal3 at place10284/A (ratio 227.84, at most 200.00), net10175 on Metal5 at _24664_/B
        (ratio 517.80, at most 200.00) and 49 more
   fail rule/M5.e: 88 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 µm
        and the parallel run is more than 1.0 µm is 0.24 um' at (761.43, 901.95) ...
   fail rule/M4.e: 1 of '5.17. M4.e ...' at (1657.64, 1400.31)
   fail setup/func/slow_1p08V_125C: -1.2792 ns (at least 0), u_slice1/result_valid to
        u_loop_port.loop_amplitude[26]$_SDFFE_PN0P_/D; 96 of 6722 endpoints miss, by 31.86 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.17844 ns (at least 0), loop_phase[0]; 2 of 187 endpoints miss
   fail slew/func/slow_1p08V_125C: 66 pins over; worst slice_antenna_input_331/A 6.952 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst place9289/X 860.2 fF (at most 600)
   fail slew/func/typ_1p20V_25C: 464.36 ps (at most 150), u_register_bank.engine_enable[0]$_SDFFE_PN0P_/CLK;
        5 of 2983 pins over

Diagnosis of each:

- Antenna: the diodes went in on the routed wires, and the ECO's router then rerouted 2,211 nets, some of them
  anew past the rule. With no round after the call, these 52 stay.
- DRC: each M5.e marker pairs a top Metal5 wire with a wide Metal5 shape of the slice abstract 0.215 um away
  (for example the shape at x 760.565 to 762.295 um, y 897.805 to 901.845 um, over ``u_slice0``). The detailed
  router keeps the minimum spacing of 0.21 um to the abstract and skips the kit's wide-metal rule.
- Setup: the worst paths run from the slices' ``result_valid`` through the shared control logic to the
  loop-port registers, with an ``sg13g2_a21oi_2`` driving 0.28 pF that sizing cannot enlarge further. Setup read
  -2.780 ns on the routed wires before the ECO, -1.384 ns after it in our own extraction and -1.279 ns in
  sign-off's.
- Slew and load: the register bank's broadcast to all four slices (``cfg_wdata``) runs across the die, about
  3 mm, and one buffer beside the driver does not hold its slew. Such nets need repeaters along their route.
- Clock slew: five register clock pins of the register bank at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - top_eco_3
     - top_eco_5
   * - global route overflow
     - 12,010
     - 4,995 (CUGR)
   * - router violations at the end of the routing stage
     - 3,875
     - 4
   * - router violations after the ECO
     - 1,392
     - 0
   * - setup WNS, sign-off, slow (ns)
     - -8.269 (628 endpoints)
     - -1.279 (96 endpoints)
   * - hold WNS, sign-off (ns)
     - +0.004
     - +0.005
   * - antenna nets
     - 55
     - 52
   * - DRC
     - M2.b 131, M4.b 35, M3.b 7 and others
     - M5.e 88, M4.e 1
   * - LVS
     - 129 shorts
     - pass
   * - slew and capacitance misses, slow
     - 119 and 50
     - 66 and 12

The trial of the same stages on 6 threads gave the same router passes, figure for figure, and the same ECO
passes as the flow run on 8 threads.

Fourth route of the top (runs top_route_6 and top_eco_6)
--------------------------------------------------------

The M5.e and M4.e misses of run top_eco_5 all pair a top wire with a wide shape of the slice abstract 0.215 um
away. The abstract's wide shapes (over 0.195 um in both directions) on Metal4 and Metal5 now get a routing
obstruction 0.05 um larger on every side before the first full global route (139,168 obstructions for the four
slices), so that the routers keep 0.26 um from them. Everything else is as in run top_route_5. Run with
``make top-route THREADS=12``, ``make top-gds`` and ``signoff run signoff/phase_detector.toml -j 12 --record``.

Global routing read a wire overflow of 7,664 (4,995 before) and setup of -1.067 ns. The detailed router again
converged in its 15 passes, in 26 minutes on 12 threads::

   route: 139168 routing obstructions beside wide Metal4 and Metal5 slice shapes
   [INFO DRT-0199]   Number of violations = 38029.
   ...
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO ANT-0002] Found 335 net violations.

On the routed wires setup read -3.323 ns (TNS -472.55 ns). The ECO inserted 504 diodes, sized up 428 cells,
rerouted 2,114 nets and closed its router call at 0 violations in 8 passes (30,018, 2,470, 1,909, 89, 17, 17, 2,
0) and 14 minutes. Sign-off ended::

   SIGNOFF FAIL phase_detector (not signed off): 23 passed; failed: routing, drc, lvs; open: antenna, slack,
   clocks, electrical; not applicable: frozen, rebuilt, faults, record

DRC now passes with routing and LVS; all three fail only on the pending rows that still stood for them
(``nothing fails under the pending row``), and the DRC row is removed as well. A second sign-off run on the
same layout with the updated pending list ended::

   SIGNOFF OPEN phase_detector (not signed off): 27 passed; open: antenna, slack, clocks, electrical; not
   applicable: frozen, rebuilt, faults
 Hold passes at +0.007 ns and
static IR drop is 0.55%. What stays open::

   fail nets: 61 nets break an antenna rule: net10489 on Metal3 at place10488/A (ratio 279.39, at most 200.00),
        net10106 on Metal4 at place10105/A (ratio 214.94, at most 200.00), net9537 on Metal3 at _26331_/A
        (ratio 377.22, at most 200.00) and 58 more
   fail setup/func/slow_1p08V_125C: -1.7305 ns (at least 0), u_register_bridge.fab_address[4]$_DFFE_PP_/Q to
        u_register_bank.reference_amplitude[29]$_SDFFE_PN0P_/D; 256 of 6722 endpoints miss, by 177.6 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.10583 ns (at least 0), loop_amplitude[11]; 2 of 187 endpoints miss
   fail slew/func/slow_1p08V_125C: 48 pins over; worst slice_antenna_input_552/A 5.964 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst place9715/X 521.4 fF (at most 300),
        u_register_bridge.fab_address[4]$_DFFE_PP_/Q 765.8 fF (at most 600)
   fail slew/func/typ_1p20V_25C: 300.69 ps (at most 150), u_ahb_slave.request_address[3]$_SDFFE_PN0P_/CLK;
        4 of 2983 pins over

We keep run top_eco_6, since it clears a whole check of sign-off for a cause that we found. Its setup is 0.45 ns
worse than run top_eco_5's; the worst path is again a clk_fab-to-clk_dsp register write, whose net
``fab_address[4]`` carries 766 fF. The obstructions lowered the global router's capacity (overflow 7,664 against
4,995), but we did not trace how the worse setup follows from them.

.. list-table::
   :header-rows: 1

   * - figure
     - top_eco_5
     - top_eco_6
   * - global route wire overflow (CUGR)
     - 4,995
     - 7,664
   * - router violations, routing stage and ECO
     - 4 and 0
     - 5 and 0
   * - setup WNS, sign-off, slow (ns)
     - -1.279 (96 endpoints, 31.86 in all)
     - -1.731 (256 endpoints, 177.6 in all)
   * - hold WNS, sign-off (ns)
     - +0.005
     - +0.007
   * - antenna nets
     - 52
     - 61
   * - DRC
     - M5.e 88, M4.e 1
     - pass
   * - slew and capacitance misses, slow
     - 66 and 12
     - 48 and 11
   * - clock slew misses, typical
     - 5 pins, 464 ps
     - 4 pins, 301 ps

Stricter antenna deck on the GDS
--------------------------------

Sign-off's antenna check counts what the router's database shows, and the kit's ``antenna.drc`` passes a gate
whose driver only a higher metal joins. We ran a copy of the kit's deck, edited with the three substitutions
below, on ``final.gds`` of run top_eco_5 (``klayout -b -r strict.drc -rd input=final.gds -rd
topcell=phase_detector``, 45 minutes, 3.6 GB at most)::

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc

Its report holds 693 markers on 155 gates. Taking each gate's largest cumulative ratio (``sum_m1_m2`` to
``sum_m1_tm2``), all 155 exceed 200, 121 exceed 220, and the worst reaches 3,191 (at x = 3,609.97 um, y =
1,705.47 um, by the east edge). The copy is not part of the flow or of ``make``, and the gates behind these markers
were not matched to nets, so we cannot yet say how many are the 52 that sign-off counts. The same run on the GDS
of run top_eco_6 gave 795 markers on 179 gates, all over 200, 157 over 220, the worst at 1,414.
