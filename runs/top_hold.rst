Top hold repair and loop-port padding
=====================================

Two stages follow the top's clock tree. ``flow/phase_detector/loop_padding.tcl`` pads the loop-port ports with
delay cells named ``loop_pad_N`` and writes ``loop_padding.odb``. ``flow/phase_detector/hold.tcl`` then buffers
scan_en, repairs hold with delay cells and small buffers named ``hold_N``, fails when both kinds together reach 8%
of the standard-cell area, and writes ``hold.odb``. Both ran on run top_cts_2's ``cts.odb`` in ``build/top_work``
with the command lines of ``make top-hold``, started by hand: the working tree's Makefile had meanwhile moved the
slice views to the routed slice, and make would have routed the slice first. Figures are from placement
parasitics with 5% OCV.

Loop-port padding
-----------------

The controller's budgets count from its registers at 4.0 ns, and ours may see clk_dsp from 3.7 to 4.3 ns. The SDC
counts from our reference register R, so the stage moves each path's slack from its register's offset A - R to
the worst end of the window, by the same rule as the loop-port window check (``scripts/loop_window.tcl``): output
setup and input hold with the registers late, output hold and input setup with them early, setup at the slow
corner and hold at the fast one. Inputs take padding only up to 0.3 ns of slow-corner delay. The stage pads in
rounds, at most one cell a port a round: the largest of ``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and
``sg13g2_buf_1`` that the remaining hold need takes and that the setup end seems to afford at 2.5 times its fast
delay. Each round is legalized and timed, and a cell that took the setup end is swapped for the next smaller one.
A last pass shrinks a cell of each port whose setup end legalization took afterwards.

It took six versions:

- A fixed table of slow delays and up to four cells a round, on run top_cts_1: 238 cells. The outputs' hold end
  was met as that version counted it, but 30 outputs missed the setup end before any padding, since their
  registers stood 2 to 3 mm from the pins. The clock stage now moves them to the pins (see the clock tree record).
- The same on run top_cts_2: 406 cells, and the worst output setup slack fell from 0.962 to -0.121 ns. At the
  slow corner the cells took about 2.5 times their fast delay, more than the table held, and the stage stopped::

     padding took the setup window of loop_valid[2], loop_valid[1], loop_valid[0], loop_phase[62], ...

- Rounds of one cell checked by the timer: 291 cells, 9 ports still short by up to 0.020 ns, because legalizing
  the cells, all started at the pins, moved them up to 102 um after the check. Each round is now legalized before
  it is timed.
- Taking a cell out again with ``dbInst_destroy`` crashed the timer on the next query::

     Signal 11 received
      2# sta::dbNetwork::id(sta::Pin const*) const in /usr/local/bin/openroad.bin
      3# sta::Sdc::isLeafPinClock(sta::Pin const*) const in /usr/local/bin/openroad.bin

  A cell is now swapped for a smaller one instead (``swapMaster``), down to ``sg13g2_buf_1``.
- That version counted the window as the reported slack less 0.3 ns, and met it at every output (296 cells).
  The loop-window check on its ``hold.odb`` then failed 33 output hold ends (worst -0.083 ns, registers 0.04 to
  0.12 ns late against the reference at the fast corner) and 12 output setup ends (worst -0.132 ns)::

     loop window fast output hold: 133 paths, worst -0.083 ns at loop_amplitude[4] (reported 0.339 ns, register u_loop_port.loop_amplitude[4]$_SDFFE_PN0P_ +0.122 ns from the reference)
     loop window slow output setup: 133 paths, worst -0.132 ns at loop_phase[60] (reported 0.227 ns, register u_loop_port.loop_phase[60]$_SDFFE_PN0P_ -0.058 ns from the reference)

  The stage now uses the check's rule. Counted so, the inputs need no padding at all (their registers lie 0.3 ns
  late against the reference at the fast corner).
- The last pass then found loop_amplitude[15] 0.012 ns short at its setup end with nothing left to shrink, and
  the stage stopped on it. A loss below the 0.02 ns margin is now reported as a miss and not a failure.

The committed stage gives::

   cts, outputs: worst window slack, hold -0.436 ns (fast), setup 0.663 ns (slow)
   cts, inputs: worst window slack, hold 0.155 ns (fast), setup 1.053 ns (slow)
   padding cells shrunk again: 33
   padding cells shrunk again: 1
   loop_pad_: 292 cells, sg13g2_dlygate4sd3_1 101 sg13g2_dlygate4sd2_1 91 sg13g2_buf_1 90 sg13g2_dlygate4sd1_1 10
   padded, outputs: worst window slack, hold -0.071 ns (fast), setup -0.012 ns (slow)
   padded, inputs: worst window slack, hold 0.151 ns (fast), setup 0.831 ns (slow)
   loop-port window misses left: 26; input padding is capped, so the inputs' hold end may stay open

The worst output hold end rose from -0.436 to -0.071 ns. 25 outputs still miss it by 0.001 to 0.071 ns, each
with its setup end at 0.14 to 0.31 ns, where the next cell's slow delay did not fit, and loop_amplitude[15] misses
its setup end by 0.012 ns. No input needs padding. The loop-window check, run on ``hold.odb`` one corner a session,
reads a little worse than the stage's session with both corners loaded::

   loop window fast output hold: 133 paths, worst -0.072 ns at loop_amplitude[10] (reported 0.268 ns, register u_loop_port.loop_amplitude[10]$_SDFFE_PN0P_ +0.040 ns from the reference)
   loop window fast input hold: 19 paths, worst 0.151 ns at u_loop_port.transfer_phase[2]$_SDFF_PN0_/D (reported 0.184 ns, register u_loop_port.transfer_phase[2]$_SDFF_PN0_ +0.267 ns from the reference)
   loop window slow output setup: 133 paths, worst -0.101 ns at loop_amplitude[35] (reported 0.205 ns, register u_loop_port.loop_amplitude[35]$_SDFFE_PN0P_ -0.005 ns from the reference)
   loop window slow input setup: 19 paths, worst 0.831 ns at u_loop_port.transfer_slice[0]$_SDFF_PN0_/D (reported 0.543 ns, register u_loop_port.transfer_slice[0]$_SDFF_PN0_ -0.588 ns from the reference)

so 23 output hold ends and 7 output setup ends miss there.

Hold repair
-----------

As in the slice, the case on scan_en is lifted, repair_design buffers its SCE pins, and the case stays lifted
through hold repair so that the shift paths into SCD are padded as well. The cells are limited to
``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_buf_2`` by setting the other buffers
dont_use::

   scan_enable_: 540 cells, sg13g2_buf_1 539 sg13g2_buf_8 1
   [INFO RSZ-0046] Found 362 endpoints with hold violations.
   hold_: 389 cells, sg13g2_dlygate4sd3_1 389
   hold repaired, scan_en free: hold WNS 0.050 ns (fast) at 0 endpoints, setup WNS -0.480 ns TNS -1.45 ns (slow)
   hold cells: 389, 6352 um2; loop-port padding: 292, 3769 um2; together 2.18% of 464641 um2 standard-cell area


Fresh sessions on ``hold.odb``, one mode and corner each (scan_en held by each mode's constraints):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - hold violations
   * - func, slow
     - -0.463 / -1.38
     - +0.090
     - 0
   * - func, fast
     - +1.227 / 0.00
     - +0.050
     - 0
   * - shift, slow
     - +24.554 / 0.00
     - +0.090
     - 0
   * - shift, fast
     - +26.412 / 0.00
     - +0.050
     - 0

The setup misses in func mode are the scan ports into slices 2 and 3 (see the clock tree record).

The stage fails when the hold cells and the loop-port padding reach 8% of the standard-cell area. With
``HOLD_AREA_LIMIT=2.0`` on the padding version before the last two (296 padding cells) it stopped before writing
``hold.odb``::

   hold cells over budget: 2.31% against 2.00%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - cts (fresh session)
     - hold run 1
   * - setup WNS / TNS, func slow (ns)
     - -0.463 / -1.24
     - -0.463 / -1.38
   * - hold WNS, func fast (ns)
     - -0.379 (324 endpoints)
     - +0.050 (0)
   * - hold WNS, func slow (ns)
     - -0.381 (58)
     - +0.090 (0)
   * - hold WNS, shift fast / slow (ns)
     - -0.379 (254) / -0.381 (58)
     - +0.050 / +0.090 (0)
   * - loop-port output window, hold / setup (ns)
     - -0.436 / +0.663
     - -0.071 / -0.012
   * - standard-cell area (um2)
     - 450,584
     - 464,641
   * - hold and padding cells
     -
     - 389 + 292 (10,121 um2, 2.18%)
   * - scan_en buffers
     -
     - 540

Open
----

- 25 loop-port outputs miss the hold end of the window by up to 0.071 ns (23 by up to 0.072 ns in the loop-window
  check), and 1 to 7 the setup end by up to 0.101 ns. The outputs' setup end before padding is only 0.66 ns, and
  a delay cell costs about 2.5 times at the slow corner what it gives at the fast one, so both ends cannot be met
  for every output with these cells. The registers and port buffers are not sized for it.
- Hold in shift mode is repaired only as far as func mode sees the shift paths (scan_en free); fresh sessions
  in shift mode show no miss at either corner.
- The func-mode scan ports into slices 2 and 3 miss setup by up to 0.463 ns (see the clock tree record).
- The hold table by cause (``make hold-table``) was not run on this database.
- No global or detailed route was run, and the hold margin of 0.05 ns has not been checked against extracted
  parasitics.
