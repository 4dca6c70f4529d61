Hand-off views and make signoff
===============================

``make handoff`` writes each routed level's views with ``flow/common/views.tcl`` (OpenROAD, 4 threads), one corner a
session, and gathers them with the GDS, the SDCs, the hold table and the run records under ``build/handoff/``.
``make signoff`` builds both levels to GDS, runs the signoff command on the slice and then on the top, the own
checks and the hand-off, and prints a summary. The rules are in ``mk/handoff.mk``. No routed top existed yet, so
the runs below used the routed slice of run slice_route_1 and the placed top, copied into a build folder of our
own.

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
affected, since it reads the netlists and SPEF.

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

Open
----

- No routed top yet: its SPEF, Liberty from extracted parasitics and GDS copy are untried, and ``make signoff`` has
  not run whole.
- The netlist with supply pins has not been through an LVS of our own. Sign-off's lvs compares the GDS with the
  database.
- The views' early clock-to-output at the slice's outputs (about 0.08 ns at the slow corner) stays in the top's
  timing from the views. Flat timing is the measure.
