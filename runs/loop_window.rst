Loop-port window
================

Sign-off times the loop port against the mean clock arrival at our registers. The controller's budgets are quoted
from its own registers at 4.0 ns, and ours may see clk_dsp anywhere from 3.7 to 4.3 ns, so ``make loop-window``
checks both ends of that window, as the specification's loop-port timing window asks:

.. list-table::
   :header-rows: 1

   * - check
     - loop-port registers
     - corner
   * - output setup
     - late, 4.3 ns
     - slow
   * - input setup
     - early, 3.7 ns
     - slow
   * - output hold
     - early, 3.7 ns
     - fast
   * - input hold
     - late, 4.3 ns
     - fast

``scripts/loop_window.tcl`` runs in OpenROAD on the top's database, one corner a session, with the func
constraints and propagated clocks. The database defaults to ``$(TOP)/final.odb`` and its SPEF to sign-off's
``parasitics/CORNER.spef`` of the top. ``LOOP_WINDOW_PARASITICS=`` (empty) estimates from placement instead.

Method
------

A clock shift on the loop-port registers alone cannot be set on a propagated tree, so each path's reported slack is
moved. The SDC counts the port delays from a reference register R near the mean arrival (``at_mean_arrival``).
With A the clock arrival at the path's loop-port register, the reported slack holds the real offset A - R, and the
window replaces it by the worst offset of 0.3 ns:

- output setup and input hold: window slack = slack - 0.3 + (A - R),
- output hold and input setup: window slack = slack - 0.3 - (A - R).

A is taken from the launching register's clock pin for outputs and from the path's capture clock for inputs, and R
from the output delay's clock arrival or from the reference register, each on the side that the path used. The two
cancel against the reported slack, so the window slack rests on the data path alone (with its OCV). For a database
without a tree, ``LOOP_WINDOW_IDEAL_LATENCY`` leaves the clocks ideal with that latency, and
``LOOP_WINDOW_REGISTER_LATENCY`` sets another latency on the 152 loop-port registers alone.

The script fails on a database or SPEF it cannot read, a check without timed paths, an output not driven by one
register, and any path whose window slack is negative. Every such path is printed.

Runs
----

The top has no clock tree or hold stage yet, so we ran on ``build/phase_detector/place.odb`` (copied to
``build/checks_work/dev``) with ideal clocks at 4.0 ns and placement parasitics::

   make loop-window BUILD=build/checks_work SLICE_VIEWS=build/phase_slice/views \
     LOOP_WINDOW_DB=build/checks_work/dev/phase_detector_place.odb LOOP_WINDOW_PARASITICS= LOOP_WINDOW_IDEAL_LATENCY=4.0

   loop window slow output setup: 133 paths, worst -0.100 ns at loop_phase[12] (reported 0.200 ns, ...)
   loop window slow input setup: 19 paths, worst 1.292 ns at u_loop_port.transfer_phase[3]$_SDFF_PN0_/D (reported 1.592 ns, ...)
   loop window fast output hold: 133 paths, worst -0.486 ns at loop_valid[1] (reported -0.186 ns, ...)
   loop window fast input hold: 19 paths, worst 0.097 ns at u_loop_port.transfer_phase[5]$_SDFF_PN0_/D (reported 0.397 ns, ...)

Six outputs fail output setup and 69 fail output hold, so the make fails. The hold result is the case of design
review finding R9: the placed top has no output padding yet. The setup result is new. The output path of
``loop_phase[5]`` at the slow corner takes 0.40 ns from clock to Q and 1.68 ns through the four buffers that
placement repair put between the register and the pin (``place17527``, ``place17526``, ``place17525``,
``wire2668``). That uses up the 2.075 ns that the floorplan note leaves for output setup with the registers late,
before any padding.

The same run with ``LOOP_WINDOW_REGISTER_LATENCY=4.2`` moves every reported slack by 0.2 ns (output setup 0.200 to
0.000 ns, output hold -0.186 to +0.014 ns, input setup 1.592 to 1.792 ns, input hold 0.397 to 0.197 ns) and leaves
every window slack as it was, which checks the arithmetic.

On the trial top of the hold table record (one ``sg13g2_dlygate4sd3_1`` in front of each output, then hold repair
with ideal clocks):

.. list-table::
   :header-rows: 1

   * - check
     - placed top (ns)
     - trial with one delay cell per output (ns)
   * - output setup, slow
     - -0.100
     - -0.844
   * - input setup, slow
     - +1.292
     - +1.292
   * - output hold, fast
     - -0.486
     - -0.240
   * - input hold, fast
     - +0.097
     - +0.097

A session with propagated clocks on the placed top (no tree, so the figures mean nothing) ran through and found the
reference register that the SDC chose. A run on the default ``final.odb``, which does not exist yet, failed with
``loop window slow: cannot read database build/checks_work/phase_detector/final.odb`` and the same at the fast corner.

Open
----

- This section was written before any routed top existed; the routed runs follow below.
- On the placed top the output path already misses the late end by 0.1 ns with no padding. One
  ``sg13g2_dlygate4sd3_1`` per output costs about 0.74 ns of setup at the slow corner and gains 0.25 ns of hold at
  the fast corner. Padding and output setup cannot both be met with the present output path.

Routed top (run top_eco_5)
--------------------------

``make loop-window`` on the third routed top, with sign-off's SPEF of each corner::

   loop window slow output setup: 133 paths, worst -0.343 ns at loop_phase[0] (reported 0.029 ns, register
        u_loop_port.loop_phase[0]$_SDFFE_PN0P_ -0.072 ns from the reference)
   loop window slow input setup: 19 paths, worst 0.841 ns at u_loop_port.transfer_phase[9]$_SDFF_PN0_/D
   loop window fast output hold: 133 paths, worst -0.246 ns at loop_phase[12] (reported 0.077 ns, register
        u_loop_port.loop_phase[12]$_SDFFE_PN0P_ +0.023 ns from the reference)
   loop window fast input hold: 19 paths, worst 0.152 ns at u_loop_port.transfer_phase[2]$_SDFF_PN0_/D

16 of the 133 outputs miss the late end (by up to 0.343 ns) and 80 miss the early end (by up to 0.246 ns). On the
first routed top (top_eco_3) the figures were 59 outputs by up to 2.273 ns and 49 by up to 0.109 ns. The late end
improved with the top's setup; the early end is worse, and the paths behind its misses were not read. The delay
cells' trade of setup for hold (above) still bars meeting both ends for every output.

Routed top (run top_eco_6)
--------------------------

On the fourth routed top 14 outputs miss the late end, by up to 0.354 ns (``loop_amplitude[11]``), and 81 the
early end, by up to 0.229 ns (``loop_amplitude[25]``); the inputs meet both ends (0.707 ns and 0.153 ns).

Padding sized from both corners (runs top_cts_4 to top_hold_4)
---------------------------------------------------------------

The padding stage chose its cells from a table of fast delays and counted 2.5 times as much at the slow corner,
which the cells and their wires exceeded, so a cell chosen for the hold end took more of the setup end than
planned. It also put its chain between the port buffer and the pin, which left each pin on a new net and the
port's name on the net behind the delay cells. On the placed top of this section, the output registers' Q nets
further carried the enable mux and the next scan flop, up to 157 fF at 1 ns of slew::

   u_loop_port.loop_amplitude[60]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   3  0.157 pF  0.987 ns slew  0.999 ns (slow)
   u_loop_port.loop_amplitude[60]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_1)      0.156 pF  0.318 ns slew  0.312 ns (fast)

``flow/phase_detector/loop_padding.tcl`` was rewritten (the method is in the flow note). Each register's other
loads go behind one buffer (``loop_split_N``), the candidate cells are timed from the kit's Liberty at both
corners (``padding_cells.tcl``), each output gets the mix that is best at its worse end, the chain stands between
register and port buffer on sites of its own, and correction rounds work from each chain's measured wire. The
measured units, with the derates, ranked by ratio::

   padding unit sg13g2_inv_2           fast 0.0338 ns, slow 0.0790 ns, ratio 2.335, 14.5 um2
   padding unit sg13g2_inv_1           fast 0.0354 ns, slow 0.0847 ns, ratio 2.391, 10.9 um2
   padding unit sg13g2_buf_1           fast 0.0356 ns, slow 0.0927 ns, ratio 2.603, 7.3 um2
   padding unit sg13g2_dlygate4sd3_1   fast 0.2306 ns, slow 0.6204 ns, ratio 2.691, 16.3 um2
   padding unit sg13g2_buf_2           fast 0.0385 ns, slow 0.1038 ns, ratio 2.699, 9.1 um2
   padding unit sg13g2_dlygate4sd2_1   fast 0.1104 ns, slow 0.3183 ns, ratio 2.883, 14.5 um2
   padding unit sg13g2_dlygate4sd1_1   fast 0.0746 ns, slow 0.2266 ns, ratio 3.038, 14.5 um2

The top was built with the present RTL and floorplan through its clock tree (run top_cts_4), then padded and
hold-repaired, against the placed slice's views, with ``make top-hold SLICE_VIEW_STAGE=place``.
``make loop-window-placed`` timed each ``hold.odb`` with placement estimates, one corner a session. The first
version let legalization place the padding (runs top_pad_1, top_hold_3). It spread each chain over the crowded
east end of the strip, with 6 to 43 fF between padding cells, and on a ``sg13g2_buf_1`` 18 fF took 0.12 ns at the
slow corner and 0.03 ns at the fast corner above its delay in a chain, a worse ratio than any cell's. Three
outputs stayed short at the setup end (worst -0.020 ns at ``loop_phase[13]``). Hold repair's own legalization
then moved port buffers and pads, which took the worst setup end to -0.196 ns, so the padding, split buffers,
registers and port buffers on the output paths are fixed after the stage.

The second version puts each padding cell on the nearest free site to its chain's line and holds it there while
the other cells are legalized (runs top_pad_2, top_hold_4). Its chains have 3 to 20 fF between cells, and every
end is met::

   loop window slow output setup: 133 paths, worst 0.007 ns at loop_phase[19] (reported 0.344 ns, register u_loop_port.loop_phase[19]$_SDFFE_PN0P_ -0.037 ns from the reference)
   loop window slow output setup loop_amplitude: 64 ports, worst 0.051 ns at loop_amplitude[48], 0 short
   loop window slow output setup loop_phase: 64 ports, worst 0.007 ns at loop_phase[19], 0 short
   loop window slow output setup loop_setpoint_ready: 1 ports, worst 0.052 ns at loop_setpoint_ready, 0 short
   loop window slow output setup loop_valid: 4 ports, worst 0.108 ns at loop_valid[2], 0 short
   loop window fast output hold: 133 paths, worst 0.031 ns at loop_amplitude[43] (reported 0.338 ns, register u_loop_port.loop_amplitude[43]$_SDFFE_PN0P_ +0.007 ns from the reference)
   loop window fast output hold loop_amplitude: 64 ports, worst 0.031 ns at loop_amplitude[43], 0 short
   loop window fast output hold loop_phase: 64 ports, worst 0.046 ns at loop_phase[48], 0 short
   loop window fast output hold loop_setpoint_ready: 1 ports, worst 0.083 ns at loop_setpoint_ready, 0 short
   loop window fast output hold loop_valid: 4 ports, worst 0.036 ns at loop_valid[0], 0 short

The same check on the unpadded ``cts.odb`` failed, as it must, with all 133 outputs short at the hold end (worst
-0.435 ns at ``loop_valid[1]``), and make stopped with ``loop-window-placed Error 1``.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, old padding (top_eco_6)
     - unpadded (top_cts_4)
     - legalized padding (top_hold_3)
     - held padding (top_hold_4)
   * - output hold end, worst (ns)
     - -0.229
     - -0.435
     - +0.045
     - +0.031
   * - outputs short at the hold end
     - 81
     - 133
     - 0
     - 0
   * - output setup end, worst (ns)
     - -0.354
     - +0.635
     - -0.020
     - +0.007
   * - outputs short at the setup end
     - 14
     - 0
     - 3
     - 0
   * - inputs, worst hold and setup end (ns)
     - +0.153, +0.707
     - +0.157, +1.001
     - +0.149, +0.987
     - +0.159, +0.949
   * - padding cells, area (um2)
     - not read
     - 
     - 537, 6,249
     - 562, 6,492
   * - top setup WNS / TNS at the stage (ns)
     - -1.731 / -177.6
     - -0.215 / -0.21
     - -0.301 / -1.30
     - -0.514 / -6.22

The held padding is 136 ``sg13g2_dlygate4sd3_1``, 87 ``sd2_1``, 73 ``sd1_1``, 86 ``sg13g2_buf_1``, 64 ``buf_2``,
54 ``sg13g2_inv_1`` and 62 ``inv_2``, with 133 ``sg13g2_buf_2`` split buffers (1,207 um2) besides. The hold
table traces it by its prefix. ``make hold-table`` with ``HOLD_TABLE_TOP_DB`` set to this ``hold.odb`` (and the
slice's ``hold.odb``) gives::

   phase_detector  loop port             581       152     6598.1    1.414       2.5
   phase_detector  total                 913      1136    12223.6    2.619       8.0

Across the 133 outputs the worse end lies between +0.007 and +0.089 ns (median +0.069 ns), so the aim of 0.1 ns
is not met: 128 outputs are under it at the hold end and 55 at the setup end. The rest of each path is the
floorplan's: the port buffers (``sg13g2_buf_1``) stand 40 to 190 um and the registers 47 to 112 um (Manhattan)
from their pins, and a port buffer drives 30 to 43 fF. The held cells push other logic aside, and the top's setup
at the hold stage fell from -0.301 to -0.514 ns, on the clk_dsp reset synchronizer to the loop-port registers and
on register-bank reads.

Unchecked: the routed top with this padding and sign-off on it; the lane floorplan and lane RTL, which the record
does not cover; whether later repairs behave with the fixed and dont_touch cells; the figures rest on placement
estimates and on the placed slice's views.

Lane top (runs top_lanes_cts_1, top_lanes_pad_1, top_lanes_hold_1)
------------------------------------------------------------------

With the lane RTL and the lane floorplan merged (the loop-port registers fenced in a 50 um band along the east
pins), the same stages ran through hold repair. Hold repair first stopped on the padding::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_loop_port.loop_setpoint_ready$_DFF_P_/Q'.

Every load of that register was dont_touch (its first padding cell and its split buffer), so the split buffers are
no longer set dont_touch, and hold repair then passed (hold +0.028 ns). ``make loop-window-placed`` on that
``hold.odb``::

   loop window slow output setup: 133 paths, worst -0.006 ns at loop_amplitude[13] (reported 0.206 ns, register u_loop_port.loop_amplitude[13]$_SDFFE_PN0P_ +0.088 ns from the reference)
   loop window slow output setup loop_amplitude: 64 ports, worst -0.006 ns at loop_amplitude[13], 2 short
   loop window slow output setup loop_phase: 64 ports, worst 0.007 ns at loop_phase[46], 0 short
   loop window fast output hold: 133 paths, worst 0.037 ns at loop_phase[33] (reported 0.536 ns, register u_loop_port.loop_phase[33]$_SDFFE_PN0P_ +0.199 ns from the reference)
   loop window slow input setup: 19 paths, worst 0.922 ns at u_loop_port.transfer_phase[12]$_SDFF_PN0_/D
   loop window fast input hold: 19 paths, worst 0.171 ns at u_loop_port.transfer_phase[11]$_SDFF_PN0_/D

Two outputs miss the setup end by up to 0.006 ns and every hold end is met. The worse end lies between -0.006 and
+0.093 ns (median +0.069 ns), as on the first floorplan. The padding is 595 cells (6,354 um2), and the hold table
gives the loop port 0.976% of the top's cell area (651 cells with the hold cells at loop-port endpoints) and
1.991% for all hold fixing. Held padding pushed the other cells aside by up to 358 um, and the top's setup went
from -9.190 ns after the tree to -12.075 ns after padding, worst in lane 3's sequencer beside the band. The lane
top misses setup by 9 ns before padding, so its figures are not final.

Routed lane top (run top_lanes_route_9)
---------------------------------------

``make loop-window`` on the final layout of run top_lanes_route_9 (commit 90a23b2) with sign-off's SPEF, one corner a
session::

   loop window slow output setup: 133 paths, worst -0.013 ns at loop_amplitude[10] (reported 0.334 ns, register u_loop_port.loop_amplitude[10]$_SDFFE_PN0P_ -0.047 ns from the reference)
   loop window slow output setup loop_amplitude: 64 ports, worst -0.013 ns at loop_amplitude[10], 2 short
   loop window slow output setup loop_phase: 64 ports, worst -0.012 ns at loop_phase[46], 1 short
   loop window slow output setup loop_setpoint_ready: 1 ports, worst 0.069 ns at loop_setpoint_ready, 0 short
   loop window slow output setup loop_valid: 4 ports, worst 0.068 ns at loop_valid[3], 0 short
   loop window slow input setup: 19 paths, worst 1.091 ns at u_loop_port.transfer_phase[4]$_SDFF_PN0_/D (reported 0.925 ns, register u_loop_port.transfer_phase[4]$_SDFF_PN0_ -0.466 ns from the reference)
   loop window slow input setup loop_setpoint_phase: 16 ports, worst 1.091 ns at loop_setpoint_phase[4], 0 short
   loop window slow input setup loop_setpoint_slice: 2 ports, worst 1.149 ns at loop_setpoint_slice[0], 0 short
   loop window slow input setup loop_setpoint_valid: 1 ports, worst 1.356 ns at loop_setpoint_valid, 0 short
   loop window slow: a window end is negative
   loop window fast output hold: 133 paths, worst -0.018 ns at loop_amplitude[23] (reported 0.320 ns, register u_loop_port.loop_amplitude[23]$_SDFFE_PN0P_ +0.038 ns from the reference)
   loop window fast output hold loop_amplitude: 64 ports, worst -0.018 ns at loop_amplitude[23], 1 short
   loop window fast output hold loop_phase: 64 ports, worst 0.009 ns at loop_phase[36], 0 short
   loop window fast output hold loop_setpoint_ready: 1 ports, worst 0.062 ns at loop_setpoint_ready, 0 short
   loop window fast output hold loop_valid: 4 ports, worst 0.027 ns at loop_valid[0], 0 short
   loop window fast input hold: 19 paths, worst 0.149 ns at u_loop_port.transfer$_SDFF_PN0_/D (reported 0.213 ns, register u_loop_port.transfer$_SDFF_PN0_ +0.237 ns from the reference)
   loop window fast input hold loop_setpoint_phase: 16 ports, worst 0.151 ns at loop_setpoint_phase[15], 0 short
   loop window fast input hold loop_setpoint_slice: 2 ports, worst 0.180 ns at loop_setpoint_slice[1], 0 short
   loop window fast input hold loop_setpoint_valid: 1 ports, worst 0.149 ns at loop_setpoint_valid, 0 short
   loop window fast: a window end is negative

The padding was sized on the padded top before routing, where both ends were met (+0.015 ns at the setup end and
+0.038 ns at the hold end, 60 and 128 outputs under the 0.1 ns aim). On the routed wires three outputs fall short
at the setup end by up to 0.013 ns and one at the hold end by 0.018 ns; the inputs keep 1.09 ns and 0.149 ns. The
ECO does not size the padding again on the extracted wires.

On run top_lanes_route_17 (commit 6684b0d), ``make loop-window`` gave -0.036 ns at the setup end
(``loop_amplitude[43]``) and -0.007 ns at the hold end (``loop_phase[42]``), with the inputs met at both ends
(+0.629 and +0.155 ns). ``make loop-window-placed`` on the same placement (run top_lanes_route_14) met both ends
(+0.012 and +0.007 ns). The padding is sized on placement estimates, and the routed wires take about 0.05 ns more
at the setup end.

ECO sizing of the padding (runs top_lanes_route_21 and 22)
----------------------------------------------------------

The top's ECO now sizes the padding again on the routed wires in each of its rounds (the flow note gives the
rules). ``make loop-window`` on the two layouts, with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - layout
     - setup end, worst (ns)
     - hold end, worst (ns)
     - outputs short
   * - run 20 (release 1.0), padding as placed
     - -0.036 (``loop_amplitude[43]``)
     - -0.007 (``loop_phase[42]``)
     - 6
   * - run 21, swaps timed in the ECO's session
     - -0.018 (``loop_phase[45]``)
     - -0.010 (``loop_amplitude[43]``)
     - 3
   * - run 22 (release 1.1), swaps judged by the cells' measured delays
     - -0.038 (``loop_phase[33]``)
     - -0.006 (``loop_amplitude[43]``)
     - 3

The inputs keep +0.629 and +0.156 ns in run 22, and the padded top before routing meets both ends (+0.012 and
+0.007 ns). Neither way of judging a swap holds on the routed wires. In the ECO's own session a swapped cell's
nets lose their wires, so run 21's second round expected ``loop_phase[45]`` at +0.034 ns and got -0.018 ns. Unit
delays from chains of one kind miss the wire that a weaker buffer drives, so run 22's third round expected
``loop_phase[33]`` at +0.035 ns after two ``sg13g2_buf_2`` became ``sg13g2_buf_1``, and got -0.038 ns.
``loop_amplitude[43]`` has no swap that helps: its two ``sg13g2_dlygate4sd3_1`` give 0.105 ns of hold room and
-0.036 ns of setup, one ``sg13g2_dlygate4sd2_1`` in their place turns that into -0.017 and +0.275 ns, and no site
is free for a wider cell beside its chain. The band holds the registers, padding and port buffers at nearly full
density, and some chains run up to 85 um back and forth between register and port buffer
(``loop_amplitude[37]``). This stays listed in ``signoff/pending`` as a miss that three attempts have not closed.

Padding timed on the extracted wires (runs top_lanes_route_23 and 24)
---------------------------------------------------------------------

On the final layout of run 22 with our extraction, ``loop_phase[33]`` read -0.038 ns at the setup end, as in
sign-off's SPEF. Two of its buffers put back to ``sg13g2_buf_2`` in an ECO session that had read the SPEF and done
nothing else read 0.051 ns and 0.012 ns, exactly the ends that the third round had measured before it swapped them,
and the session's count of unannotated drivers stayed at 273. So a swap timed at the start of a round reads the
wires that the chain really drives. The ECO now sizes the padding there, ahead of every other change, and times
each candidate swap before it keeps one (``doc/flow.rst``). That left one output:

- ``loop_amplitude[43]``, 0.017 ns short at the hold end with 0.27 ns to spare at the setup end. Its chain
  (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_1``) had no swap on its own sites that met both
  ends (the next heavier cell gave +0.108 and -0.046 ns), and the rows beside it had no free sites of 1.92 um or
  more within 20 um.

A move onto free sites up to 40 um away is therefore tried for an output still short after the swaps, judged by the
change that placement estimates of the whole layout show. For ``loop_amplitude[43]`` the best was its
``sg13g2_buf_1`` as a ``sg13g2_dlygate4sd1_1`` 33 um west, expected at +0.029 and +0.124 ns.

Both versions ran the three ECO rounds on run 14's routed layout in a copy of the release 1.1 build folder,
6 threads, and were timed with our own extraction of their final layouts (``scripts/loop_window.tcl``):

.. list-table::
   :header-rows: 1

   * - run
     - padding swaps by round
     - setup end, worst (ns)
     - hold end, worst (ns)
     - outputs short
   * - 22 (release 1.1), cells' delays from chains of one kind
     - 64, 23, 11
     - -0.038 (``loop_phase[33]``)
     - -0.006 (``loop_amplitude[43]``)
     - 3
   * - 23, swaps timed on the extracted wires
     - 58, 9, 6
     - +0.009 (``loop_amplitude[9]``)
     - -0.017 (``loop_amplitude[43]``)
     - 1
   * - 24, and one move up to 40 um
     - 58 and one move, 11, 7
     - +0.010 (``loop_phase[0]``)
     - +0.011 (``loop_amplitude[34]``)
     - 0

Run 22's figures are from sign-off's SPEF. Our extraction of the same layout reads -0.038 and -0.015 ns. The
predictions held within about 0.01 ns for most outputs, but a swap on a cell that drives a long net can still be
undone by the router: in run 23, ``loop_amplitude[26]``'s ``sg13g2_buf_1`` net grew from 32.4 to 43.8 fF when it
was routed again, and the output came out 0.09 ns worse at the setup end than expected, which the next round
mended. The ends after the last round are therefore only as good as that round's reroute.

In the release run of release 1.2 (run 24's layout, ``runs/release.rst``), ``make loop-window`` with sign-off's SPEF
met both ends of every output:

.. code-block:: text

   loop window slow output setup: 133 paths, worst 0.010 ns at loop_phase[0] (reported 0.453 ns, register u_loop_port.loop_phase[0]$_SDFFE_PN0P_ -0.143 ns from the reference)
   loop window slow input setup: 19 paths, worst 0.628 ns at u_loop_port.transfer_phase[14]$_SDFF_PN0_/D (reported 0.402 ns, register u_loop_port.transfer_phase[14]$_SDFF_PN0_ -0.526 ns from the reference)
   loop window fast output hold: 133 paths, worst 0.023 ns at loop_amplitude[34] (reported 0.302 ns, register u_loop_port.loop_amplitude[34]$_SDFFE_PN0P_ -0.021 ns from the reference)
   loop window fast input hold: 19 paths, worst 0.155 ns at u_loop_port.transfer_phase[4]$_SDFF_PN0_/D (reported 0.270 ns, register u_loop_port.transfer_phase[4]$_SDFF_PN0_ +0.186 ns from the reference)

The margins are thin (0.010 ns at the setup end against the ECO's aim of 0.03 ns), so a later change to the top's
routed layout can break the window again.
