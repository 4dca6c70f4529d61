Hand-off views and make signoff
===============================

``make handoff`` writes each routed level's views with ``flow/common/views.tcl`` (OpenROAD, 4 threads), one corner a
session, and gathers them with the GDS, both netlists, the SDCs, the hold table and the run records under
``build/handoff/``. Each level's files are then read back by the tools that will use them
(``scripts/handoff_physical.tcl`` in OpenROAD, ``scripts/handoff_timing.tcl`` in OpenSTA), and the slice's Liberty
is timed against its flat netlist (``scripts/view_against_flat.tcl``). ``make handoff-slice`` and ``make
handoff-top`` do one level each. ``make signoff`` builds both levels to GDS, runs the signoff command on the slice
and then on the top, the own checks and the hand-off, and prints a summary. The rules are in ``mk/handoff.mk``.
Runs handoff_views_1 and handoff_views_2 used routed slices copied into a build folder of our own; no routed top
existed on the machine for either.

Run handoff_views_1 (routed slice)
----------------------------------

Extraction with the platform's rules found every loaded net::

   [INFO RCX-0040] Final 165535 rc segments
   [INFO RCX-0045] Extract 37518 nets, 203053 rsegs, 203053 caps, 277204 ccs
   Found 125 unannotated drivers.

The 125 unannotated drivers are the clock tree's dummy loads (``clkload0`` to ``clkload124``), whose outputs drive
nothing. Each corner took about 30 s, the three together 84 s. The SPEF is the same as the one that the route stage
writes, apart from its date line, and the same at every corner, because the platform has one rules file with a
single model. Timing on it, one corner a session in func mode: setup WNS +0.434 ns and TNS 0 at the slow corner,
hold WNS +0.029 ns at the fast corner. The power netlist holds the 53,485 fill cells that the other leaves out, and
both hold the 117 antenna diodes.

The slice's next routed database, with its port buffers, went through the same way: 37,892 nets extracted, 79
unannotated drivers, all of them dummy loads, and 59 s for the three corners.

The clock-to-output of ``result_valid`` (rising, 1 fF load) shows why each view is written alone and without a
driver on the clock ports:

.. list-table::
   :header-rows: 1

   * - fast view written
     - clock-to-output (ns)
   * - alone, no driver on the clock ports (as handed over)
     - 0.716
   * - alone, ``sg13g2_buf_2`` on the clock ports as in the SDC
     - 0.860
   * - with the slow corner loaded too (``-scene fast``)
     - 1.616
   * - slow view, for comparison
     - 1.529

With both corners loaded, ``write_timing_model`` also stops without ``-scene`` (STA-0103).

Two other ways of writing the fast view were tried on the next routed database, where the view as handed over
gives 0.830 ns. ``set_drive 0`` on the clock ports after the SDC gave 0.955 ns, so the SDC's driving cell stays
in the view. Without ``::clock_tree_built`` the SDC leaves the clocks
ideal, and the view gave 0.208 ns, the tree's insertion missing.

The slow view gives ``result_valid`` 1.545 ns (falling, 1 fF) where ``report_checks`` gives 1.627 ns for the same
path in the same session, derates at 1.0. The view's table matches the path once the output net's own 18 fF of
wire and pin are added to the index, so the model leaves the port net's load out of its arcs and reads about
0.08 ns early at the slow corner. The views carry no derate (1.540 ns with the SDC's 5%). Flat timing is not
affected, since it reads the netlists and SPEF. Run handoff_views_2 found more behind the views' error and
measures every table again.

Checks seen to fail
-------------------

- The script without its ``set_driving_cell`` wrapper, on the slice SDC without ``TIMING_VIEWS``:
  ``error: clock port clk_dsp has a driving cell in the views' constraints``, exit 1.
- The slice's hold-stage database, which has no wires: ``[WARNING RCX-0107] Nothing is extracted out of 37295
  nets!`` and ``error: nothing was extracted from .../hold.odb``, exit 1. With placement estimates and no SPEF,
  ``make handoff`` stopped at the copy (``cp: cannot stat '.../phase_slice_slow.spef'``).

Top and make signoff
--------------------

On the placed top with placement estimates (``PARASITICS=placement``) the script wrote every view. The LEF blocks
Metal1 to TopMetal2 and has the TopMetal2 straps as supply pins, and the constraints as read keep ``sg13g2_buf_2``
on 216 inputs and on none of the six clock ports. ``make handoff`` then wrote both folders, the checksum lists, the
hold table and the run records.

The first trial of ``make signoff`` ran the real routing in our build folder, because its sub-makes read the
default Makefile and not the one that included the stand-in targets. They now name the makefile that was read
first. With stand-in route targets and a stand-in signoff command (FAIL for the slice, OPEN for the top) the
summary read::

   slice-build        pass           0 s
   slice-signoff      FAIL           0 s  SIGNOFF FAIL
   top-build          pass           0 s
   top-signoff        pass           0 s  SIGNOFF OPEN
   hold-table         FAIL           4 s
   flat-timing        pass           0 s
   loop-window        FAIL           0 s
   top-cts            pass           0 s
   missing-check      FAIL           0 s
   handoff            pass          52 s
   make signoff: FAIL

With a failing slice route, every later step read ``not run`` and the make failed.

Run handoff_views_2 (routed slice)
----------------------------------

The slice was rebuilt on this machine from the committed flow to its final layout and GDS (its stage report:
``final: ... setup WNS 0.151 ns TNS 0.00 ns (slow), hold WNS 0.014 ns (fast)``), copied into our build folder,
and ``make handoff-slice THREADS=4`` wrote its views and hand-off and read them back. In the copied folder make
began to rebuild the slice's floorplan and power grid although no slice stamp had changed (the fault in the README's
open items). The run was stopped, and the runs below pass ``-o`` for every slice stage file.

Antenna values at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/antenna_pins.tcl`` gives every signal pin of the abstract the gate area and driver diffusion of the
cells on its net, from the kit's LEF values, and the net's metal by layer::

   antenna data: 131 pins with gate area, 120 with diffusion area, 7 with both

   PIN cfg_wdata[0]
     ANTENNAPARTIALMETALAREA 2.6640 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 0.9040 LAYER Metal3 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
       ANTENNAMAXAREACAR 14.7427 LAYER Metal2 ;

The seven pins with both are inputs on which the slice's own router placed diodes. The antenna test
(``tests/antenna/slice_pins.tcl``) places the abstract with two top nets of 1,000 um on Metal2, one on a bare input
and one from an output to a ``sg13g2_buf_1`` input, and runs ``check_antennas``:

.. list-table::
   :header-rows: 1

   * - LEF
     - input net
     - output net
   * - hand-off LEF
     - ``pass: 1,000 um on cfg_address[0] violates the rule against the gate behind the pin``
     - ``pass: ... protected by the driver behind the pin``
   * - abstract without antenna values (as before)
     - ``FAIL: ... reads no antenna violation, so the gate behind the pin is not seen``
     - ``FAIL: ... violates the rule, so the driver behind the pin is not seen``

OpenROAD's checker reads ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` of a macro pin and nothing else: on a
hand-edited abstract, ``ANTENNAPARTIALMETALAREA 20`` and ``ANTENNAMAXAREACAR 150`` on an input with a 150 um top net
(ratio 149.74) left the net clean. The two values are written for other tools. With the gate and diffusion of the
slice pins known, the top's stage ``slice_antennas`` (a diode beside every slice input and every gate that a slice
drives) is removed, and the ECO's antenna repair ahead of its router call covers the slice nets like any other.
The top has not been routed this way yet.

The slice's views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/view_against_flat.tcl`` times the slice's flat netlist with its SPEF in one OpenSTA session and its
Liberty view under a wrapper in another, both as the top times the slice (clock pins driven by the top's trunk
buffer ``sg13g2_buf_8``, 5% derates, ``sg13g2_buf_2`` on the data inputs, 10 fF on the outputs, 50 ps of hold
uncertainty), and compares every port: earliest and latest arrival at each output, hold and setup slack from each
input. The views that the old script wrote from the same final database were off by these causes, largest first:

- ``write_timing_model`` builds every clock-to-output arc from the latest path, also in the fast view. At the fast
  corner the top then times hold on the slice's latest arrival.
- Its input hold constraints came out short by up to 0.159 ns of slack at the fast corner (``table_wdata[29]``).
  Which paths the model took for them was not traced.
- The views were written with an ideal clock edge. The top's trunk buffer gives the slice's clock pins 0.028 ns of
  slew at the fast corner and 0.111 ns at the slow one, which slows the first clock stages.
- Each view's SPEF was extracted at nominal capacitance, where sign-off and the flow's extraction stage take the fast
  corner at 0.88 and the slow at 1.12 times it.
- The arcs leave out the output net's own load (run handoff_views_1).

``flow/common/view_timing.tcl`` now measures every table of the written Liberty again in the view's own session,
on the routed netlist and the corner's scaled SPEF: the clock ports driven by ``sg13g2_buf_8``, times counted
from the clock's arrival behind the pin, clock-to-output without derates (the top derates the arc) at each of the
table's seven load points, from the earliest path in the fast view and the latest in the slow and typical ones,
and setup and hold with the slice's derates. The view script reads the SDC's input delays without their
reference pin, so that no reconvergence credit on the slice's own tree enters a hold constraint, and the
constraints count from the first pin behind the input, since OpenSTA keeps a driving cell's delay on the net. At the fast corner (ns, flat against the view,
as the top times them)::

   port              flat early  before  after    |  input hold slack  flat    before  after
   result_valid      0.792       0.838   0.784    |  table_wdata[29]   -0.427  -0.268  -0.415
   result_phase[0]   0.781       0.827   0.776    |  cfg_wdata[0]      -0.487  -0.445  -0.470
   cfg_rdata[0]      0.862       0.917   0.855    |  cfg_address[3]    -0.362  -0.300  -0.346
   table_rdata[27]   1.103       1.180   1.096    |
   status_adc_reset  0.924       0.995   0.916    |

and at the slow corner::

   port              flat late   before  after    |  input setup slack flat    before  after
   result_valid      2.087       2.014   2.096    |  table_wdata[29]   6.407   6.373   6.410
   result_phase[0]   2.045       1.979   2.061    |  cfg_wdata[0]      7.426   7.540   7.420
   cfg_rdata[0]      2.314       2.246   2.325    |  cfg_address[3]    4.606   5.030   4.599
   table_rdata[27]   3.199       3.033   3.206    |
   status_adc_reset  2.742       2.633   2.753    |

The hold slack figures are those of the slice taken alone with the top's constraints. Over all ports, the views'
optimism against flat in ns, with the worst port:

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - outputs, early end
     - outputs, late end
     - inputs, hold
     - inputs, setup
   * - fast
     - before
     - 0.076 (``table_rdata[27]``)
     - 0
     - 0.159 (``table_wdata[29]``)
     - 0.083
   * - fast
     - after
     - 0.005 (``scan_out[3]``)
     - 0.074, not judged
     - 0.018 (``table_enable``)
     - 0, not judged
   * - slow
     - before
     - 0.007
     - 0.165 (``table_rdata[27]``)
     - 0.294
     - 0.424 (``cfg_address[3]``)
   * - slow
     - after
     - 0.087, not judged
     - 0.005 (``cfg_rdata[5]``)
     - 0.013, not judged
     - 0.002 (``table_wdata[29]``)
   * - typical
     - after
     - 0.053, not judged
     - 0.010 (``capture_phase[15]``)
     - 0.015, not judged
     - 0

The check judges the fast view at the early end and at input hold, and the slow and typical views at the late end
and at input setup, with a limit of 0.020 ns. What stays at input hold (0.018 ns) is the clock pin: the view
models it as a lumped capacitance, where the netlist has the port net's resistance, so the trunk buffer's delay into
it differs. The 55 ps hold misses of the top's flat timing (run top_eco_6) are within the old fast view's error,
but their paths were not read, since no routed top is on this machine.

A single Liberty table serves both the early and the late end. Even without derates OpenSTA's earliest and latest
arrival of one path differ (``result_valid`` falling at the slow corner: 1.937 and 1.973 ns), and combinational
outputs (``status_*``) have several paths. So the slow view is optimistic for hold at the slow corner, by up to
0.087 ns (``status_adc_reset``) and about 0.04 ns on registered outputs, and the fast view for setup at the fast
corner, by up to 0.074 ns. Hold at the slow corner is judged by flat timing.

Read-back
~~~~~~~~~

``make handoff-slice`` ended with every view read back::

   handoff phase_slice: LEF phase_slice, 258 signal and 2 supply pins, 879.84 x 1417.50 um, gate area at 138 pins, diffusion at 127
   handoff phase_slice: Liberty phase_slice_fast, 260 ports, 394 timing groups
   handoff phase_slice slow: phase_slice.synth.v linked, 36697 cells
   handoff phase_slice slow: phase_slice.pg.v linked, 91170 cells
   handoff phase_slice slow func: setup WNS 0.151 ns, hold WNS -0.006 ns, 2 clocks
   handoff phase_slice typ func: setup WNS 1.308 ns, hold WNS 0.055 ns, 2 clocks
   handoff phase_slice fast func: setup WNS 1.482 ns, hold WNS 0.031 ns, 2 clocks
   handoff phase_slice slow shift: setup WNS 24.275 ns, hold WNS 0.122 ns, 2 clocks
   view fast: within 0.020 ns of flat at every port

A last ``make handoff-slice`` with the scripts as committed wrote the views again and read them back in 7 min 31 s
on 4 threads, with the same figures.

The slice SDC's own figures on the handed-off netlist and SPEF read a hold miss of 6 ps at the slow corner in func
mode. Its path was not read. The slow SPEF is now scaled by 1.12 as sign-off's is, and the rebuilt slice's
sign-off was not run here.

Top read-back on the placed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no routed top, the top was placed in our build folder (``make top-place``, against the slice views above)
and its views were written from ``place.odb`` with placement estimates and ideal clocks, one corner a session. The
read-back scripts then ran on a folder put together by hand as ``mk/handoff.mk`` does, without the GDS::

   antenna data: no gate behind 1 inputs: {ahb_htrans[0]}
   antenna data: 221 pins with gate area, 187 with diffusion area, 0 with both
   handoff phase_detector: LEF phase_detector, 409 signal and 2 supply pins, 3628.56 x 1814.40 um, gate area at 221 pins, diffusion at 187
   handoff phase_detector: Liberty phase_detector_fast, 411 ports, 621 timing groups
   handoff phase_detector slow: phase_detector.synth.v linked, 23814 cells
   handoff phase_detector slow: phase_detector.pg.v linked, 29188 cells
   handoff phase_detector slow failed: 18 driven nets without parasitics in .../phase_detector_slow.spef, first clk_adc0 clk_adc1 clk_adc2 clk_adc3 clk_dsp

``ahb_htrans[0]`` is the port that the slave does not read. The estimate leaves out the clock nets while the clocks
are ideal, so the timing sessions stop at the SPEF, as they must, and the top's SDCs were not read back. The
measured tables are not written from placement estimates, so the top's views here are
``write_timing_model``'s own.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- The antenna test on the abstract without antenna values: both ``FAIL`` lines above, exit 1.
- The old fast view against flat: ``view fast failed: the view is optimistic by more than 0.020 ns``, and the same at
  the slow and typical corners.
- ``handoff_physical.tcl`` on a fast Liberty cut after 100 kB: ``[ERROR STA-0164] ... syntax error`` and
  ``handoff phase_slice failed: Liberty not read``, exit 1. Its first run failed on the Liberty's ``VDD`` and ``VSS``,
  which the LEF lists as supply pins, and now compares them so.
- ``handoff_timing.tcl`` on a fast SPEF without 20 of its nets: ``failed: 20 driven nets without parasitics``, exit 1.
- An SDC naming ``rst_adc_nx``: ``Warning 366: ... port 'rst_adc_nx' not found``, which the make's read-back rule
  fails on.

Top hand-off (run handoff_top_1)
--------------------------------

``make handoff`` (4 threads) on the routed lane top of run top_lanes_route_9 (commit 90a23b2) and the routed
slice: the top's views were written from ``final_named.odb`` one corner a session, and every file of both levels was
read back. The hold table went in as it stands (``runs/hold_table.rst``). The top's read-back::

   handoff phase_detector slow: phase_detector.pg.v linked, 79187 cells
   handoff phase_detector slow: phase_detector.synth.v linked, 39827 cells
   handoff phase_detector: LEF phase_detector, 409 signal and 2 supply pins, 3628.56 x 1814.40 um, gate area at 221 pins, diffusion at 195
   handoff phase_detector: Liberty phase_detector_slow, 411 ports, 621 timing groups
   handoff phase_detector: Liberty phase_detector_typ, 411 ports, 621 timing groups
   handoff phase_detector: Liberty phase_detector_fast, 411 ports, 621 timing groups
   handoff phase_detector: LEF and Liberty read back
   handoff phase_detector fast: phase_detector.v linked, 41223 cells
   handoff phase_detector fast func: setup WNS 1.532 ns, hold WNS 0.017 ns, 6 clocks
   handoff phase_detector slow: phase_detector.v linked, 41223 cells
   handoff phase_detector slow func: setup WNS -1.207 ns, hold WNS 0.048 ns, 6 clocks
   handoff phase_detector typ: phase_detector.v linked, 41223 cells
   handoff phase_detector typ func: setup WNS 1.109 ns, hold WNS 0.036 ns, 6 clocks
   handoff phase_detector fast: phase_detector.v linked, 41223 cells
   handoff phase_detector fast shift: setup WNS 26.877 ns, hold WNS 0.017 ns, 1 clocks
   handoff phase_detector slow: phase_detector.v linked, 41223 cells
   handoff phase_detector slow shift: setup WNS 23.973 ns, hold WNS 0.047 ns, 1 clocks
   handoff phase_detector typ: phase_detector.v linked, 41223 cells
   handoff phase_detector typ shift: setup WNS 25.815 ns, hold WNS 0.036 ns, 1 clocks

The top's views come from a layout that is not signed off (setup -1.013 ns in sign-off at the slow corner, lane 0's
engine adder); the timing views carry that miss as it stands.

Views' constraints without wrapped commands (run handoff_views_3)
-----------------------------------------------------------------

``flow/common/views.tcl`` used to read each level's SDC with ``set_driving_cell`` and ``set_input_delay``
replaced by procedures of its own, which dropped the clock ports' driving cell and the ``-reference_pin`` of
every input delay. It now calls only the tool's commands. The SDC is read with ``::clock_tree_built`` at 0, so
that ``at_mean_arrival`` gives ``-clock`` alone and every port budget counts from the clock edge at the port, and
the clocks are propagated after it. The top's SDC now leaves its six clock ports without a driving cell under
``TIMING_VIEWS``, as the slice's did already.

Both levels' views were written again from the final databases of release 1.1 (the top's layout of run
top_lanes_route_22), in a copy of that build folder, 4 threads, one corner a session, and compared with the views
of the release:

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.1
   * - ``phase_slice`` slow, fast, typ Liberty
     - identical but for the generator comment
   * - ``phase_detector`` fast and typ Liberty
     - identical but for the generator comment
   * - ``phase_detector`` slow Liberty
     - the same timing groups, two of them on one pin in the other order (16 lines)
   * - SPEF of both levels
     - identical but for the ``*DATE`` line

The written ``views_CORNER.sdc`` differs in its output delays, which no longer name a reference pin. They do not
enter the timing views.

The check on the written constraints was seen to fail on the top's SDC of release 1.1, which still drove the clock
ports: ``error: clock port clk_dsp has a driving cell in the views' constraints``, exit 1.

Hand-off constraints resolved (run handoff_sdc_1)
-------------------------------------------------

The hand-off used to carry the committed SDCs as they are. They source sign-off's SDC helper and branch on
``::clock_tree_built`` and ``TIMING_VIEWS``, so a chip timing run could not read them. ``scripts/handoff_sdc.tcl``
now reads each committed SDC on the level's final database (the top's ``final_named.odb``, from which its hand-off
netlist comes) with the hand-off SPEF of one corner and the tree marked as built, and writes it back with
``write_sdc -no_timestamp -digits 6``. All runs below are on the release 1.3 layouts in the current build folder.

Reference registers by corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``at_mean_arrival`` picks the register nearest the mean arrival at the corners that the session has loaded. We
read each committed SDC in sessions of our own with one corner, and with the slow and fast corners together, and
printed the register that it chose. In OpenROAD on the final databases:

.. list-table::
   :header-rows: 1

   * - level, clock
     - slow
     - typical
     - fast
     - slow and fast
   * - slice, ``clk_dsp``
     - ``u_demodulator.pulse[10]``
     - ``u_cic.delay[310]``
     - ``u_cic.delay[51]``
     - ``u_cordic.u_pulse.angle[11]``
   * - top, ``clk_dsp``
     - ``u_lane1.u_station.merge_word[17]``
     - ``u_lane0.u_station.bus_write``
     - ``u_lane1.u_sequencer.u_multiplier.multiplicand[7]``
     - ``u_lane0.table_wdata[23]``
   * - top, ``clk_fab``
     - ``u_reset_fab.u_synchronizer.stage1``
     - ``u_ahb_slave.hrdata[11]``
     - ``u_ahb_slave.request_address[2]``
     - ``u_ahb_slave.request_address[7]``
   * - top, ``scan_clk``
     - ``u_lane1.u_sequencer.u_arithmetic.addend_held[11]``
     - ``u_lane3.u_capture_buffer.bypass_word[31]``
     - ``u_lane1.u_sequencer.table_entry[6]``
     - ``u_lane0.u_station.return_data[28]``

The slice's shift SDC uses the same registers for scan_clk and measures its clk_adc offset only with one corner
loaded (1.112 ns slow, 0.699 ns typical, 0.468 ns fast). With two corners it falls back to a span of 0.3 to
1.35 ns. The session with both corners read top shift setup at 24.2427 ns against 24.2301 ns with the slow corner
alone, and slice shift hold at -0.0786 ns (TNS -0.1166 ns) against +0.1217 ns slow and +0.0307 ns fast. One file
for all corners would therefore not give sign-off's slack, which is taken one corner a session. The hand-off gets
one file a mode and corner, ``<level>.<mode>.<corner>.sdc``.

The same sessions in plain ``sta`` on the hand-off netlist chose other registers again at the slow and fast
corners (slice ``u_demodulator.pulse[1]`` and ``u_cic.delay[37]``), and at the top they took the slice's clock
pin ``u_sliceN/clk_adc`` as the reference for clk_adcN. Without a database the helper cannot tell a macro from a
register, so it counts the SRAM clock pins and, at the top, the slice pins among the sinks (3,130 against 3,127 in
the slice, 4,175 against 4,163 for the top's clk_dsp). The read-back's committed session therefore runs in
OpenROAD with the LEFs read, as sign-off's does. In ``sta`` it read the top's shift setup 4.6 ps apart at the slow
corner (24.2347 against 24.2301 ns) and func setup 1.4 ps apart at the fast corner (1.5301 against 1.5315 ns).

Read-back
~~~~~~~~~

``make -n handoff THREADS=4`` planned no layout stage. ``make handoff-top THREADS=4`` then wrote the twelve SDCs
(69 s for the top's six, 48 s for the slice's), rebuilt both hand-off folders and read them back, in 8 min 19 s
on 4 threads. Each hand-off SDC was timed in plain ``sta`` and the committed SDC in OpenROAD, on the same final
netlist and SPEF (ns)::

   handoff sdc phase_slice slow func: hand-off SDC as committed within 1 ps, setup WNS 0.1513 ns, TNS 0.0000 ns; hold WNS -0.0062 ns, TNS -0.0062 ns
   handoff sdc phase_detector slow shift: hand-off SDC as committed within 1 ps, setup WNS 24.2301 ns, TNS 0.0000 ns; hold WNS 0.0583 ns, TNS 0.0000 ns

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS, committed and hand-off
     - hold WNS, committed and hand-off
     - TNS and failing endpoints, both
   * - ``phase_slice``
     - func
     - slow
     - 0.1513, 0.1513
     - -0.0062, -0.0062
     - setup 0, hold -0.0062 at 1 endpoint
   * - ``phase_slice``
     - func
     - typ
     - 1.3085, 1.3085
     - 0.0550, 0.0550
     - 0
   * - ``phase_slice``
     - func
     - fast
     - 1.4828, 1.4828
     - 0.0306, 0.0306
     - 0
   * - ``phase_slice``
     - shift
     - slow
     - 24.2752, 24.2752
     - 0.1217, 0.1217
     - 0
   * - ``phase_slice``
     - shift
     - typ
     - 25.9692, 25.9692
     - 0.0700, 0.0700
     - 0
   * - ``phase_slice``
     - shift
     - fast
     - 26.9490, 26.9490
     - 0.0307, 0.0307
     - 0
   * - ``phase_detector``
     - func
     - slow
     - 0.0213, 0.0213
     - 0.0582, 0.0582
     - 0
   * - ``phase_detector``
     - func
     - typ
     - 1.1139, 1.1139
     - 0.0323, 0.0323
     - 0
   * - ``phase_detector``
     - func
     - fast
     - 1.5315, 1.5315
     - 0.0219, 0.0219
     - 0
   * - ``phase_detector``
     - shift
     - slow
     - 24.2301, 24.2301
     - 0.0583, 0.0583
     - 0
   * - ``phase_detector``
     - shift
     - typ
     - 25.9605, 25.9605
     - 0.0323, 0.0323
     - 0
   * - ``phase_detector``
     - shift
     - fast
     - 26.9668, 26.9668
     - 0.0219, 0.0219
     - 0

A last ``make handoff THREADS=4``, with the SDCs already written, read both levels back again and rebuilt the hold
table in 6 min 14 s, with the same figures. No session warned of an object that matches nothing. The slice's hold miss of 6.2 ps at the slow corner in func
mode is the one that the read-back showed before with the committed SDC (6 ps, read-back above). Its endpoint is
the table SRAM's input ``u_corrector.u_table.u_macro/B_DIN[16]``, and it stands with either SDC.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

On copies in a scratch folder, against the committed session's log of the slice at the slow corner in func mode:

- The committed SDC put in place of the hand-off SDC: ``handoff phase_slice slow failed: phase_slice.func.slow.sdc
  holds {$} :: TIMING_VIEWS at_mean_arrival clock_tree_built if set source``, exit 1, and the comparison then
  ``handoff sdc failed: 0 slack lines with the hand-off SDC``, exit 1.
- The ``-max`` output budget of ``result_phase[5]`` raised from 5.5 to 6.5 ns: ``handoff sdc phase_slice slow func:
  FAIL, setup WNS 0.1513 committed, -0.0308 hand-off; setup TNS 0.0000 committed, -0.0308 hand-off; setup failing 0
  committed, 1 hand-off``, exit 1. The same edit in the build's hand-off folder, with the read-back rerun
  (``make -W scripts/compare_sdc_timing.tcl build/handoff/phase_slice.readback``), printed that line and ended in
  ``make: *** [mk/handoff.mk:170: build/handoff/phase_slice.readback] Error 1``. The file was then put back and
  its checksum matched the list again.
- ``result_phase[5]`` renamed ``result_phase[55]``: ``Warning 366: phase_slice.func.slow.sdc line 433, port
  'result_phase[55]' not found``, which the make's log search fails on.
- A committed log with ``setup WNS nan ns``: ``handoff sdc failed: line not parsed``, exit 1.

Not checked
~~~~~~~~~~~

- The comparison holds the worst slack, TNS and failing count of each session, not each endpoint, so a budget
  changed on a path with slack to spare would pass. The edited budget above fails because its path becomes the
  worst.
- No chip timing run has read the files, and the mean insertion delays that the integration notes give for timing
  from the Liberty view were read from these sessions, not checked in such a run.

Open
----

- OpenROAD's checker leaves out the slice's own metal on a pin's net (``ANTENNAPARTIALMETALAREA``), so the top's
  ratios on slice nets are short by that metal, 3.6 um2 on ``cfg_wdata[0]`` against a 0.18 um2 gate.
- The views are written in func mode only. The shift-mode timing of the top through the slice views rests on them.
- The slow view is optimistic for hold at the slow corner (up to 0.087 ns), and the fast view for setup at the fast
  corner; flat timing is the measure there.
- ``scripts/flat_timing.tcl`` reads each slice's SPEF with ``read_spef -path`` before and after the SDC. In our
  sessions a second ``-path`` read with no timing between doubled the wire capacitance (0.0156 to 0.0313 pF on one
  slice net); with ``report_checks`` between the reads it did not. The SDC's ``at_mean_arrival`` times the design
  between the reads there, so flat timing is likely unaffected, but this was not checked on the top.
- The netlist with supply pins is only linked in OpenSTA (its fill and diode cells have no supply pins in the
  Liberty). It has not been through an LVS of our own. Sign-off's lvs compares the GDS with the database.
