ECO 1: table-mixed status on release 1.4's routed top
=====================================================

ECO 1 adds ``table_mixed`` of each slice as ``STATUS`` bits 20 to 23 (release 1.5). The change is made on release
1.4's final top database, after its antenna stage, with its extraction. Release 1.4's RTL, testbench and scripts
stay as they are, and eco/ holds the patches that make applies to a copy under the build folder. The stages are
in mk/eco_layout.mk and flow/eco1/, and this record gives what they did, run by run.

Finding the change
------------------

The patched top is synthesized with the committed script and settings. Synthesis restructures the logic of the
whole flat top, so a structural comparison of the two netlists marked 2,059 register inputs as changed. An
equivalence check of the two synthesized netlists in Yosys (``equiv_make``, ``equiv_simple``) names the
registers by the net that each drives, since synthesis keeps either name of two merged registers (lane 2's
``request_tag`` became ``merge_tag``), and puts a named buffer on each macro input. It left four points unproven,
the answer flop of each lane's own bit::

   Of those cells 32822 are proven and 4 are unproven.
   Unproven $equiv ...: \return_data[20]$reg.D_gold \return_data[20]$reg.D_gate
   (and return_data[53], [86] and [119], lanes 1 to 3)

Six registers are new: the four flags and the merge flops of bits 21 and 22 in the inner stations. Their cones,
copied whole from the new netlist, came to 456 gates. Random simulation on 4,096 patterns then proposed old nets
that match each new net, a second equivalence check proved 815 of 843 proposals (the rest were dropped and the
check run once more until every kept one held), and the cones stop at those nets. That leaves 114 gates and the
six flops, against the plan's estimate of well under 200 cells. The check that no proof leans on a dropped
proposal is that the last run leaves exactly the four original points unproven.

Patch and placement
-------------------

The patch stage disconnects the four answer flops' inputs, adds the six flops as scan flops and the 114 gates,
and removes the 24 gates left without a load (three ``place*`` buffers among them). A reused old net is taken at
the copy nearest the new cell, among the proven ones and the nets that the database's repair buffers drive from
them. The first routed layout (run eco1_route_4) took every lane's reset logic from one net in the centre: it
loaded 0.536 pF, its slew reached 3.34 ns, and the extracted setup fell to -2.669 ns on lane 3's unchanged
``return_data[19]``.

Every new cell goes on the nearest run of filler cells as wide as itself, and only those fillers are removed (198
in run eco1_route_7), with every other cell locked. The legalizer then moved nothing. Sites under the Metal1 and
Metal2 wires of clock and loop-port nets are kept free, since those nets stay held and a new pin under them
cannot be reached (run eco1_route_3 ended with shorts against held clock leaves). The flops landed up to 68 um
from their aims. Each new flop then takes the nearest leaf net of the clock that the netlist gives it (clk_dsp,
ungated) with room under the fanout limit of 8 and no loop-port register, and joins the chain just ahead of the
nearest stitched flop of that tree.

Routing with the rest held
--------------------------

The database keeps every net's guides from the first routing, and the detailed router routes every net that has
guides. With them left in place the first try (run eco1_route_1) began track assignment on 113,375 vertical wires,
the whole top, and was stopped. The route stage therefore clears the guides of every net that it does not route
again. The touched nets are the nets with new pins, the six clock leaves, the hold cells' nets and the old nets
whose Metal1 or Metal2 wires cross a new cell. Without the last group (run eco1_route_2) the router's violations
levelled off at 117 after eleven passes. Nets that the router's remaining violations name, or that run within 1,
4 and then 10 um of one, are released in up to three rounds, never a clock or loop-port net.

The held nets are checked by comparing the DEF before and after the stage net by net. The database's own wire
records cannot serve, since the router writes every net's wires back in its own encoding: an in-session check on
wire length and entry count flagged 2,880 held nets, while the DEFs showed no held wire moved.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - eco1_route_1
     - guides of the first routing left on every net
     - the router began on the whole top (113,375 vertical wires in track assignment); stopped
   * - eco1_route_2
     - guides kept only on the touched nets
     - 1,727 violations after the first pass, 117 after eleven, falling by a few a pass; stopped
   * - eco1_route_3
     - old nets across new cells routed again (248)
     - 4 violations after six passes, 15 after two neighbour rounds, all against held clock wires
   * - eco1_route_4
     - new cells kept off held wires; flops placed before their leaf is chosen
     - no violation; 3 antenna violations repaired; extracted setup -2.669 ns from the shared reset net
   * - eco1_route_5 and 6
     - each reused net taken at its nearest copy; wider neighbour rounds
     - 3 violations left, two on old nets that had gained a load 500 to 710 um away; the resizer's antenna repair
       could not legalize its diodes among the filler (DPL-0036); one run stopped on a wire destroyed twice
   * - eco1_route_7
     - diodes placed on filler runs beside the pins that the antenna check names
     - the same 3 violations after three neighbour rounds; 37 diodes
   * - eco1_route_8
     - each new gate also aims at the nearest proven copy of what it reuses
     - no violation, 6 diodes, but 52 nets that no stage touched, six clock nets among them, lost their wires:
       the legalizer's locking of every cell read to the incremental global router as a change of every net
   * - eco1_route_9
     - the incremental router starts after the hold cells are legalized; lost wires routed again
     - the 52 nets lost their wires again, in the antenna round's global route; stopped
   * - eco1_route_10
     - the antenna round routes the diodes' nets within their own guides, with no global route
     - no violation, no held wire moved; sign-off: equivalence passed (6 of 6), but every new net was unrouted
       (122 nets without parasitics), 21 pins over the fanout limit, setup -0.439 ns in lane 3's station, one clock
       pin at 204 ps of slew, one rerouted net on TopMetal1, and 475 names of the [frozen] exceptions (filler and
       clock nets) that match no change
   * - eco1_route_12
     - one full global route for guides (the incremental router had given none to the patch stage's new nets);
       the ECO's nets kept to Metal5; isolation buffers on old nets that gain a load over 80 um away or more than
       8 loads; each flop aims halfway to its leaf buffer; scan enable and constants taken from nets with room
       under the fanout limit; exceptions only for the new flops and the removed gates
     - routed clean, no held wire moved; sign-off below
   * - eco1_route_13
     - each reused net taken only from copies under the fanout limit; new cells cut back to whole sites
     - 54 isolation buffers, 5 hold cells, 34 diodes; no held wire moved, 786 nets with other wires; one short
       left on Metal2 after three neighbour rounds (``net8578`` and ``_11929_`` at 1309.4, 1465.8 um); extracted
       setup -1.779 ns, hold +0.019 ns; not signed off

Sign-off of run eco1_route_12
-----------------------------

``signoff run signoff/phase_detector_eco1.toml -j 10`` on the layout of run eco1_route_12, with its own
extraction, port names and GDS written by hand in the order that ``make eco1-layout`` gives::

   SIGNOFF FAIL phase_detector_eco1 (not signed off): 26 passed; failed: placement, drc, slack, electrical, goals,
   record; not applicable: rebuilt, faults
   fail setup/func/slow_1p08V_125C: -1.8056 ns (at least 0), u_lane3.u_station.bus_address[8]$_DFF_P_/Q to
     u_lane3.u_station.return_data[23]$_SDFF_PP0_/D; 4 of 9358 endpoints miss, by 2.974 ns in all
   fail fanout/func/slow_1p08V_125C: 21 pins over; worst _28465_/Y 9 (at most 8), _28873_/Y 9 (at most 8)
   fail legal: check_placement: site aligned (2): eco1_antenna_10, eco1_antenna_4
   fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net) ...' at (3374.40, 1533.47)
   fail nets_rerouted: 771 (at most 400)
   error run: runs/signoff.csv has no row for phase_detector_eco1

Equivalence with the patched netlist (6 of 6), the bench on RTL (21 of 21) and on the synthesized and final
netlists (gatesim, 24 of 24), coverage, mutants, rtl, frozen (10 of 10), routing, antennas, LVS, IR drop, power,
clocks, crossings and structure passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO, run eco1_route_12
   * - setup WNS, func, slow
     - +0.225 ns
     - -1.806 ns (lane 3's new ``return_data[23]`` cone, 14 gates of the copied netlist's sizes)
   * - hold WNS
     - +0.052 ns
     - +0.050 ns
   * - setup WNS, shift, slow
     -
     - +24.438 ns
   * - clock skew, sign-off's figure
     - 0.429 ns
     - 0.831 ns
   * - cell area, standard cells
     - 608,051 um2
     - 609,970 um2
   * - placed cells
     - 37,808
     - 37,988
   * - wire length
     - 2,597,126 um
     - 2,621,731 um
   * - power at the workload
     - 162.30 mW
     - 162.36 mW
   * - DRC (sign-off's deck)
     - 0
     - 1 (NW.b)
   * - cells added, removed, resized, moved
     -
     - 193 (120 of the cones, 68 isolation buffers, 5 hold cells), 24, 0, 0
   * - nets routed again
     -
     - 771 (goal 400)
   * - filler removed and refilled
     -
     - 348 window fillers removed, 326 filler cells put back (counted apart)
   * - hold table, top
     - 2.769%
     - 2.774%, of which the ECO's own hold cells 0.013% (scan 0.008%, other 0.006%)

The ECO's targets were set from the plan before the first run: at most 200 cells added, 100 removed, none
resized or moved, and 400 nets routed again (about two nets a cell). The nets figure is missed because the old
nets whose wires cross a new cell, and the neighbours of the router's last violations, are routed again too.

Open
----

- Setup misses by 1.806 ns on the new cone of lane 3's ``return_data[23]``: its 14 gates keep the copied
  netlist's sizes and span lane 3's station, whose logic stands about 600 um wide since the lanes are not fenced.
  The ECO has no timing repair yet. Two ways are open: sizing and buffering the new cells on the extracted
  layout (old cells untouched, so that the frozen placement holds), and matching inverted old nets too, so that
  the copied cones stop nearer their roots.
- 21 pins drive more than 8 loads because reused nets at the limit took a new load; run eco1_route_13 takes
  copies under the limit only, but was not signed off, since it left one short.
- Two diodes stood off the site grid, where a held wire's edge cut a filler run, and one NWell notch followed;
  run eco1_route_13 cuts spans back to whole sites.
- Run eco1_route_13 needed 34 diodes where run eco1_route_12 needed 11, and its neighbour rounds left one short.
  Releasing more nets each round also raises the rerouted-net count.
- The block's clock skew in sign-off's figure rose from 0.429 to 0.831 ns. Its cause is not traced yet; the
  routed top clock report on the ECO (``make eco1-top-clock``) was not run on this layout.
- ``make eco1-layout`` has not yet run end to end from its stamps: the stages of run eco1_route_12 were run by
  hand in make's order, and one attempt to run the own checks through make rebuilt the patch stage with a later
  script. The own checks (``eco1-*``) other than the hold table and the targets were not run on the ECO's layout.
- The stricter antenna deck was not run on the ECO's GDS.
