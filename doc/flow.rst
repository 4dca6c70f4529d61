Implementation flow
===================

Both levels are built by make from plain Yosys and OpenROAD scripts. Each stage reads the database of the stage
before, runs a short sequence of tool commands and writes its own database under ``build/<level>/``. A stage reruns
only when the content of its inputs changes: every stage has a stamp file holding the sha256 of its scripts,
constraints, RTL and input database, and the stamp is rewritten only when one of them differs
(``scripts/stamp.sh``). A stage whose output comes out unchanged therefore stops the rebuild there. The inputs are
order-only prerequisites of the stamp, so touching a file without changing it replans nothing, and ``make -n``
plans exactly the stages whose inputs changed or are still to be made. The stages after such a stage show only
once it has run and its output is known.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - synthesis
     - ``flow/common/synth.tcl`` (Yosys)
     - ``synth.v``
   * - floorplan, pins, macros, scan swap
     - ``flow/<level>/floorplan.tcl``
     - ``floorplan.odb``
   * - power grid
     - ``flow/<level>/pdn.tcl``
     - ``pdn.odb``
   * - global placement, scan stitch, repair, legalization
     - ``flow/<level>/place.tcl``
     - ``place.odb``, ``place.timing.rpt``
   * - clock tree and skew trim (slice)
     - ``flow/phase_slice/clock.tcl``
     - ``cts.odb``
   * - clock tree, hold repair, loop-port padding (top)
     - ``flow/phase_detector/clock.tcl``, ``loop_padding.tcl`` (with ``padding_cells.tcl``), ``hold.tcl``
     - ``cts.odb``, ``loop_padding.odb``, ``hold.odb``
   * - hold repair, functional then shift mode (slice)
     - ``flow/phase_slice/hold.tcl``, ``hold_shift.tcl``
     - ``hold_func.odb``, ``hold.odb``
   * - global route, repair, antenna diodes
     - ``flow/common/groute.tcl`` with ``flow/<level>/route.tcl``
     - ``groute.odb``, ``route.guide``
   * - fill, detailed route, antenna rounds (slice)
     - ``flow/common/droute.tcl``
     - ``route.odb``, ``route.def``
   * - extraction at the slow, typical and fast scalings, timing report
     - ``flow/common/extract.tcl``
     - ``route*.spef``, ``final*.spef``, ``final.timing.rpt``
   * - ECO on the routed layout: pin slew and load, last hold misses, antenna diodes; at the top also setup, clock time lent to registers that miss it, and the loop-port padding sized again, in three rounds
     - ``flow/common/eco.tcl`` (slice), ``flow/phase_detector/eco.tcl`` (top, with ``padding_sites.tcl``, ``padding_far.tcl`` and, in release 1.5, ``loop_clock.tcl``)
     - ``final.odb``, ``final.def`` (slice); at the top ``eco.odb``, ``eco2.odb``, ``eco3.odb`` and the SPEF of the first two rounds
   * - diodes and repeaters at the gates that the stricter antenna deck finds (top)
     - ``flow/phase_detector/antenna_repair.tcl`` (in release 1.5 with the pin lists of ``antenna_release15.tcl``)
     - ``final.odb``, ``final.def``
   * - port net names (top)
     - ``flow/phase_detector/port_names.tcl``
     - ``final_named.odb``
   * - GDS
     - ``scripts/stream_gds.py`` (KLayout)
     - ``final.gds``
   * - slice views for the top (LEF, Liberty per corner)
     - ``flow/common/views.tcl``
     - ``views/``

.. list-table::
   :header-rows: 1

   * - make target
     - does
   * - ``slice-synth``, ``slice-floorplan``, ``slice-pdn``, ``slice-place``
     - the slice up to that stage
   * - ``slice-views``
     - abstract LEF and slow, typical and fast Liberty of the placed slice, one corner a session
   * - ``top-synth``, ``top-floorplan``, ``top-pdn``, ``top-place``
     - the top up to that stage, with the slice as a hardened block
   * - ``slice-cts``, ``slice-hold``, ``slice-route``, ``slice-gds``
     - the slice's later stages
   * - ``top-cts``, ``top-hold``, ``top-route``, ``top-gds``
     - the top's later stages
   * - ``drc-trial``
     - the turned-SRAM DRC trial
   * - ``slice-clock``, ``top-clock``
     - the clock reports of ``slice-cts`` and ``top-cts`` on each level's final database with its own extraction
       (``final_slow.spef``, ``final_fast.spef``) in both modes, one corner a session. The top adds the routed
       slice's own tree to each slice pin. ``make signoff`` runs both.
   * - ``eco1-targets``, ``eco1-hold-table``, ``eco1-flat-timing``, ``eco1-loop-window``, ``eco1-top-clock``,
       ``eco1-scan-shift``, ``eco1-handoff``
     - the own checks and the hand-off of ECO 1 on the ECO's layout (below)

Tools use four threads. Timing in the flow loads the slow and fast corners together, with 5% OCV derates from the
SDC and layer RC from the platform's correlation for estimates.

The clock reports at the tree stages time the trees on placement estimates, so they are a forecast. The figures of
record for insertion and skew come from ``make slice-clock``, ``make top-clock`` and ``make flat-timing`` on the
routed levels, each with one corner loaded, since a session with both corners mixes their clock latencies (run
record "Clock figures from the routed layouts").

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and flattens each level. At the top the slice is read as a black box, so
the top's netlist holds the four slice instances and the slice is hardened once. The parameter override on the
slice instances is removed, since the slice is built with the package's ``FILTER_TAPS``.

Flat synthesis merges registers that hold the same value wherever they stand. The register stations' copies of the
register bus are such registers on purpose: lanes 1 and 2 each register the centre's bus, and lanes 0 and 3 each
register their neighbour's copy. Merged, lane 2's copy served lane 1 and lane 3's served lane 0, so each drove loads
in two lanes across the die (run top_lanes_route_3 in ``runs/top_lanes_route.rst``). ``KEEP_REGISTERS`` names
the wires of registers that stay apart (``u_lane*.u_station.bus_*`` at the top, none in the slice); the synthesis
script marks their registers ``keep`` before the first optimization, and fails if a pattern finds none.

Cells are mapped at the slow corner with an ABC script that maps for delay (``map`` with buffering and sizing,
``flow/common/abc.script``) and Kogge-Stone adders. Scan flops, clock-gating cells, delay cells and tristate cells
are not used by synthesis: scan flops come only from the scan swap, clock gates only from the ``clock_gate``
wrapper. The buffers that ABC inserts are removed at the floorplan, and all counts below are taken without them.

ABC maps each module against that module's longest path and then recovers area on every shorter path up to it.
In the flat top ABC's own estimate of the longest path is 360 ns (run top_lanes_route_12), so the engines' 27-bit adders
came out close to ripple adders, 30 cells deep in lane 0 and 25 in lane 1, and lane 0's adder missed setup by
1.013 ns at sign-off (run top_lanes_route_9). ``SEPARATE_MODULES`` names modules whose instances ABC maps on
their own: the top reads its RTL with its hierarchy, flattens everything but those modules, maps, and then
flattens them too, so the netlist and its register names stay flat. At the top these are ``engine_arithmetic``
and ``engine_multiplier``. On the synthesized netlist with ideal clocks and no wires, the adder's path fell from
4.94 to 2.83 ns and the engines' worst slack rose from +1.88 to +2.56 ns. The slice sets none, and its netlist
is unchanged by the option.

Outline
-------

Utilization counts standard cells and macros over the core, with the cell area taken after the scan swap. At the
top it counts only the area outside the slice row (slices and the 30 um channels between them).

First synthesis, at the RTL of the first full slice and top:

.. list-table::
   :header-rows: 1

   * - level
     - cells from Yosys
     - ABC buffers
     - cells without them
     - flops
     - cell area after scan swap (um2)
     - macros (um2)
   * - slice
     - 37,835
     - 8,560
     - 29,275
     - 3,379
     - 446,497
     - 189,447
   * - top
     - 23,748
     - 3,419
     - 20,329
     - 2,597
     - 324,021
     - 385,067

The slice count is 63% over the 18,000 of the estimate at 32 taps, and its flops alone (3,379 at 63.5 um2 as scan
flops) take 215,000 um2. The outline follows from the count:

- Slice core at 52%: (446,497 + 189,447) / 0.52 = 1,223,000 um2.
- The top is 2:1 with the slices in a row, so the slice width w and height h follow
  4w + 90 + 2m = 2(h + s + n + 2m), with the core margin m = 9.6 um, the south strip s = 45.4 um and a north strip n
  near 330 um. With w x h = 1.223 mm2 this gives w = 870 um and h = 1,402 um of core.
- Slice die: 879.84 x 1,417.50 um (core 870.24 x 1,402.38 um from a 4.8 um margin on the site and row grid),
  1,220,407 um2 of core, 52.1% at the floorplan.
- Top die: the slice row is 4 x 879.84 + 3 x 30 = 3,609.36 um and fills the core's width, so the die is 3,628.56 um
  wide. Its height gives the area outside the slices for 52%: (324,021 + 385,067) / 0.52 = 1,364,000 um2, so
  1,364,000 / 3,609.36 = 378 um above the slice row's 1,417.5 um of height. With the margins that is a die of
  3,628.56 x 1,814.40 um (2:1) and a north strip of 332 um, 52.5% at the floorplan.
- The south strip was later cut from 45.4 um to 15.1 um (four rows), which holds the ADC port buffers and the
  clk_adc muxes, and the north strip grew by the same 30 um. The global placer filled the wider strip with engine
  logic 1.4 mm from its neighbours (``runs/top_place_timing.rst``). The channels between slices are 29.76 um, 62
  sites, so that the slice row stays on the site grid.

The 1P history SRAM (R90) stands against the west core edge from y = 302.4 um, level with the filter, and the 2P
table SRAM (R270) against the east core edge, 18.9 um below the north core edge, level with the CORDIC and the
corrector. Each pin edge has a 20 um band at 40% placement density for hold cells. The rows are cut 4.8 um around
each macro, and the strip between the table SRAM and the north core edge is blocked.

At the top the capture SRAMs stand in R0 against the north core edge, centred on their slices, each with the same
20 um band below its pins. The channels between slices are blocked for cells. Every clock mux is fixed at its
clock pin before placement: clk_dsp and clk_fab at the north centre, each clk_adcN in the south strip under its
slice.

Power grid
----------

The slice has Metal1 rails under every row and TopMetal1 straps 2.2 um wide at a 37.8 um pitch, which are its
supply pins. Turned, each SRAM's Metal4 supply pins run east to west across the column, so its macro grid joins
them directly from the TopMetal1 straps that cross it (three of each net across a macro).

The top keeps Metal1 rails, sparse TopMetal1 straps (75.6 um pitch) and TopMetal2 straps at 37.8 um, which are its
supply pins. A macro grid joins the slices' TopMetal1 pins from the TopMetal2 straps, and the upright capture SRAMs
get Metal5 stripes at a 9 um pitch across their Metal4 pins, joined to TopMetal1.

Top placement
-------------

The top's groups and fences are made at the floorplan, after the scan swap, as the floorplan note describes
(``flow/phase_detector/floorplan.tcl``): the centre and the loop port are fenced, and whole-lane fences can be
set with ``lane_fences``. The global placer counts every placement blockage as fixed area inside every fence,
wherever the two stand: with the channels and hold bands in place each fence read about 165,000 um2 of fixed
area, which left it a negative free area and stopped the placer (``GPL-0305``, the same failure as in the first
trial of regions in ``runs/top_route.rst``). A fence without members stops it too (``GPL-0304``). The placement
stage therefore takes the blockages out while the global placer runs, together with the rows south of the north
strip (the channels and the south strip), since nothing that the placer moves belongs there and it filled them
otherwise. Both come back right after global placement, and the fences are removed then, so that repair buffers,
the clock tree and the loop-port padding may stand beside the fenced cells. The hold bands are therefore not held
at 40% while the global placer runs. With whole-lane fences the timing-driven passes of the placer must keep none of their repair cells
(``-keep_resize_below_overflow 0``), since those cells piled up outside the fences and the placer diverged
(``GPL-0307``). Without them the passes keep their cells, which took TNS at placement from -342.56 to -139.26 ns
(runs top_lanes_place_8 and 9).

Long nets get repeaters at placement, on placement parasitics, so that no net reaches routing over its slew, load
or antenna limit. ``repair_design -max_wire_length`` cuts every net longer than the limit, with
``sg13g2_buf_16`` alone allowed for this repair. ``scan_en`` and ``test_mode`` are freed of their case analysis
for the placement stage's first ``repair_design`` too, so that their fanout is buffered there with the small
buffers; freed only for the repeater step, ``scan_en`` took 738 ``sg13g2_buf_16`` for its fanout (run
top_lanes_route_3). The repeaters are named
``repeater_N``. The limit follows from the kit's views for a ``sg13g2_buf_16`` that drives the wire and another
at its end, with the flow's wire estimate of 2.07 ohm and 0.173 fF per um, at the slow corner:

.. list-table::
   :header-rows: 1

   * - limit
     - kit's figure
     - longest wire
   * - load
     - 4.8 pF at the buf_16 output, 16 fF at its input
     - about 27,000 um
   * - slew at the far end, against the capture SRAM inputs' 0.595 ns (2.507 ns at the cells)
     - at 1,400 um, buf_16 output 0.13 ns at 0.26 pF and wire 0.49 ns (0.69 of the RC product), added as squares,
       give 0.50 ns
     - about 1,500 um
   * - antenna, cumulative ratio 200 on every metal, no driver diffusion counted, 0.20 um wires
     - 1.451 um2 of gate at the buf_16 input
     - 1,451 um

The antenna limit binds, so the flow sets 1,400 um. It counts no diffusion, because a driver that only a higher
metal joins protects nothing while the lower metals are etched, which is the case that the stricter antenna deck
found at 179 gates of the routed top. A smaller buffer holds less wire at its input (725 um for buf_8, 315 um for
buf_4), and a net's own last gate is left to the antenna diodes of the routing stages. A 1,400 um stage takes about
0.69 ns at the slow corner (0.30 ns in the buf_16, 0.40 ns in the wire), about 0.49 ns a millimetre, as a chain
of buf_8 every 700 um does. With buf_8 every 700 um the lanes' own nets were cut too: 2,508 nets took 4,497
repeaters, about 106,000 um2 (run top_lanes_place_4 in ``runs/top_lanes_place.rst``).

Synthesis leaves one tie cell on the reset pin of every flop without a reset, and ``repair_tie_fanout`` splits it
into one cell a pin. At the top, ties within one 20 um square then share one cell, up to eight pins
(``flow/phase_detector/tie_share.tcl``): 4,534 ``sg13g2_tiehi`` became 1,761 and 752 ``sg13g2_tielo`` 137 (run
top_lanes_route_5).

The top's pins are placed at the floorplan, before any cell, and ``place_pins`` put the loop-port pins at the south
end of their span, below most of their registers. After global placement, and again in the loop-port padding stage
before the padding is sized and once the port buffers are fixed, each loop-port pin moves along the east edge to
face its own cells, on Metal3's track grid, at least 1.26 um from the next, inside the floorplan's span
(``flow/phase_detector/pin_order.tcl``). That took the pins' distance from their port buffers along the edge from
19,077 um in all to 686 um, and the guides' Metal4 demand in the edge's last gcell column from 1.7 times its tracks
to under one (runs top_lanes_route_3 and 6).

The setup repairs at the top's placement and after its clock tree aim 0.7 ns above zero, since setup read 0.35 to
0.46 ns worse at global route than on placement parasitics at the hold stage (runs top_lanes_route_5 and 6), and
0.72 ns worse on the extracted wires (run top_lanes_route_8). The
repair after the tree can string rebuffer cells in a chain on one path and then fail on it (34 ``sg13g2_buf_1`` in
run top_lanes_route_7, -1.181 ns), so chains of four rebuffer cells or more are taken out and their paths sized
again without buffers (``flow/phase_detector/rebuffer_chains.tcl``).

Routing
-------

Both levels route in two stages that share their scripts. Global routing keeps 65% of Metal2 and 50% of Metal3 in
reserve, since those layers carry the pin access, and 15% above. On global-route parasitics the stage repairs slew
and capacitance first, with a 20% capacitance margin, because placement estimates miss long nets such as the SRAM
read data. It then repairs setup where the slow corner misses and hold where the fast corner misses, with the hold
stage's cell list. Hold cells made here are named ``hold_route_N``. Antenna diodes go in after the repair.

Filler cells are placed before detailed routing, so that the router sees them. Decap cells are not used, since they
break Metal1 spacing on this kit. After the router, any antenna violation that is left gets diodes in up to three
rounds, each with the fillers taken out and put back and an incremental route. The stage writes ``route.odb`` and
``route.def``. Extraction runs in a session of its own, because it drops the router's patches from the database
in memory. It scales the platform's one nominal model by 1.12 for the slow corner and 0.88 for the fast corner,
as sign-off does (sign-off writes the factor into its SPEF's capacitance unit). Sign-off times the cells with the
flow platform's copy of the kit's Liberty (revision 0.1.3), while this flow and our own checks read the kit's own
files under ``$PDK_ROOT`` (revision 0.1.4). On sign-off's own netlist and SPEF of run top_lanes_route_17, our flat
timing read lane 0's multiplier path at -0.232 ns and sign-off at -0.072 ns, so our timing runs about 0.16 ns
slower on such paths.

The last misses are mended by an ECO on the routed layout (``flow/common/eco.tcl``), which writes ``final.odb``
(at the top in three rounds, below).
Placement estimates and global-route parasitics both miss a few long nets at the SRAM pins, whose Liberty limits
are tight (0.6 ns of slew, 64 fF of load). The ECO puts a buffer beside each pin that the extracted wires show over
its limit, repairs hold with a margin of 20 ps on the extracted wires (cells named ``hold_eco_N``, at the top
``hold_eco1_N`` to ``hold_eco3_N``), destroys the
wires of every net on a new, resized or moved cell, and routes those nets again. The ECO then extracts the final
layout for the views and the stage report.

The slice routes signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1. The slice's abstract gives its
own shapes grown by 1 um rather than whole blocked layers, so the top can route over the slices wherever Metal5
and TopMetal1 are free. The top keeps lighter layer reserves (50% on Metal2, 40% on Metal3, 10% above), drops the
clock roots' non-default rule, and bounds its detailed router to 15 passes a call (10 in the ECO). With 30% on
Metal2 and Metal3 the stock engine used 38% of Metal2 and 34% of Metal3 on the lane top but 4% of Metal4, and a
crowded Metal2 slows the detailed router, so the reserves move wires to the free layers (run top_lanes_route_7).
Before its first global route every wide Metal4 and Metal5 shape of the slice abstract gets a routing
obstruction 0.05 um larger on every side, since the detailed router keeps only the minimum spacing of 0.21 um to
the abstract and skips the kit's wide-metal rule (0.24 um, M4.e and M5.e). Its global route takes the stock engine. On the first
plan's congested tops the CUGR engine's guides read setup 2.1 ns better than the stock engine's detours, but on the
lane top the stock engine routes without overflow where CUGR left 477 (run top_lanes_route_6). The stage runs with
``-allow_congestion`` only to keep its database, and make stops it on any overflow in the router's final congestion
report and on setup below -0.375 ns, 5% of the period, ahead of detailed routing. The top's global-route stage
only routes, puts in antenna diodes and writes its guides. Slew, capacitance and hold are
left to the ECO. Every router call at the top reroutes the whole layout from its guides, and a call after an
antenna round ran for hours on the last congested region, so the top takes no antenna round after a router call.
The ECO instead checks the antennas of the routed layout first and inserts their diodes together with its own
cells, ahead of its one router call. At the top the ECO leaves out ``repair_design``, which has only wire-load
models there, mends the slew and load misses pin by pin from the extracted wires, with a slew miss at a load pin
mended by one ``sg13g2_buf_8`` beside the net's driver, and repairs failing setup paths before hold repair with
sizing, pin swaps and buffers but no clones. Many of the kit's cells come in one size only, and sizing alone left
lane 0's phase difference 0.5 ns short (run top_lanes_route_12). An SRAM input whose net breaks the antenna rule on
the routed wires gets a repeater halfway along the net, since no diode fits beside the pin under the macro's halo
(runs top_lanes_route_14 and 15). Unchanged cells are held in place while the new cells are legalized, except the
logic cells within about 20 um of a setup repair, which stay free so that the legalizer makes room beside the
repair. Freeing the cells near every new cell (hold cells and repeaters too) had 1,811 nets routed again in run
top_lanes_route_14 and broke an SRAM pin's slew limit. A sized cell that legalization still moves more than 10 um
goes back to its old size and place, since the longer wires on its nets cost more than its size gains (a ``nand2``
moved 64 um on lane 0's phase difference in run top_lanes_route_12, where the ECO's own timing read -0.166 ns and
the extracted layout -0.501 ns). Every net whose pins changed, and every net on a new, resized or moved cell, is
routed again. These steps are in ``flow/phase_detector/eco.tcl``,
an input of the ECO stage alone.

Ahead of that setup repair the top's ECO lends clock time to registers that miss setup on the extracted wires.
Lane 0's adder input registers (``term_held``) missed by up to 0.31 ns after sizing, with about 3 ns to spare
on every path out of them (run top_lanes_route_17), and the resizer's estimates of its own rerouted nets read
short, so sizing alone left them 0.07 ns short in sign-off. Each register below 0.05 ns of setup slack, taken worst
first, gets one to three ``sg13g2_buf_2`` in series at its clock pin (about 0.12 ns each at the slow corner and
0.06 ns at the fast one), as many as its miss needs and its outputs (0.2 ns kept above the added delay) and its
data input's hold (0.03 ns kept) allow. Each register's slacks are read after the buffers of those before it, so a
path between two delayed registers is not counted twice. The hold repair then sees the new arrivals and pads a
scan input that falls short on the scan path alone. The buffers are named ``useful_skew_N`` with the resizer's
counter appended. Cells on an SRAM input's net stay locked in the ECO's legalization even near a setup repair.
In run top_lanes_route_18 the legalizer moved lane 1's ``B_ADDR[4]`` driver by 3 um, the net was routed again,
the antenna rounds after the router put four diodes on it, and its slew read 0.682 ns in sign-off (0.595 ns
allowed) behind a ``sg13g2_buf_1``. Sizing such drivers up instead (run top_lanes_route_19) had their nets routed
again too, and a new Metal3 wire into lane 0's ``A_ADDR[3]`` broke the antenna rule beside the pin.

The top's ECO runs three times. Each later round starts from the layout of the round before (``eco.odb``,
``eco2.odb``) and a new extraction of it, and repeats every step but the clock time lent, since the block's flat
clock skew stood at 0.75 ns against 0.8 ns after the first. A net on a resized cell loses its extracted wires in the ECO's timing and
reads as pins alone (EST-0027), so the repair of the release run saw lane 0's ``word[62]`` at -0.077 ns where the
final extraction read -0.152 ns. Setup repair therefore aims at 0.1 ns, and the later rounds mend what is left
from extracted wires, with sizing and pin swaps only: on the first round's layout the resizer stopped while it
built a buffer tree from the stored guides (RSZ-0074, a route to one of two pins). The fixed cells of the loop port
are kept from sizing, since the resizer cannot move them and stopped on a port buffer (ODB-0359). Lane 0's
``word[62]`` came out of the first round at -0.100 ns in run top_lanes_route_21 and at -0.190 ns in the first try
of the next release run, whose first rounds differed only in the loop-port padding, as the rerouted nets fell. One
later round gained about 0.15 ns on it (run top_lanes_route_21), hence three rounds.
Each round's cells and reports carry the round's number (``hold_eco1_N``, ``eco2_repeater_N``,
``eco1_antennas.rpt``).

The slice's abstract carries antenna values at its pins (``flow/common/antenna_pins.tcl``): each input has the
gate area behind it and each output the diffusion of its driver, summed from the kit's LEF values of the cells on
the pin's net in the routed slice, with the net's metal area by layer and the cumulative ratio that the slice's
own wiring reaches at the pin layer. The slice's own diodes count as diffusion. The top's ``check_antennas`` then
sees the slice pins like any cell pin, and the diodes on nets into and out of the slices come from the same
antenna repair as on every other net of the top, in the ECO ahead of its router call. OpenROAD's checker reads
the gate and diffusion areas of a macro pin but not its partial metal area or cumulative ratio, so the slice's
own metal on a pin's net is not added to the top's ratios.

OpenROAD's checker and sign-off's antenna check count each net's driver diffusion as protection, whatever metal
joins it to the gate. The kit's antenna deck, edited to count a driver or a diode only on the metals that join it
to the gate so far, found seven gates of the routed top over a ratio of 220 (five inside capture SRAMs, one behind
a slice output, one at a lane register), where their metal up to Metal3 is long (``runs/antenna_strict.rst``). The
last stage of the top puts a ``sg13g2_antennanp`` on five of their pins and a ``sg13g2_buf_2`` in front of three SRAM
address pins, legalizes the new cells alone and routes their nets again
(``flow/phase_detector/antenna_repair.tcl``). A diode cannot stand within an SRAM's halo, and on three address nets
it joined the gate only from Metal4 up, hence the repeaters, which leave each pin a short net of its own. The pin
lists belong to the layout of run top_lanes_route_24 and stop the stage if a pin is gone. The deck is not part of
the flow, since it takes 20 minutes on the top's GDS, so a changed layout needs the deck run again by hand. The loop-port padding keeps each port's net and its name, but the net of ``scan_out[16]`` leaves placement as
``scan_out[16]12453``, which the written netlist joins to its pin by an assign, so after the ECO the top's pins get
their own names back on their nets (``flow/phase_detector/port_names.tcl``). Sign-off and the top's views read that
database. Every signal port meets a buffer of
its own, inserted at placement by ``buffer_ports``, so the level above sees a known drive and load at each pin.

Loop-port padding
-----------------

The loop-port outputs get their hold padding in a stage of its own after the top's clock tree, so that hold repair
leaves them alone and the hold table finds the cells by their prefix (``loop_pad_N``). The floorplan note derives
the window that each output must meet and the ratio that the padding needs. The stage works on both ends of that
window at once, as ``make loop-window`` counts them: output hold at the fast corner with the registers 0.3 ns early
and output setup at the slow corner with them 0.3 ns late.

- Each output register's other loads (its enable mux and the next scan flop) go behind one ``sg13g2_buf_2`` at the
  register (``loop_split_N``), so the register drives only the port path. On the placed top its Q net had carried
  up to 157 fF.
- The candidate cells are timed from the kit's Liberty at both corners by ``padding_cells.tcl`` (OpenSTA), each in a
  chain of its own kind ending on the port buffer, and an inverter counts as a pair.
- Each output gets the mix of cells that brings both ends to 0.1 ns with the least area, or failing that, the mix
  whose worse end is best, within 90 um2 an output. Each cell is charged with a wire to the next one.
- The chain goes between the register and the port buffer, so the port buffer keeps driving the pin and the pin's
  net keeps the port's name. The stage fails if any loop-port pin ends on a net of another name.
- Each padding cell is put on the nearest free site to the line from its register to its port buffer and held
  there, and the other cells are legalized around it. Legalized with the rest, the cells of one chain had stood up
  to 150 um apart, with 10 to 50 fF between them.
- After legalization every output still under 0.1 ns at either end is sized again from its measured ends, with the
  wire per cell that its own chain showed, in rounds of up to three added or swapped cells. Cells are never taken
  out, since the timer crashed on a later query after ``dbInst_destroy``.
- The padding and split buffers stay fixed, and each output's register and port buffer are fixed too, because the
  legalization in hold repair had otherwise moved them and cost 0.18 ns at the setup end. The padding is also set
  dont_touch. The split buffers are not, since hold repair stopped (RSZ-3009) on a register whose every load was.

Inputs take padding by the same rule, capped at 0.3 ns of slow-corner delay.

The padding is sized on placement estimates, and the routed wires move each end by a few tens of picoseconds, so
the top's ECO sizes it again at the start of each round, before any other change and before the incremental
router starts. Every net there reads its extracted wires, and a swapped cell's nets keep them, so each candidate
swap is timed in the session and undone. On the final layout of run top_lanes_route_22, putting two buffers of
``loop_phase[33]``'s chain back to ``sg13g2_buf_2`` read exactly the ends that the third round had measured before
it swapped them (0.051 and 0.012 ns). Every output whose worse end is under 0.03 ns gets up to four swaps, one
padding cell at a time, each the swap to another master of the cell's kind (the delay cells and non-inverting
buffers, or the inverters) that gains most on the worse end. Two earlier ways of judging a swap misled. In run
top_lanes_route_21 the swaps were timed late in the session, after setup repair and with the incremental router
running, where a swapped cell's nets read without their wires. In run top_lanes_route_22 they were judged by the
cells' delays in chains of their own kind, which miss the wire that a weaker buffer drives (0.073 ns on
``loop_phase[33]``). The east band is nearly full, so a cell keeps its sites where it can, and a wider master takes
the free sites beside it or the nearest free sites within 5 um in its own row or the rows above and below, whose
few um of new wire the trial does not see. In a first version, which let the legalizer place the wider cells among
the locked ones, one cell moved 130 um.

An output still short at either end after the swaps gets one padding cell moved onto free sites up to 40 um away,
west of the band where the rows have room, with the master of its kind that does best there. A move that far
changes the cell's wires, so the trials run in a session of their own (``flow/phase_detector/padding_far.tcl``,
started by the ECO on a copy of its database). Each trial is judged by the change in the window ends that placement
estimates of the whole layout show, added to the ends on the extracted wires, and the ECO's own session keeps its
extracted wires for the repairs that follow. On run top_lanes_route_23, ``loop_amplitude[43]`` was 0.017 ns short
at the hold end with 0.27 ns to spare at the setup end. Its chain (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_1``) had no swap on its own sites that met both ends, and no free sites
within 20 um.

Scan
----

The flops are swapped for their scan twins by an odb script in the floorplan stage (``flow/common/scan_swap.tcl``),
ahead of the power grid, because ``scan_replace`` crashes on IHP once the grid exists. Each new flop gets SCE from
``scan_en``. After global placement ``flow/common/scan_stitch.tcl`` traces every flop's clock back through
buffers, clock gates and the functional leg of the clock muxes to its clock port, and stitches the flops of one
clock port into its chains. Each clock's flops are split into bands from west to east, one per chain, and ordered
in 20 um rows from south to north, east and west in turn, so that each chain ends near the north edge. A chain
never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains (scan_in and scan_out bits)
   * - slice
     - clk_dsp
     - 0, 1, 2
   * - slice
     - clk_adc
     - 3
   * - top
     - clk_dsp
     - 16, 17, 18
   * - top
     - clk_fab
     - 19

Constraints
-----------

Each level has one SDC per mode, ``constraints/<level>.func.sdc`` and ``<level>.shift.sdc``. Clocks,
uncertainties, derates, drivers and loads are as the specification gives them. Port budgets on clk_dsp and clk_fab
are written with ``at_mean_arrival``, so that after the clock tree they count from the mean clock arrival at the
registers. ADC inputs are counted from the clk_adc pin, since that clock is forwarded with the data.

The exceptions are few and each has its reason beside it:

- clk_adc to clk_dsp and back (slice): set_max_delay of one clk_dsp period with ``-ignore_clock_latency``, and hold
  cut, at the pins that capture a crossing: the first stages of the four pointer, error and running synchronizers,
  the FIFO's read register, and the clear pins of the clk_adc release synchronizer that rst_dsp_n drives. Any other
  path between the two clocks is timed as synchronous. Flat timing adds the same pins for every slice.
- clk_dsp to clk_adcN (top): the same bound and hold cut from the register that drives the slices' rst_dsp_n pins,
  found from those pins, to clk_adc only. The pins' clk_dsp check stays synchronous.
- Reset pins: set_max_delay of 7.5 ns and hold cut, since they are asynchronous and enter through synchronizers.
- clk_fab and clk_dsp are timed as synchronous, with no exception.
- Case analysis sets test_mode and scan_en to 0 in func and to 1 in shift, and holds the reset pins inactive in
  shift.

In shift mode the top has one scan_clk on its scan_clk pin. The slice has scan_clk on clk_dsp and ``scan_clk_adc``
on clk_adc, the same 40 ns clock with its edges 1.35 ns later. The offset is the difference between the slice's two
built trees (run slice_cts_3): clk_dsp reaches the slice's registers 1.83 to 2.12 ns after its pin, clk_adc reaches
its flops 0.56 to 0.68 ns after its pin. The top therefore brings scan_clk to each slice's clk_adc pin 1.35 ns after
its clk_dsp pin, so that both trees end together. The first plan took 0.3 ns from a planned 1.2 ns slice tree, and
with it the clk_adc flops fed the clk_dsp synchronizers' first stages about 1 ns early, which failed shift-mode
hold by 0.23 ns at 17 endpoints.

Slice port budgets
------------------

The slice's north ports meet top logic in the north strip. Both ends are clocked at about the same mean arrival
(4.0 ns), so a budget is a share of the 7.5 ns period. The top side of each path is its register's clock-to-output
(0.45 ns at the slow corner for a scan flop with a load), the wire across the strip at about 0.45 ns/mm for a
repeated Metal5 route at the slow corner, and the setup of the register or SRAM at the far end. The distances come
from the top floorplan: the register bridge is at the die centre, the engine east of it, the loop port at the east
end and each capture SRAM right above its slice.

.. list-table::
   :header-rows: 1

   * - ports
     - far end in the top
     - longest route
     - top side
     - budget at the slice
   * - ``cfg_*`` and ``table_*`` inputs, ``setpoint_phase``, ``rst_dsp_n``
     - bridge, engine and loop port registers
     - about 2.0 mm (engine to slice 0)
     - 0.45 + 0.9 ns = 1.35 ns
     - input 2.5 ns max, 0.1 ns min
   * - ``result_*``, ``capture_phase``
     - loop-port registers, capture SRAM
     - 2.9 mm (slice 0 to the loop port)
     - 1.3 ns of wire, 0.4 ns of setup, 0.225 ns of uncertainty
     - output 5.5 ns max, 0.0 ns min
   * - ``cfg_rdata``, ``table_rdata``, ``status_*``
     - lane N's register station and sequencer
     - about 2.0 mm
     - 0.9 ns of wire and setup in the 4.5 ns
     - output 4.5 ns max, 0.0 ns min
   * - ``adc_*``
     - ADC pins in the south strip
     - 15 um
     - input buffer and clock mux, each up to 0.3 ns
     - input 4.8 ns max, 0.7 ns min against the clk_adc pin

The input budget leaves the slice 4.8 ns after uncertainty, so every north input is registered or decoded within
the slice's north rows. The result outputs leave the slice 1.8 ns, which is the clock-to-output of a register at
the north pins and its port buffer. The ADC budget widens the specification's 1.0 to 4.5 ns by 0.3 ns at each end
for the top's input buffer and clock mux, which may differ by that much between data and clock. The same budgets
stand in ``signoff/phase_slice.toml`` as ``[[timing.port]]`` entries, so that sign-off holds the slice to them.

The wire delay per millimetre is an estimate from the kit's buffer delays and the platform's RC. It is to be
checked against the placed top's slice-to-loop-port paths, and the budgets moved if it differs.

Release 1.5 top
---------------

Release 1.5's top is laid out by a new run of the top's flow, with the same scripts and settings as release 1.4's,
on the synthesized netlist of the patched RTL (``make eco-synth``, the patches of ``eco/`` applied to a copy in
``build/eco1/src``). ``make eco1-layout`` runs the top's stages in a make of their own whose top folder is
``build/eco1/phase_detector``, from synthesis to GDS. Each stage there keeps its database and a stamp of its own,
and release 1.4's top in ``build/phase_detector`` stays as it is. The slice is release 1.4's, and both releases place
the same routed slice.

The clock-tree stage reads one settings file of release 1.5's own, ``flow/phase_detector/tree_release15.tcl``
(``TREE_SETTINGS``), and release 1.4's tree runs without it as before:

- each capture SRAM port is tapped at the mean arrival of the flops that drive it less the 0.25 ns lead, not at the
  mean of all clk_dsp registers. In run top15_route_1 lane 2's flops sat 0.2 ns after the block's mean, and its
  SRAM clock pins led them by up to 0.455 ns against the plan's 0.4 ns,
- every loop-port register whose late clock arrival at this stage is under 4.08 ns gets a ``sg13g2_buf_2`` of its
  own in front of its clock pin, twice at most. The routed wires and OCV bring the midpoint of early and late
  arrival, which the window of 4.0 +/- 0.3 ns counts, about 0.3 ns under this stage's figure, and run
  top15_route_1 ended at 3.653 ns with none.

The ECO rounds read a settings file of release 1.5's own, ``flow/phase_detector/eco_release15.tcl``
(``ECO_SETTINGS``), and release 1.4's rounds run without it. It sets the loop-port clock trim of the first round to
3.75 and 3.80 ns: ``flow/phase_detector/loop_clock.tcl`` reads the midpoint of each loop-port register's early and
late clk_dsp arrival on the routed layout and its extraction, in a session of the slow corner alone as flat timing
does, and the registers under 3.75 ns on one clock net go behind a buffer of their own (``loop_clock_N``,
``sg13g2_buf_2`` for one or two registers, ``sg13g2_buf_4`` for more), stage by stage, until the group's earliest
midpoint reaches 3.80 ns. The round then puts the same buffers into its own database. The loop-port window counts
from each register's own clock and does not move with it; the registers' hold is repaired with the round's other
misses. With the tree stage's floor alone, run top15_route_3's routed loop-port registers stood at 3.647 to 3.89 ns
on the route stage's extraction, 67 of 152 under 3.75 ns on 13 clock nets; with the trim (run top15_route_5, 14
buffers) flat timing reads them at 3.771 to 3.918 ns.

The antenna stage after the ECO rounds puts diodes and repeaters at pins that the stricter antenna deck found over
a ratio of 220 in one layout's GDS (run record "Stricter antenna deck on release 1.2"), and the lists belong to
that layout. Release 1.5's stage reads its own lists from ``flow/phase_detector/antenna_release15.tcl``
(``ANTENNA_SETTINGS``): the deck on the GDS of run top15_route_5, which still carried release 1.4's lists, found
five gates over 220, and ``scripts/antenna_gates.py`` named the pins behind them (four capture SRAM address pins,
found by probing the kit's SRAM layout, and slice 1's ``cfg_address[5]``). Each gets a repeater and a short net.

The functional ECO stages that changed release 1.4's routed top in place (``flow/eco1/``, with their make file and the
generator of their ``[frozen]`` table) are not part of the build or of CI. They run at commit 6810b8e, and
``runs/eco1.rst`` gives their runs.

Own checks of release 1.5
-------------------------

Every own check of the top runs again on release 1.5's top. Each ``eco1-*`` target calls the check's own make target
in the make of that layout, so every input that follows the top's folder comes from ``build/eco1/phase_detector``,
and writes to ``build/checks_eco1/`` (scan shift to ``build/scan_shift_eco1/``, the hand-off to
``build/handoff_eco1/``). Release 1.4's results in ``build/checks/`` stay as they are. The slice's own checks are
release 1.4's steps.

.. list-table::
   :header-rows: 1

   * - make target
     - calls
     - reads
   * - ``eco1-targets``
     - ``targets``
     - the floorplan and placed databases of release 1.5's top
   * - ``eco1-hold-table``
     - ``hold-table``
     - its ``final.odb``
   * - ``eco1-flat-timing``
     - ``flat-timing``
     - the netlist and SPEF of its sign-off run (``build/signoff/phase_detector_eco1``)
   * - ``eco1-loop-window-placed``, ``eco1-loop-window``
     - ``loop-window-placed``, ``loop-window``
     - its ``hold.odb``, and its ``final.odb`` with the SPEF of its sign-off run
   * - ``eco1-scan-shift``
     - ``scan-shift``
     - a netlist written from its ``place.odb``
   * - ``eco1-fourstate``
     - the four-state testbench
     - the patched synthesized netlist
   * - ``eco1-top-cts``, ``eco1-top-clock``
     - ``top-cts``, ``top-clock``
     - its ``cts.odb``, and its ``final.odb`` with its extraction
   * - ``eco1-handoff``
     - ``handoff``
     - its final databases, GDS and synthesis, as the integration notes describe under Release 1.5 hand-off

``make signoff`` runs release 1.5 after release 1.4's steps: ``eco1-build`` (``make eco1-layout``), ``eco1-signoff``
(``signoff run signoff/phase_detector_eco1.toml`` into ``build/signoff/phase_detector_eco1``), then the ``eco1-*``
targets above, each a step of its own in the summary. Release 1.5's sign-off reads the slice's report, so it runs
after the top's sign-off in the order of the step list, and the checks that read its netlist and SPEF follow it.
