Top through global placement
============================

The top was built with ``make top-place`` on the placed slice's views: Yosys with the slice as a black box,
floorplan with the slice row and the capture SRAMs, scan swap, power grid, timing-driven global placement at a
target density of 0.60, scan stitching, repair and legalization. Timing uses placement parasitics, ideal clocks,
setup at the slow corner and hold at the fast corner with 5% OCV, and the slice's Liberty views from its placed
database.

Failed runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - tool's line
     - cause
     - fix
   * - 1
     - ``[ERROR PDN-0179] Unable to repair all channels.``
     - the slice row was centred in a wider core, which left 6 um columns of rows at both ends with no strap
     - die width set so that the slice row fills the core (3,628.56 um)
   * - 2
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``
     - the fixed clock muxes were placed in R0 on flipped rows
     - each mux takes its row's orientation
   * - 3
     - ``[ERROR DPL-0036] Detailed placement failed.`` on ``u_loop_port.loop_phase[49]``
     - loop-port pins spread along the whole east edge, beside the slice row, so their registers went where no row
       is free
     - east and west pins kept beside the north strip
   * - 4
     - ``[ERROR DPL-0036] Detailed placement failed.`` on ``wire22495``
     - repeaters for nets between the north and south strips (test_mode and scan_clk to the clk_adc muxes) fell into
       the channels between slices, which were hard blockages
     - the channels became soft blockages, which take only buffers

In run 3 the routability-driven placer reported ``Number of overflowed tiles: 102614 (80.95%)`` and inflated cells
by 41%. The slices' abstracts block every layer up to TopMetal1, so their tiles read as overflow, and the figure
says nothing about the strips. Placement at the top is therefore timing-driven only.

Run 5
-----

::

   floorplan: 21678 cells without ABC buffers, cells 354704 um2, macros 385067 um2, area outside slices 1350265 um2, utilization 54.8%
   chain 16 clk_dsp 945 flops, last g_capture\[1\].u_capture_buffer.bypass_word\[9\]$_DFFE_PP_
   chain 19 clk_fab 109 flops, last u_register_bridge.fab_address\[1\]$_DFFE_PP_
   place: cells 32848, cell area 471047 um2, macro area 5373759 um2, utilization 90.4%, setup WNS -4.447 ns TNS -455.35 ns (slow), hold WNS -3.530 ns (fast)

The utilization in the last line counts the slices too. Outside the slice row, cells and SRAMs take 54.8% at the
floorplan, against the 52.5% of the first synthesis on which the outline was set, because the pipelined engine
added 2,600 cells. After repair the standard cells take 471,047 um2, so 63.4% of the area outside the slices.

Worst setup slack by group of endpoints (slow corner, 341 failing endpoints):

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ns)
     - count
     - cause
   * - ``u_adaptation_engine.u_multiplier``
     - -4.45
     - 116
     - partial products summed in one stage, about 60 levels; the multiplier's cells also spread along the strip
   * - ``u_adaptation_engine.g_sequencer``
     - -2.11
     - 61
     - sequencer arithmetic into the table write data
   * - ``g_capture`` (capture buffers)
     - -2.14
     - 13
     - paths into the capture SRAMs
   * - slice inputs ``scan_in``
     - -3.82
     - 12
     - func-mode scan_in budget of 3.75 ns against 3 mm from the west pins
   * - slice inputs ``rst_dsp_n``, ``setpoint_phase``, ``cfg_address``
     - -3.22 to -0.88
     - 52
     - judged against the slice's view, see below
   * - ``u_register_bank``
     - -0.69
     - 60
     - read-data multiplexing

The loop port meets its budgets at this stage: ``loop_phase[1]`` output +0.17 ns, ``loop_setpoint_phase[3]`` input
+1.51 ns, and ``ahb_hrdata[16]`` +6.52 ns.

Slice views
-----------

The slice's Liberty views in run 5 were written from its placed database, before any clock tree. They carried
``max_clock_tree_path`` arcs on clk_dsp of 16.0 ns (slow), because the SDC's port driver (sg13g2_buf_2) was counted
into the unbuffered clock net of 1.83 pF, and ``report_checks`` then placed the slice's outputs at -15.5 ns
(``u_slice0/result_amplitude[0]``), while ``report_dcalc`` gave the arc itself as 0.50 ns. Every figure on a path
into or out of a slice in run 5, the hold of -3.53 ns from ``u_slice1`` into its capture SRAM included, is
therefore not meaningful.

The slice SDC now leaves the clock ports' driver out when the views are written (``TIMING_VIEWS``). The arc into
the slices' inputs is then sane, but the views still carry 11.2 ns of ``max_clock_tree_path`` from the
unbuffered clock network, so paths out of a slice still read far too good (``u_slice0`` to
``u_loop_port.loop_phase[8]`` +17.35 ns). That stays until the views are written after the slice's clock tree.

Run 6
-----

Same flow on the corrected views and the next top RTL::

   floorplan: 21940 cells without ABC buffers, cells 356457 um2, macros 385067 um2, area outside slices 1350265 um2, utilization 54.9%
   place: cells 33354, cell area 470744 um2, macro area 5373759 um2, utilization 90.4%, setup WNS -5.552 ns TNS -386.89 ns (slow), hold WNS -0.186 ns (fast)

.. list-table::
   :header-rows: 1

   * - endpoints
     - run 5 worst (ns)
     - run 6 worst (ns)
     - run 6 count
   * - ``u_adaptation_engine.u_multiplier``
     - -4.45
     - -5.55
     - 130
   * - ``u_adaptation_engine.g_sequencer``
     - -2.11
     - -0.93
     - 22
   * - ``g_capture``
     - -2.14
     - -0.69
     - 10
   * - ``u_register_bank``
     - -0.69
     - -0.24
     - 5
   * - slice inputs
     - -3.82
     - -0.21
     - 1

The multiplier stays the one real setup failure: ``u_adaptation_engine.u_multiplier.multiplier[5]`` to
``partial[54]`` at -5.55 ns. The hold miss of -0.186 ns is the loop-port output hold on ``loop_valid[1]``, which the
plan pads with delay cells behind each output register. The loop port meets its setup budgets here
(``loop_phase[12]`` +0.20 ns, ``loop_setpoint_phase[3]`` +1.59 ns).

``signoff run signoff/phase_detector.toml --early build/phase_detector/place.odb``::

   PASS  constrained  19 of 19 items passed, 20 s
   PASS  exceptions   3 of 3 items passed, 20 s
   PASS  sdc          26 of 26 items passed, 20 s
   SIGNOFF PARTIAL phase_detector (not signed off): 4 passed; not applicable: placement; ...

Not checked
-----------

No clock tree, timing repair or routing. The top's hold figures and every slice boundary figure wait for views
written after the slice's clock tree.
