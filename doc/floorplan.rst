Floorplan and clocking
======================

The phase detector is hardened in two levels. The slice ``phase_slice`` is hardened once and placed four times in a
row along the south side of the die, and the top ``phase_detector`` holds its own logic and the four capture SRAMs in
a strip along the north edge. Data enters at the south edge, flows north through each slice, and leaves through the
loop port at the east end of the north strip.

The sizes, delays and shares in this note are planned figures. They are derived from the cell estimates below and
from the kit's LEF and Liberty views. Measured figures are kept in the run records and the README, and
where they differ, they replace these. The slice's port budgets follow from this floorplan and are derived in
:doc:`flow`.

Slice
-----

Outline
~~~~~~~

The slice outline is set by its cell area, its two SRAMs and the 52% starting utilization. Utilization counts
standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - history SRAM, RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78 um
     - 93,181
   * - table SRAM, RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97 um
     - 96,267
   * - scan flops, about 3,000 at 64 um2
     -
     - 192,000
   * - other cells, about 15,000 near 10 um2
     -
     - 150,000
   * - cells, rounded
     -
     - 340,000
   * - cells and SRAMs
     -
     - 529,447
   * - core at 52%
     -
     - 1,018,000

The shape follows from the top. With four slices of width w in a row, 30 um channels, 25 um at the west and east
ends, a 45 um south strip, a 20 um channel and a 330 um north strip, a 2:1 die needs a slice height of
h = 2w - 325. With w x h = 1.02 mm2 this gives w = 800 um and h = 1,275 um. At that size the utilization is 51.9%.

These are the plan's figures. The first synthesis gave about 29,000 cells and 446,000 um2 of cells per slice at
every tap count from 24 to 40, far above the estimate, so the outlines were recomputed from that count by the same
rules: a slice of 879.84 x 1,417.50 um and a die of 3,628.56 x 1,814.40 um. :doc:`flow` gives the derivation, and
the README the measured utilization.

Placement
~~~~~~~~~

Both SRAMs are turned and stand along the long edges, so that the logic column between them runs the full height
of the slice. The macros have every signal pin on their bottom edge, so the orientation sets the side that the pins
face.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
     - level
   * - history SRAM
     - west edge
     - R90, pins facing east
     - beside the compensation filter
   * - table SRAM
     - east edge
     - R270, pins facing west
     - beside the CORDIC and the AM-PM corrector
   * - logic column
     - between them, 544 um wide
     -
     - south to north: capture, FIFO, demodulator, CIC, filter, CORDIC, corrector, slice registers

The cells take about 41% of the area left free by the SRAMs (830,553 um2). The spare room goes into a band of low
density beside each SRAM's pin edge, where the hold cells for the macro inputs are placed. The macros block Metal1
to Metal4, so those cells must stand in front of the pins. The read data of each SRAM goes straight into a
register placed at its pins, because the macros take 5.2 ns (1P) and 5.3 ns (2P) from clock to data at the slow
corner.

The turned macros are placed by odb with their orientation set. Their Metal4 supply pins then run across the
column, and the macro grid joins them from TopMetal1. Before the first full layout we stream one turned SRAM and run
DRC on it. If it fails, the slice is widened to take both SRAMs flat, and the outline is derived again.

Pins
~~~~

The south edge carries the 30 ADC pins (``clk_adc``, ``rst_adc_n`` and the two 14-bit samples). The north edge
carries the other 228 pins: clocks, resets, configuration bus, table port, results, captured phase, setpoint,
status and test, about 3.5 um apart over 800 um.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - um
   * - width
     - 4 x 800 slices + 3 x 30 channels + 2 x 25 at the ends
     - 3,340
   * - height
     - 45 south strip + 1,275 slices + 20 channel + 330 north strip
     - 1,670
   * - north strip
     - 136.97 capture SRAM row + about 193 logic band
     - 330

The die is 5.58 mm2. The first cut also planned the top's own region, the area outside the slice outlines and
their channels, at 52%. That region is 1,383,050 um2. The four capture SRAMs take 385,067 um2 of it, so 52% leaves
about 334,000 um2 for the top's own cells. The estimate of 10,000 cells at the slice's mean of about 19 um2 gives
about 190,000 um2, which would start the region near 42%. The outline is kept in that case, because it is set by
the slice row and the 2:1 aspect. The first synthesis count decides.

Utilization at the corrected size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives one starting utilization, 52%, and one outline for the block, so the 52% is the block's:
the standard cells and macros of every level over the block's core at the floorplan. Each slice, as a hardened
level, also starts at 52% over its own core. The figures below are measured at the floorplan stage of each level,
after the scan swap, by ``scripts/check_targets.tcl`` (release 1.3 layout).

.. list-table::
   :header-rows: 1

   * - item
     - cells and macros (um2)
     - core (um2)
     - utilization
   * - one slice, cells and its two SRAMs
     - 628,467
     - 1,220,407
     - 51.5%
   * - four slices
     - 2,513,867
     -
     -
   * - the top's own cells and the four capture SRAMs
     - 878,097
     -
     -
   * - block
     - 3,391,964
     - 6,466,532
     - 52.5%
   * - the top's own region, outside the slice row
     - 878,097
     - 1,351,285
     - 65.0%

The block starts at 52.5%, inside the target's band of 2 points, so the die of 3,628.56 x 1,814.40 um is the outline
that 52% and the 2:1 aspect give for the measured cells. The top's own region takes whatever the slice row leaves,
which is 65.0% at the floorplan and 68.6% after placement. We report it as the plan's figure, not as a target. Its
first budget of 52% was an over-constraint. A die grown until the region read 52% (about 3,720 x 1,860 um) would
put the block near 50%, and about two fifths of the new area would fall in end columns beside the slice row that no
lane can use, so the north strip would still start near 63%. A north strip at 52% would need a die of about
3,850 x 1,925 um and put the block near 46%. The region's first budget stays listed as a missed plan budget
(``signoff/pending``, key ``top-utilization``), beside the lane fences and the lane-boundary crossings, which were
also means to routability. Global routing of the top had no overflow (run top_lanes_route_14).

Placement
~~~~~~~~~

- The slices ``u_slice0`` to ``u_slice3`` stand west to east in R0, from x = 9.6 um in steps of 909.6 um, just north
  of the south strip. The channels between them are plain, with no cells.
- The south strip holds the ADC input buffers, the four clk_adc muxes (each under its slice, beside its pins) and
  the ring.
- The north strip is cut into four lanes. Lane N stands directly over slice N and is as wide as the slice pitch,
  from the middle of one channel to the next (the outer lanes end at the core). It holds everything that serves
  its slice alone: engine sequencer N with its own multiplier, register station N and capture buffer N.
- Capture SRAM N stands flat against the north edge in R0, centred on lane N, with its pins facing south into the
  lane's logic band.
- The centre (``u_centre`` with the global registers, ``u_ahb_slave`` and ``u_register_bridge``) stands between
  the capture SRAMs of lanes 1 and 2, under the north pins, from the north edge down.
- The loop-port registers (``u_loop_port``) stand in a band 80 um deep along their east pins, with nothing between
  them and the pins but their port buffers and, after the clock tree, their hold padding. The band takes the
  registers, port buffers, split buffers and padding, about 18,000 um2 along the strip's 367 um of edge. At 50 um
  deep it was full once padded, and the padding pushed 975 cells aside (``runs/top_lanes_route.rst``).

The first routed tops, with the register bank in the centre and the four sequencers on one shared multiplier,
had about 1,270 nets across the die's centre line at placement against about 1,400 horizontal tracks in the
north strip, and could not be routed inside it. With one lane per slice only the traffic planned below should
cross a lane boundary, and every boundary falls in a gap between two capture SRAMs, where the strip has its full
height.

Registers, clock gates and SRAMs belong to a lane, to the centre or to the loop port by their instance names,
and slice N belongs to lane N. Flat synthesis leaves the combinational cells without hierarchy, so a logic cell
joins the group of the registers that its outputs reach, if they all belong to one group, or else the one group
whose registers drive it. Logic that is shared both ways (about 100 cells on the lanes RTL) belongs to none.

The centre and the loop port are fenced at global placement. The centre's fence stands between the middle
capture SRAMs from the north edge down, sized for its cells at 45%. The loop-port fence is the 80 um band along
the east pins and holds only the registers; the logic in front of them is left to the placer. The lanes are not
fenced. Whole-lane fences, each covering its lane's part of the strip round its capture SRAM, were tried: they
cost about 5 ns of setup at placement and did not lower the crossings (``runs/top_lanes_place.rst``). Each
lane's logic hangs between its capture SRAM and its slice's north pins, which hold most of it in its lane, but
449 of the 3,639 lane registers stood outside their lane in run top_lanes_place_9. The fences serve the global
placer alone, and the placement stage removes them before repair and legalization.

Crossing budget
~~~~~~~~~~~~~~~

The nets across a vertical line are counted at placement over the whole height of the die. The boundary
between lanes 1 and 2 is the die's centre line. The planned traffic is:

.. list-table::
   :header-rows: 1

   * - nets
     - lanes 0 and 1
     - centre line
     - lanes 2 and 3
   * - register bus and read-data return, with abort and tag, one hop
     - 80
     - 80
     - 80
   * - results of the slices west of the line, on their way to the loop port
     - 33
     - 66
     - 99
   * - setpoint bus (slice index, phase, valid) from the east edge
     - 19
     - 19
     - 19
   * - slice scan ports from the west test pins
     - 24
     - 16
     - 8
   * - top scan chains, scan_en, test_mode
     - 10
     - 10
     - 10
   * - clocks and resets
     - 10
     - 10
     - 10
   * - AHB pins' fan-in, centre and bridge
     -
     - about 250
     -
   * - planned
     - 176
     - about 450
     - 226
   * - budget
     - 240
     - 450
     - 300

The centre's budget is the plan's, under a third of the strip's horizontal tracks. The budgets at the other two
boundaries are the planned traffic and a third more, for the logic that synthesis shares across a boundary and
for the scan links, which follow placement. ``scripts/check_crossings.tcl`` counts a net as crossing a line when
its pins stand on both sides of it, and fails over budget. It runs in CI with the floorplan targets.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
   * - south
     - ADC, 30 per slice, under that slice
     - 120
   * - north
     - clocks, resets and register port, at the centre
     - 95
   * - east
     - loop port, 133 out and 19 in, beside the north strip
     - 152
   * - west
     - test
     - 42

With each capture SRAM centred on its slice, the north pins stand in the 127 um gap between the SRAMs of slices 1
and 2, about 1.3 um apart. The loop-port pins spread over the 330 um of east edge beside the north strip, about
2.2 um apart, so that the loop-port registers sit at the pins.

The west slice's results cross about 2.9 mm of the logic band to the loop port in one cycle. They run east on
Metal5, since TopMetal1 runs north to south at the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - mux
     - insertion at the registers
     - tree
   * - ``clk_dsp``
     - north, centre
     - north centre
     - about 4.0 ns, slow corner
     - top trunk of about 2.4 ns to the slice pins (run top_cts_2), slice tree of 1.5 to 1.9 ns from an ideal edge at its pin (planned 2.8 and 1.2 ns)
   * - ``clk_fab``
     - north, beside clk_dsp
     - north centre
     - about 4.0 ns
     - a copy of the clk_dsp trunk (same cells and length, routed beside it)
   * - ``clk_adcN``
     - south, under slice N
     - south strip, beside the pin
     - at most 1.2 ns to the capture registers
     - short tree in the slice's south end
   * - ``scan_clk``
     - north, beside clk_dsp
     - scan leg of all six muxes
     - about 4.0 ns at every flop
     - into the north muxes, and a branch to each clk_adc mux built to the clk_dsp trunk's delay

The loop-port registers must see clk_dsp at 4.0 ns plus or minus 0.3 ns, and the skew across the block must stay
within 0.8 ns. So the whole clk_dsp tree is built to about 4.0 ns, not to its shortest. The extra delay sits at the
root in the top, where every sink shares it, so it adds no skew. That leaves 1.1 ns under the 5.1 ns insertion limit.

clk_fab and clk_dsp enter on separate pins, so their trees share no path, and OCV counts on both. Building the
clk_fab tree as a copy of the clk_dsp trunk keeps the difference between them small at the register bridge, which
is the only place they meet.

clk_adcN is kept short because the ADC data may change 1.0 ns after the clk_adcN edge at the pin. Every bit of
insertion beyond the input path's own delay has to be made up by hold cells at the capture registers.

In shift mode scan_clk reaches every flop through the muxes. Its branch to each clk_adc mux is built to the clk_dsp
trunk's delay plus the difference of the slice's two trees, so every flop of the block sees scan_clk at about
4.0 ns, within the same skew limits as in func mode. The top builds that leg to reach each slice's clk_adc pin
1.38 to 1.49 ns after its clk_dsp pin at the slow corner (run top_cts_2). The slice's shift constraints model the
leg as source latency on clk_adc, measured on the built trees in a session with one corner.

Skew
~~~~

.. list-table::
   :header-rows: 1

   * - scope
     - aim
     - limit
   * - within a slice
     - 0.3 ns
     - 0.6 ns
   * - across the block
     - 0.5 ns
     - 0.8 ns
   * - loop-port registers against 4.0 ns
     - 
     - plus or minus 0.3 ns

We aim well inside the limits, because every 0.1 ns of skew costs scan and crossing hold cells. The limits apply to
flops and SRAM clock pins alike, and in both modes.

SRAM clock pins are taken from the tree ahead of its last levels, so that they see the clock up to 0.4 ns before the
flops that drive them. That lowers the macros' input hold need (0.85 ns on the address and 1.05 ns on the data at
the slow corner) and adds the same time to the read path. Note that the lead adds to the flop spread. With the
0.3 ns aim, a lead of 0.4 ns ahead of the earliest flops would reach 0.7 ns, so the lead is limited to keep the
SRAM pins within 0.6 ns of the latest flop in the slice, and within 0.8 ns across the block.

Clock gates on ``sg13g2_slgcp_1`` (``clock_gate`` wrapper) stop the CORDIC, the filter datapath, the CIC combs, the
engine's arithmetic and the register stations when idle. Each engine sequencer has 14 gates, one for each group of
registers that load together, and the top holds 60 gates in all. Their test enable is ``scan_en``, so every gate is open in
shift mode.

The kit's fanout limit of 8 binds clock buffers too. After the tree is built, any clock net with more than eight loads
has them split into groups of at most eight, each behind its own ``sg13g2_buf_16``. The tree builder had hung
16 buffers on the root of lane 0's polynomial clock, whose 72 registers lie within 160 um (run top_lanes_route_12).

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - grid
     - supply pins
     - static IR-drop share
   * - slice
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 straps, macro grid to the SRAMs' Metal4 supply pins
     - its TopMetal1 straps
     - 1.5%
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps over the whole die, joined to the slices' TopMetal1 straps
     - TopMetal2
     - 1.5%

The 3% static IR-drop limit per rail is shared between the levels, since their drops add. Each level is analysed
from its own supply pins.

Hold budget
-----------

Hold-fixing cells must stay under 8% of the standard-cell area at each level. We plan these shares:

.. list-table::
   :header-rows: 1

   * - cause
     - slice
     - top
     - source of the need
   * - SRAM pins
     - 1.5%
     - 1.5%
     - macro input hold, partly met by the early SRAM clock
   * - scan
     - 1.5%
     - 1%
     - shift paths at the fast corner, within one tree's chain
   * - clk_fab crossings
     -
     - 1%
     - register bridge, two trees under OCV
   * - loop port
     -
     - 2.5%
     - output padding for the early register clock
   * - ADC capture
     - 0.5%
     -
     - late clk_adcN against data that changes 1.0 ns after the edge
   * - other
     - 1%
     - 1%
     -
   * - total
     - 4.5%
     - 7%
     -

Hold repair runs as its own stage, with its own cell list and instance prefix, and the loop-port padding is placed by
a script with another prefix. The hold table is then built from each routed database by tracing every hold cell to
the endpoints that it pads.

Loop-port budget
----------------

The controller sits across the die and its loop has no spare register stage, so 4.9 ns of the 7.5 ns period lies
outside the block, in each direction. Budgets are quoted from the clock at the controller's registers, which the
chip's tree reaches at 4.0 ns, while our loop-port registers see clk_dsp anywhere from 3.7 to 4.3 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - ns
   * - inside the block, mean register clock
     - 7.5 - 4.9
     - 2.6
   * - output setup, registers late, slow corner
     - 2.6 - 0.225 uncertainty - 0.3 late
     - 2.075
   * - output hold need, mean register clock
     - 0.3 + 0.05 uncertainty
     - 0.35
   * - output hold need, registers early
     - 0.35 + 0.3 early
     - 0.65
   * - scan flop and port buffer, fast corner
     -
     - about 0.22
   * - output padding at the fast corner
     - 0.65 - 0.22
     - at least 0.43
   * - input setup, registers early, slow corner
     - 2.6 - 0.225 uncertainty - 0.3 early, less the register's setup
     - under 2.075
   * - input padding cap, slow corner
     -
     - about 0.3

The loop-port registers sit at the east edge, with nothing between them and the pins but the hold padding and the
port buffer. With the 5% OCV derates each output needs at least 0.684 ns from its register's clock to the pin at
the fast corner with the registers early, and at most 1.976 ns at the slow corner with them late. The register
and the port buffer take about 0.22 ns and 0.60 ns, so the padding must give at least 0.46 ns fast and at most
1.38 ns slow, a slow-to-fast ratio of 2.97. A padding of ratio R, sized so that both ends are equal, leaves
(1.38 - 0.46 R) / (1 + R) at each end. The cells are therefore chosen by their ratio, measured from the kit's
Liberty at both corners with the derates:

.. list-table::
   :header-rows: 1

   * - padding unit
     - fast (ns)
     - slow (ns)
     - ratio
     - area (um2)
     - margin at each end (ns)
   * - two ``sg13g2_inv_2``
     - 0.034
     - 0.079
     - 2.34
     - 14.5
     - 0.09
   * - two ``sg13g2_inv_1``
     - 0.035
     - 0.085
     - 2.39
     - 10.9
     - 0.08
   * - ``sg13g2_buf_1``
     - 0.036
     - 0.093
     - 2.60
     - 7.3
     - 0.05
   * - ``sg13g2_dlygate4sd3_1``
     - 0.231
     - 0.620
     - 2.69
     - 16.3
     - 0.03
   * - ``sg13g2_dlygate4sd1_1``
     - 0.075
     - 0.227
     - 3.04
     - 14.5
     - none

Each unit is timed in a chain of its own kind ending on the port buffer. Every wire between padding cells adds
delay at about the driving cell's ratio or worse, so inverter pairs pay for their ratio with twice the cells, and
the chains must stay short and close to the pins. The padding is sized for each output from its own delays at
both ends (:doc:`flow`). We aim at 0.1 ns at both ends on the placed top, which the table shows to be within reach
only for short wires.

The inputs need almost no padding. Their data changes at least 0.3 ns after the controller's edge, so with our
registers 0.3 ns late the path from the pin must cover only the 50 ps of hold uncertainty and the register's hold
time, which is about what the input buffer and its wire give. Input padding is capped by its slow-corner delay, about 0.3 ns, so that it cannot take the input setup with the
registers early.

The figures of the first table leave out OCV, which sign-off applies. Outputs carry 20 fF, and every input is
driven by ``sg13g2_buf_2``.

Latency budget
--------------

The laser lock allows 8 clk_dsp cycles from a CORDIC result to the loop-port register. We use 5.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - CORDIC result
     - slice
   * - 1
     - table address
     - slice
   * - 2
     - table read data, at the SRAM pins
     - slice
   * - 3
     - interpolation product
     - slice
   * - 4
     - slice result registers
     - slice
   * - 5
     - loop-port output registers
     - top

Each SRAM read, the filter's 18 x 18 multiply-accumulate and the crossing from the slice results to the loop port
are planned as one stage each. At the slow corner a stage has about 6.6 ns of logic after uncertainty, OCV and setup.
The three spare cycles are kept for one repeater register in the north strip, should the west slice's 2.9 mm route
miss its cycle. Nothing else may be added on this path, because the fixed latency keeps it from being pipelined
across the block.
