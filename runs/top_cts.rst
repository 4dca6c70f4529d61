Top clock tree
==============

The top's clock trees are built by ``make top-cts`` from the placed top (``BUILD=build/top_work``, four threads).
``flow/phase_detector/clock.tcl`` places the loop-port output registers at their pins, builds the register trees
with TritonCTS, trims their skew, hangs the capture SRAM clock pins on an upper level, builds the clk_dsp trunk to
the four slice pins, balances it against the slice's own tree, copies the root chain for clk_fab, builds the
scan_clk branch to the clk_adc muxes, reads the SDC again with the tree built, repairs setup and legalizes.
``scripts/top_clock_report.tcl`` then reads the tree in each mode at one corner a session. Figures are late
arrivals at placement parasitics with 5% OCV.

The slices are timed by views written from the slice's hold database with the tree built
(``build/top_work/phase_slice/tree_views``), since the views of the placed slice carry no clock latency, so every
path across a slice pin would have been 1.6 ns off. The same script, run on the slice with an ideal edge at its
pins (no driving cell on the clock ports), gives the slice's own tree, which both the balance and the report add
to the arrival at each slice pin::

   slice slow clk_dsp registers 1.491 1.598 1.932
   slice slow clk_dsp sram 1.403 1.418 1.447
   slice slow clk_adc registers 0.462 0.481 0.499
   slice fast clk_dsp registers 0.773 0.844 1.125

The slice's own clock report reads 1.97 ns mean for clk_dsp because it counts the 0.37 ns of the sg13g2_buf_2 that
its SDC drives the clock port with. At the top a trunk buffer drives the pin, so the pins must see clk_dsp at about
4.0 - 1.6 = 2.4 ns, not 2.0 ns.

Register trees
--------------

With the slice's tree options (a buffer every 200 um and at branch points beyond 600 um), the ungated clk_dsp
registers, spread over the 3.6 mm north strip, got a tree of depth 10 to 11 and arrived from 2.40 to 3.45 ns
before any root delay. The latest leaf drove two registers 576 um apart::

   [INFO CTS-0098] Clock net "dsp_clk_regs"   Sinks 1472   Average sink wire length 2974.14 um   Path depth 10 - 11
     3    0.125    0.142    0.836    2.977 ^ clkbuf_leaf_159_dsp_clk_regs/X (sg13g2_buf_8)

A buffer every 100 um, a branch buffer beyond 200 um, leaves within 60 um and ``-obstruction_aware`` gave 2.42 to
2.99 ns (``-balance_levels`` instead gave 2.47 to 3.34 ns). These options stand in the script.

Skew trim
~~~~~~~~~

The first trim gave each register more than 0.15 ns early a ``sg13g2_buf_2`` and split the late registers of a
leaf onto a new leaf driven from the net above. Run twice, it made the skew worse (0.749 ns, all sinks 0.956 ns),
because up to a dozen new leaves landed on one net above and made all of its leaves late. The trim now moves a
register more than 0.15 ns off the mean to the nearest leaf of the same clock gate within 80 um whose registers
lie nearer the mean, buffers an early register with no such leaf, and splits late registers with no such leaf
in groups within 40 um, at most two new leaves on a net above. A second pass at 0.12 ns only moves and buffers::

   skew trim clk_dsp: mean 2.772 ns, 27 registers moved to a nearer leaf, 130 early registers buffered, 16 late groups on leaves of their own
   skew trim clk_dsp: mean 2.778 ns, 104 registers moved to a nearer leaf, 131 early registers buffered, 0 late groups on leaves of their own

Trunk and balance
-----------------

A buffer at the clk_dsp mux splits the clock between the register tree and an H trunk of ``sg13g2_buf_8`` every
250 um: down to the slice pins' level 15 um above the slices, across to the pins' mean x, out to a tap between
each pair of slices and on to each pin. The four pins arrive within 4 ps. A chain of ``sg13g2_buf_4`` on the
register branch then makes the top's registers lag the slice pins by the slice's mean tree, and a chain at the
root, shared by every sink, brings the top's registers to 4.0 ns::

   clk_dsp_registers: 4 buffers, now 1.600 ns against 1.598 ns
   clk_dsp_delay: 4 buffers, now 3.999 ns against 4.000 ns
   clk_fab_registers: 15 buffers, now 3.896 ns against 3.999 ns

clk_fab gets a copy of the root chain (the same four cells, 9.6 um east of their clk_dsp twins), then 15 buffers,
since its 107 registers need a tree of depth 5 against 12 to 13.

The capture SRAM clock pins first took the nearest-time net within 400 um. For the SRAM of slice 2 the only nets
there were early trunk levels or late leaves, and it was hung on a leaf at +0.28 ns. Within 700 um, with 0.2 ns a
millimetre of wire counted, every SRAM pin lands 0.24 to 0.33 ns before the registers' mean.

Loop-port registers
~~~~~~~~~~~~~~~~~~~

In the first run 66 of the 133 loop-port output registers stood 2 to 3.3 mm from their pins, near their slices,
with up to three ``sg13g2_buf_8`` repeaters to the pin. The worst output kept 0.022 ns of setup slack, so the
0.3 ns window could not be met with or without padding. The stage now moves every output register more than
100 um from its pin beside it, keeps the buffer at the pin as port buffer, takes the repeaters out, and repairs
the result buses that now cross the block ahead of the registers, before the tree is built::

   loop-port registers: 68 moved beside their pins, 186 repeaters taken out
   [INFO RSZ-0038] Inserted 232 buffers in 159 nets.
       final |       1 |      14 |        5 |      0 |     0 |    +0.0% |    0.079 |       -7.0 |        0.0 |      1 | u_loop_port.loop_phase\[14\]$_SDFFE_PN0P_/D

The worst output setup slack rose from 0.022 to 0.962 ns. This run was placed with a working tree that already
held a loop-port band at the east edge in ``flow/phase_detector/place.tcl`` (not committed then), so the moves
were along that band.

scan_clk branch
~~~~~~~~~~~~~~~

The first scan branch took every load of the scan_clk port net except the two north muxes as a leg. That net
drives a placement repair buffer (``wire2810``) in front of the muxes, so the clk_dsp mux was fed from the south
branch and scan_clk reached the slice clk_dsp pins at 6.4 ns. The legs are now the A1 pins of the
``u_clock_mux_adc*`` muxes, found by name, and repair buffers that drive nothing afterwards are removed. The branch
runs down the channel between slices 1 and 2, along the south strip to each mux, each leg padded to the latest,
then a root chain brings the slices' clk_adc pins 1.35 ns after their clk_dsp pins, the offset that the slice's
shift constraints give::

   scan_clk_delay: 10 buffers, now 4.001 ns against 3.959 ns
   scan_clk at u_slice0/clk_adc 3.962 ns, at its clk_dsp 2.609 ns

Clock report
------------

Run top_cts_2 (``build/top_work/phase_detector/cts.clock.rpt``; slice registers are each pin plus the slice's own
tree)::

   func slow clk_dsp: top registers 2876, insertion min 3.824 mean 4.009 max 4.415 ns, skew 0.591 ns
   func slow clk_dsp: loop-port registers 220, min 3.901 mean 3.973 max 4.105 ns
   func slow clk_dsp: SRAM clock pins 8, insertion min 3.678 max 3.771 ns, lead up to 0.331 ns over the top registers' mean
   func slow clk_dsp: u_slice0/clk_dsp at 2.423 ns, slice registers 3.914 to 4.355 ns
   func slow clk_dsp: block registers 3.824 to 4.415 ns, skew 0.591 ns; all sinks skew 0.737 ns; insertion max 4.415 ns
   func slow: clk_fab mean 3.995 ns against clk_dsp mean 4.009 ns, difference -0.014 ns
   func slow clk_adc0: ADC capture registers of u_slice0 up to 0.912 ns (limit 1.200)
   func fast clk_dsp: block registers 1.741 to 2.274 ns, skew 0.534 ns; all sinks skew 0.534 ns; insertion max 2.274 ns
   shift slow scan_clk: block registers 4.010 to 4.601 ns, skew 0.591 ns; all sinks skew 0.737 ns; insertion max 4.601 ns
   shift slow: u_slice1 clk_adc pin 1.487 ns after its clk_dsp pin
   shift fast: u_slice1 clk_adc pin 0.645 ns after its clk_dsp pin

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - clk_dsp top registers, slow (ns)
     - 3.737 to 4.367
     - 3.824 to 4.415
   * - clk_dsp block skew, registers / all sinks, slow (ns)
     - 0.630 / 0.787
     - 0.591 / 0.737
   * - clk_dsp block skew, fast (ns)
     - 0.506
     - 0.534
   * - slice clk_dsp pins, slow (ns)
     - 2.417 to 2.421
     - 2.420 to 2.424
   * - loop-port registers, slow (ns)
     - 3.875 to 4.221
     - 3.901 to 4.105
   * - capture SRAM lead, slow (ns)
     - up to 0.396
     - up to 0.331
   * - clk_fab mean minus clk_dsp mean, slow / fast (ns)
     - +0.039 / -0.073
     - -0.014 / -0.106
   * - clk_adc at the capture registers, slow (ns)
     - 0.884
     - 0.912
   * - scan_clk, clk_adc pin after clk_dsp pin, slow (ns)
     - 1.352 to 1.459
     - 1.377 to 1.487
   * - scan_clk block skew, slow / fast (ns)
     - 0.638 / 0.506
     - 0.591 / 0.534
   * - setup WNS / TNS, slow (ns)
     - -0.593 / -1.45
     - -0.499 / -1.38
   * - output setup slack at the loop port, slow (ns)
     - 0.022
     - 0.962

Run 1 is the first full stage on the databases before commit 8a56ce8 (CIC arrays), without the register move and
with the first trim. Run 2 is the committed stage on the rebuilt slice and top. The largest insertion is 4.60 ns
(scan_clk, slow), under the 5.1 ns limit. Run 1's report also missed the loop-port window in shift mode, where
it does not apply; the check now runs in func mode only.

The remaining setup misses after the tree are func-mode scan ports: ``scan_in[8..14]`` into slices 2 and 3 and
``u_slice3`` to ``scan_out[15]`` (-0.09 to -0.50 ns). Their budget of 3.75 ns counts from the top's mean arrival,
while the slice pins take clk_dsp 1.6 ns earlier and the ports sit at the west edge, up to 3 mm away.

Check of the report
-------------------

``scripts/top_clock_report.tcl`` exits 1 on a missed limit. On run 2 with ``CLOCK_SKEW_LIMIT=0.5``::

   func slow limit missed: clk_dsp: skew among block registers 0.591 ns over 0.500 ns
   func slow limit missed: clk_dsp: skew among all sinks 0.737 ns over 0.500 ns

with ``LOOP_WINDOW=0.05 CAPTURE_INSERTION_LIMIT=0.8``::

   func slow limit missed: clk_dsp: loop-port registers at 3.901 to 4.105 ns, outside 4.0 +/- 0.05 ns
   func slow limit missed: clk_adc0: ADC capture insertion 0.912 ns over 0.800 ns

and with a slice tree file that does not exist it stops with ``couldn't open "/nonexistent"``, also exit 1.

Open
----

- The slice registers are counted as pin arrival plus the slice's tree from an ideal edge. The slew at the pin
  from the trunk buffer is not in that figure, and flat timing of both netlists has not been run on these trees.
- The shift offset of 1.35 ns comes from the slice's own report, with 0.37 ns of buf_2 at its clk_dsp port. From
  an ideal edge the slice's two trees differ by 1.12 ns (slow) and 0.60 ns (fast), so with 1.35 ns the slice's
  clk_adc registers see scan_clk about 0.25 ns after its clk_dsp registers at the slow corner.
- clk_fab follows clk_dsp within 0.014 ns at the slow corner and 0.106 ns early at the fast one, since its chain
  is mostly cells and the clk_dsp tree more wire.
- The func-mode scan port budgets into the slices miss setup by up to 0.50 ns.
- No global or detailed route was run. The slice views come from the slice's hold database, not the routed slice.

Late trim groups and the trunk height (run top_cts_3)
-----------------------------------------------------

Flat timing of the first routed top (run top_eco_3) read 1.299 ns of clk_dsp skew across the block, against
0.8 ns. A breakdown of the flat arrivals by group at the slow corner showed three causes:

- The tree stage had already missed: 0.828 ns among all sinks, from the capture SRAM pins (3.79 ns) to
  ``skew_trim_89`` (4.62 ns).
- The skew trim's first pass hung eight late groups (``skew_trim_88`` to ``skew_trim_95``) on the net above their
  leaf, 0.9 to 1.2 mm from that net's driver. Once routed, those nets were 1.3 to 1.5 times their span and their
  132 registers arrived at 4.91 to 5.18 ns, 0.74 ns later than at the tree stage. ``skew_trim_95`` drove no
  register after the second pass.
- The slice trunk ran 15 um above the slice pins, in the rows where the global route overflowed. Its western half
  was routed at 1.4 times its span against 1.1 in the east, so slices 0 and 1 saw clk_dsp 0.22 ns after slices 2
  and 3.

The clock stage now hangs a late group on the net above only when that net's driver is within 150 um of the
group, removes trim buffers that drive nothing, and runs the slice trunk 60 um above the pins, dropping to each
pin from above it rather than running along the pin rows. The tree-stage report (``make top-cts``), slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_2 as rebuilt
     - top_cts_3
   * - late groups on leaves of their own
     - 8
     - 0
   * - slice clk_dsp pins (ns)
     - 2.62
     - 2.51
   * - top registers, min to max (ns)
     - 3.941 to 4.616
     - 3.939 to 4.553
   * - skew among all sinks, func (ns)
     - 0.828
     - 0.766
   * - scan_clk skew among all sinks, shift (ns)
     -
     - 0.766
   * - setup WNS after the stage (ns)
     - -0.209
     - -0.209

Every mode and corner of the report now meets its limits. The gain on the routed layout is in the record of the
top's second route (runs/top_route.rst).
