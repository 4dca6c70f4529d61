Clock-domain crossings
======================

Each slice has two unrelated clocks, clk_adc and clk_dsp, joined by the capture FIFO and by the slice's reset
synchronizers. The top adds clk_fab, which is divided from clk_dsp's source and edge-aligned with it, so the two are
declared related and the register bridge between them is left to timing. Every reset pin is asynchronous. The
sign-off check ``crossings`` searches the final netlist in each mode for paths between domains and holds each one to
the scheme that its ``[[crossing]]`` entry names. The entries stand under ``# CROSSINGS`` in
``signoff/phase_slice.toml`` and ``signoff/phase_detector.toml``.

Run
---

No routed database existed yet, so we ran the check on uncommitted copies of both configurations in
``build/xing_work``, whose ``[files] odb`` pointed at copies of the slice after hold repair (``hold.odb`` of
23:25) and of the placed top (``place.odb`` of 23:22, with the four-row south strip). The entries name registers by
their names from synthesis, which routing keeps, so we expect them to hold on ``final.odb`` too::

   signoff run build/xing_work/phase_slice.toml --only crossings -j 4 --out build/xing_work/slice
   signoff run build/xing_work/phase_detector.toml --only crossings -j 4 --out build/xing_work/top

With no entries the slice gave::

   fail unlisted/func: 239 crossings with no [[crossing]] entry: rst_adc_n (asynchronous) to
     u_reset.u_adc_release.stage2 (clk_adc), rst_adc_n (asynchronous) to u_reset.u_dsp_hold.stage1 (clk_dsp),
     rst_dsp_n (clk_dsp) to u_reset.u_adc_release.stage2 (clk_adc) and 6 more

and the top::

   fail unlisted/func: 10 crossings with no [[crossing]] entry: rst_adc0_n (asynchronous) to u_slice0.rst_adc_n
     (clk_adc0+clk_dsp), ...
   note: crossings inside phase_slice, which takes unrelated clocks, are not seen

With the entries both pass::

   PASS  crossings    9 of 9 items passed, 10 s     (slice, figure crossings=239)
   PASS  crossings    6 of 6 items passed, 11 s     (top, figure crossings=10)
   note: mode shift only shifts scan chains, and was not searched

Once the flow had written the routed slice (``build/phase_slice/final.odb`` of 01:25), the committed slice
configuration ran on a copy of it with the same result::

   PASS  crossings    9 of 9 items passed, 15 s     (slice final.odb, figure crossings=239)

Slice entries
-------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
   * - ``u_fifo.write_gray`` (clk_adc)
     - ``u_fifo.u_write_pointer_sync`` (clk_dsp)
     - synchroniser
     - 4
   * - ``u_fifo.read_gray``, ``u_fifo.read_binary[3]`` (clk_dsp)
     - ``u_fifo.u_read_pointer_sync`` (clk_adc)
     - synchroniser
     - 4
   * - ``u_fifo.write_error`` (clk_adc)
     - ``u_fifo.u_error_sync`` (clk_dsp)
     - synchroniser
     - 1
   * - ``u_fifo.memory`` (clk_adc)
     - ``u_fifo.read_data`` (clk_dsp)
     - qualified
     - 224
   * - ``rst_adc_n``, ``rst_dsp_n``
     - clear pins of ``u_reset.u_adc_release`` (clk_adc)
     - reset, func only
     - 4
   * - ``rst_adc_n``
     - ``u_reset.u_dsp_hold.stage1`` (clk_dsp)
     - reset, func only
     - 1
   * - ``u_fifo.reader_running`` (clk_dsp)
     - ``u_fifo.u_running_sync`` (clk_adc)
     - reset, func only
     - 1

Synthesis keeps one flop for the top bit of the read pointer's Gray and binary counts, which are equal, so
``u_fifo.read_binary[3]`` feeds the read pointer's synchronizer in place of ``read_gray[3]``. The FIFO words are
qualified because the read register's enable (not empty) comes from the synchronized write pointer.
``reader_running`` is set by the first clk_dsp edge after the clk_dsp side leaves reset, and the check counts it
as a reset, since its only input is the reset. ``rst_dsp_n`` is a clk_dsp input of the slice, and its entry names
the clk_adc stages as ``to``, so that the slice's other rst_dsp_n paths stay timed as synchronous.

Top entries
-----------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
   * - ``rst_dsp_n``
     - ``u_reset_dsp.u_synchronizer.stage1``
     - reset, func only
     - 1
   * - ``rst_fab_n``
     - ``u_reset_fab.u_synchronizer.stage1``
     - reset, func only
     - 1
   * - ``rst_adc0_n`` to ``rst_adc3_n``
     - ``u_slice*.rst_adc_n``
     - other
     - 4
   * - ``u_reset_dsp.u_synchronizer.stage2``
     - ``u_slice*.rst_dsp_n``
     - other
     - 4

At the top the slice is a macro whose Liberty clocks ``rst_adc_n`` and ``rst_dsp_n`` by both clk_adcN and clk_dsp.
The synchronizers behind those pins are inside the slice, where the slice's own run holds them as reset chains, but
the top's check sees a macro pin and no flip-flop, so no verified scheme fits. Both entries are of the scheme
``other``, which the check takes on its reason and prints as not verified.

Release 1.5
-----------

Release 1.5 loads ``loop_setpoint_ready`` from the first stage of the clk_dsp reset synchronizer, so that ready is low
at the edge at which the internal reset first clears the loop port. The first stage then feeds two clk_dsp flops,
and the reset entry of release 1.4 fails on release 1.5's netlist (its floorplan database, run crossings_eco1_1)::

   FAIL  crossings    5 of 6 items passed, 17 s
           fail reset/rst_dsp_n: rst_dsp_n to u_reset_dsp.u_synchronizer.stage1: stage 1 of 2
           (u_reset_dsp.u_synchronizer.stage1) must feed one flip-flop of its own clock and nothing else, and feeds
           u_loop_port.loop_setpoint_ready, u_reset_dsp.u_synchronizer.stage2

Sign-off accepts no chain shorter than two stages (``stages is 2 or more``), and no scheme describes a first stage
read by two second stages. Both second stages are clk_dsp flops with a whole period behind the first stage, and a
first stage that has not settled in that period is the event that defeats any two-flop synchronizer. In that event
ready can fall one edge after the reset asserts, as it did in release 1.4 at every reset. So release 1.5's
configuration lists ``rst_dsp_n`` as ``other``, with that reason, and the check passes with the note
``listed with a reason, and not verified: other/rst_dsp_n`` (run crossings_eco1_2). The bench checks ready at every
edge around the fall of ``rst_dsp_n``. Release 1.4's configuration keeps the reset entry.

Test modes
----------

Every reset entry is limited to func mode, because ``test_mode`` bypasses each reset synchronizer so that the
tester holds the resets. Shift mode holds every reset pin at 1 and scan_en at 1, and the check does not search a
mode that only shifts, so no entry of its own is needed there.

Bad inputs
----------

Two edited copies of the slice configuration show that the entries are judged on the netlist's structure::

   stages = 3 on the write pointer entry:
   fail synchroniser/u_fifo.write_gray: ... stage 2 of 3 (u_fifo.u_write_pointer_sync.stage2[0]) must feed one
     flip-flop of its own clock and nothing else, and feeds u_fifo.read_binary[0], ...

   write pointer entry changed to the scheme other:
   fail qualified/u_fifo.memory: u_fifo.read_data[0] takes u_fifo.memory with no select, enable or clock gate
     that follows from a listed synchroniser out of clk_adc ...

Not checked
-----------

- The check reads structure only. Gray coding, pulse widths and the stability of the FIFO words are covered by the
  testbench's reset and FIFO runs, not here.
- The two ``other`` entries at the top rest on the slice's own run.
- The top was checked on its placed database only. It is to be repeated on the top's ``final.odb``.

Timing exceptions
-----------------

Until this change both levels bounded their crossings between whole clocks: the slice from clk_adc to clk_dsp and
back, the top from clk_dsp to every clk_adcN, each with set_max_delay of one clk_dsp period
(``-ignore_clock_latency``) and hold cut. A new path between those clocks would have taken the bound unseen. Each
exception now names the pins that capture its crossing, with its reason above it, and any other path between the
clocks is timed as synchronous:

.. list-table::
   :header-rows: 1

   * - level
     - launched by
     - captured at
     - crossing
   * - slice
     - clk_adc
     - ``u_fifo.u_write_pointer_sync.stage1*/D``, ``u_fifo.u_error_sync.stage1*/D``
     - Gray write pointer and write error into their synchronizers
   * - slice
     - clk_adc
     - ``u_fifo.read_data*/D``
     - FIFO words, read only behind the synchronized write pointer
   * - slice
     - clk_dsp
     - ``u_fifo.u_read_pointer_sync.stage1*/D``, ``u_fifo.u_running_sync.stage1*/D``
     - Gray read pointer and the reader's running flag into their synchronizers
   * - slice
     - clk_dsp (pin ``rst_dsp_n``)
     - ``u_reset.u_adc_release.stage*/RESET_B``
     - asynchronous clear of the clk_adc release synchronizer
   * - top
     - the register that drives ``u_slice*/rst_dsp_n``
     - clk_adc0 to clk_adc3
     - the same slice pin, against clk_adc only

The slice's last exception counts from the clock clk_dsp, not from the port. With ``-from [get_ports rst_dsp_n]``
the slice's timing model lost the clk_adc hold arc of ``rst_dsp_n`` (a port-based false path reaches the model, a
clock-based one does not), and the top's hold exception would have matched nothing. With the committed SDC the slow
Liberty written from the slice's hold database equals the one from the previous SDC byte for byte.

At the top the slice pin ``rst_dsp_n`` is checked against clk_dsp and against clk_adcN, and only the second is a
crossing, so the exception cannot name the pin as its end. It starts at the register that ``get_fanin -to
[get_pins u_slice*/rst_dsp_n] -startpoints_only`` finds (``u_reset_dsp.u_synchronizer.stage2`` today) and ends at
clk_adc*. A first form, ``-through [get_pins u_slice*/rst_dsp_n] -to [get_clocks clk_adc*]``, gave the same paths
in OpenSTA, but sign-off's early run on the placed top failed it::

   FAIL  exceptions   2 of 3 items passed, 22 s
         fail paths: 2 of 9 exceptions match no path in any mode: set_max_delay at
         constraints/phase_detector.func.sdc:51, set_false_path at constraints/phase_detector.func.sdc:53
   figures: timed_endpoints=13797 exceptions=9 excepted_endpoints=16 max_delays_ns=7.5

Flat timing (``scripts/flat_timing.tcl``) reads the top's SDC on both netlists, so it adds the slice's exceptions
for every slice at the same pins. The top's exception covers ``rst_dsp_n`` there too, since the path passes the
slice's hierarchical pin.

Coverage
~~~~~~~~

``scripts/crossing_paths.tcl`` lists every path between two named clocks with OpenSTA (``find_timing_paths
-unique_paths_to_endpoint``, all endpoints, both delays) and fails when one is timed by the clocks or when a hold
path is left. It ran at the slow corner with ideal clocks on a copy of the slice's hold database (``hold.odb`` of
22:39, commit a83561d), on the top's synthesized netlist with the slice's Liberty from that database, and flat on both
netlists, once with the old constraints and once with the new (run sdc_scope_1)::

   LEVEL=phase_slice OUT=/tmp CORNERS=slow SDC=constraints/phase_slice.func.sdc IN=build/xing/hold.odb \
     PAIRS=clk_adc:clk_dsp,clk_dsp:clk_adc openroad -exit -no_init -threads 4 scripts/crossing_paths.tcl
   crossing clk_adc>clk_dsp max: 610 paths to 33 endpoints, 610 bounded, 0 timed by the clocks
   crossing clk_adc>clk_dsp min: 0 paths to 0 endpoints, 0 bounded, 0 timed by the clocks
   crossing clk_dsp>clk_adc max: 7 paths to 7 endpoints, 7 bounded, 0 timed by the clocks
   crossing paths: PASS

.. list-table::
   :header-rows: 1

   * - design
     - direction
     - setup paths, whole clocks
     - setup paths, at the pins
     - hold paths, both
   * - slice, hold database
     - clk_adc to clk_dsp
     - 610 (229 start and end pairs, 33 endpoints)
     - 610, all bounded
     - 0
   * - slice, hold database
     - clk_dsp to clk_adc
     - 7 (7 endpoints)
     - 7, all bounded
     - 0
   * - top, synthesized, slice views
     - clk_dsp to clk_adcN
     - 1 a slice (``u_reset_dsp.u_synchronizer.stage2`` to ``u_sliceN/rst_dsp_n``)
     - 1 a slice, bounded
     - 0
   * - top, synthesized, slice views
     - clk_adcN to clk_dsp
     - 0
     - 0
     - 0
   * - flat, both netlists
     - clk_adcN to clk_dsp
     - 610 a slice
     - 610 a slice, bounded
     - 0
   * - flat, both netlists
     - clk_dsp to clk_adcN
     - 7 a slice
     - 7 a slice, bounded
     - 0

The lists of start point, end point and slack are identical before and after at every level, and so is
``check_setup`` (in the slice one input without a delay, ``rst_adc_n``, bounded by its own set_max_delay, and its
one endpoint ``u_reset.u_dsp_hold.stage1/D``). The script fails on a bad input. Without the two FIFO word lines the
slice gave ``610 paths to 33 endpoints, 5 bounded, 605 timed by the clocks`` and 823 hold paths; without the top's
two lines each slice pin was timed by the clocks, with a setup slack of -2.770 ns.

The routed slice's slow Liberty, written from ``final.odb`` with the committed SDC, equals the one that the build
wrote from the same database with the previous SDC.

Sign-off
~~~~~~~~

Sign-off's timing group on a copy of the routed slice (``final.odb`` of 23:02, commit a83561d, run sdc_scope_2)
passes with the same figures as with the previous SDC, and four more exceptions::

   signoff run signoff/phase_slice.toml --only timing -j 4 --out build/so_timing
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  sdc          21 of 21 items passed, 122 s
   figures: period_ns=7.5 setup_slack_ns=0.32649 hold_slack_ns=0.03795 timed_endpoints=14371 exceptions=15
     excepted_endpoints=90 max_delays_ns=7.5

With the previous SDC the same run gave ``exceptions=11`` and otherwise the same figures. ``constrained`` reports
``crossings/func pass every path between clocks is timed or bounded``.

The top was placed as CI places it (``make ci-top-flow SLICE_VIEW_STAGE=place``, run sdc_scope_3), on the slice
placed again with the new SDC. On that placement ``crossing_paths.tcl`` finds the same four bounded paths with
both SDCs (slack 3.77 to 3.97 ns), and sign-off's early run gives the same figures with both::

   signoff run signoff/phase_detector.toml --early build/phase_detector/place.odb -j 4 --out build/so_early_top
   PASS  constrained  19 of 19 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 21 s
   PASS  sdc          26 of 26 items passed, 22 s
   figures: timed_endpoints=13797 exceptions=9 excepted_endpoints=24 max_delays_ns=7.5

The top was placed once more after the last change to its SDC, with the same placement figures (setup WNS
0.110 ns), the same four paths and the same sign-off figures. ``make ci-place-check`` on the slice placed with the
new SDC passes, with no SDC object that matches nothing in the flow's logs.

Lane plan
~~~~~~~~~

The top's exception names no instance of the top's own logic. It finds its start from the slice pins, and the
slices keep the names ``u_slice0`` to ``u_slice3`` when the top is cut into lanes (``u_lane0`` to ``u_lane3``
with ``u_station``, ``u_capture_buffer`` and ``u_sequencer``, and ``u_centre``). It therefore holds for both
hierarchies. Should a lane register the synchronized reset again before the slice pin, ``get_fanin`` finds that
register, which is then the right start. The lanes' specification adds no other path from clk_dsp into a slice
pin that the slice checks against clk_adc (a slice reset reaches the engine as ``status_adc_reset``, a clk_dsp
output). When the lane RTL lands, ``crossing_paths.tcl`` on its synthesized netlist shows any such path as timed
by the clocks.

Open points
~~~~~~~~~~~

- ``crossing_paths.tcl`` ran at the slow corner with ideal clocks. Sign-off's timing group covered every corner on
  the routed slice only.
- The top was not routed with the new SDC, and ``make flat-timing`` was not rerun, since it needs both levels'
  sign-off netlists and SPEF. The new lines of ``scripts/flat_timing.tcl`` were checked on the synthesized
  netlists only.
- Shift mode has no crossing exceptions and was not looked at again.
