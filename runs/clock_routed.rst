Clock figures from the routed layouts
=====================================

The clock reports of ``make slice-cts`` and ``make top-cts`` time the trees on the clock-tree databases with
placement estimates. They gave the slice 0.429 ns of skew over its registers and 0.517 ns over all its sinks at the
slow corner, against 0.6 ns. Those are forecasts, and the figures quoted against the targets have to come from the
routed layouts. We therefore run the same reports on each level's final database with the level's own extraction,
and extend flat timing with the skew within each slice instance.

Every figure below comes from the build of release 1.3 (layout of commit f8c8b8f's design files, the top of run
top_lanes_route_24 with its antenna stage), with the report scripts of this record. Nothing in the layouts was
rebuilt. ``make -n`` of each target planned only the report sessions.

What runs
---------

- ``make slice-clock`` runs ``scripts/clock_report.tcl`` on ``build/phase_slice/final.odb``, with
  ``final_slow.spef`` or ``final_fast.spef``, in func and shift mode. Each session loads one corner only, since a
  session with both corners mixes their clock latencies. The SPEF is read before and after the SDC, as in flat
  timing, so that ``at_mean_arrival`` and the shift SDC's clk_adc offset are measured on the extracted tree. A
  driver with loads but without parasitics fails the session. The report is ``build/checks/clock_phase_slice.rpt``.
- ``make top-clock`` first measures the routed slice's own tree from an ideal edge at its clock pins, with the same
  SPEF, at each corner (``build/checks/clock_slice_tree.txt``). It then runs ``scripts/top_clock_report.tcl`` on
  ``build/phase_detector/final.odb`` with its own ``final_slow.spef`` or ``final_fast.spef`` and the slice's routed
  Liberty views, in both modes. The report is ``build/checks/clock_phase_detector.rpt``.
- ``make flat-timing`` links both levels' final netlists flat with sign-off's SPEF, as before, and now also gives the
  skew of each clock within each slice instance, over its registers and over all its sinks with the SRAM clock pins,
  held to 0.6 ns. In shift mode it also prints scan_clk's arrival at each slice's ADC capture registers.

Both report targets fail on a missed limit, on a file that cannot be read, and on any line that a session must print
and did not. ``make signoff`` runs both. The cts-stage reports keep every line they had, and the slice's tree latency
file for the top's tree stages came out byte-identical after the change.

What each figure measures
-------------------------

Insertion is the late arrival of the rising clock at a clock pin, counted from the clock's port with the late derate
of 5%. Skew is the spread of that arrival over the sinks named in the line: the registers alone, or all sinks with
the SRAM clock pins. At the top the slice is a macro with a Liberty view, so ``top-clock`` takes each slice's
registers and SRAM clock pins as the arrival at the slice's clock pin plus the slice's own tree measured from an
ideal edge at that pin. "Block registers" covers the top's registers and every slice's registers, and "all sinks"
adds the top's capture SRAMs and the slices' SRAMs. The loop-port line in ``top-clock`` is the late arrival, while
flat timing gives the midpoint of early and late arrival, as the port budgets count it. In shift mode the slice's
"both trees" line holds scan_clk over both of its trees with the clk_adc leg at the offset that the slice's shift SDC
models, so the flat figure is the one of record there.

Report lines
------------

``make slice-clock``::

   func slow clk_dsp: registers 3127, insertion min 1.754 mean 1.849 max 1.991 ns, skew 0.236 ns
   func slow clk_dsp: all sinks 3130, skew 0.335 ns
   func slow clk_adc: ADC capture registers 28, insertion min 0.670 mean 0.678 max 0.687 ns (limit 1.200)
   func fast clk_dsp: registers 3127, insertion min 0.733 mean 0.775 max 0.854 ns, skew 0.121 ns
   func fast clk_dsp: all sinks 3130, skew 0.163 ns
   shift slow both trees: registers 3399, insertion min 1.743 max 1.991 ns, skew 0.248 ns; all sinks 3402, skew 0.335 ns (clk_adc leg at its modelled offset)
   shift fast both trees: registers 3399, insertion min 0.702 max 0.854 ns, skew 0.152 ns; all sinks 3402, skew 0.163 ns (clk_adc leg at its modelled offset)

``make top-clock``::

   func slow clk_dsp: top registers 4163, insertion min 3.979 mean 4.136 max 4.437 ns, skew 0.458 ns
   func slow clk_dsp: loop-port registers 152, min 4.014 mean 4.068 max 4.117 ns
   func slow clk_dsp: SRAM clock pins 8, insertion min 3.675 max 3.791 ns, 0.461 ns before the top registers' mean
   func slow clk_dsp: u_lane1.u_capture_buffer.u_sram.u_macro/A_CLK at 3.675 ns, 9 driving flops 4.032 to 4.160 ns, lead 0.398 ns over their mean (plan up to 0.4)
   func slow clk_dsp: block registers 3.966 to 4.437 ns, skew 0.471 ns; all sinks skew 0.762 ns; insertion max 4.437 ns
   func slow clk_fab: block registers 4.341 to 4.352 ns, skew 0.011 ns; all sinks skew 0.011 ns; insertion max 4.352 ns
   func slow clk_adc1: ADC capture registers of u_slice1 up to 0.882 ns (limit 1.200)
   func slow: u_slice0 clk_dsp registers 4.022 to 4.266 ns, skew 0.244 ns; all sinks 3.923 to 4.266 ns, skew 0.343 ns
   shift slow scan_clk: block registers 4.137 to 4.608 ns, skew 0.471 ns; all sinks skew 0.762 ns; insertion max 4.608 ns
   shift slow: u_slice1 both trees registers 4.173 to 4.447 ns, skew 0.274 ns; all sinks 4.074 to 4.447 ns, skew 0.373 ns
   func fast clk_dsp: block registers 1.666 to 1.889 ns, skew 0.223 ns; all sinks skew 0.313 ns; insertion max 1.889 ns
   shift fast scan_clk: block registers 1.704 to 1.961 ns, skew 0.257 ns; all sinks skew 0.313 ns; insertion max 1.961 ns

``make flat-timing THREADS=4``, new lines::

   func slow clk_dsp: u_slice0 registers 3127, insertion min 4.046 max 4.288 ns, skew 0.242 ns; all sinks 3130 (SRAM 3), skew 0.341 ns
   func fast clk_dsp: u_slice0 registers 3127, insertion min 1.722 max 1.853 ns, skew 0.131 ns; all sinks 3130 (SRAM 3), skew 0.172 ns
   shift slow scan_clk: u_slice1 registers 3399, insertion min 4.196 max 4.587 ns, skew 0.391 ns; all sinks 3402 (SRAM 3), skew 0.489 ns
   shift slow scan_clk: ADC capture registers of u_slice1 28, insertion min 4.571 max 4.587 ns (no limit in shift mode)
   shift fast scan_clk: u_slice0 registers 3399, insertion min 1.761 max 1.926 ns, skew 0.165 ns; all sinks 3402 (SRAM 3), skew 0.172 ns

Flat timing passed in every mode and corner, and its earlier lines are the same as in the release run.
``slice-clock`` and ``top-clock`` passed.

The first version of ``top-clock`` held the capture SRAMs' clock to at most 0.4 ns before the mean of all the top's
registers, and failed at 0.461 ns (func) and 0.466 ns (shift) at the slow corner. The floorplan note's 0.4 ns is the
lead over the flops that drive each SRAM, which the slice's report already measures. The top's report now measures
it in the same way, per SRAM port, and keeps the lead over all the top's registers as a printed figure. The worst
lead is 0.398 ns, at lane 1's port A (9 driving flops), and lane 1's port B reads 0.387 ns, so the top meets the
plan's 0.4 ns with 2 ps to spare. ``SRAM_LEAD_LIMIT=0.3 make top-clock`` failed with four ports over 0.3 ns at the
slow corner in func mode (``u_lane1...A_CLK 0.398 ns ahead of its driving flops' mean, over 0.3 ns``).

Before and after
----------------

Slow corner unless marked, in ns. The cts-stage figures are from ``build/phase_slice/cts.clock.rpt`` and
``build/phase_detector/cts.clock.rpt`` of the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - cts stage, estimates
     - routed, report
     - routed, flat
   * - slice clk_dsp insertion over registers
     - 1.885 to 2.314
     - 1.754 to 1.991
     -
   * - slice skew, registers / all sinks
     - 0.429 / 0.517
     - 0.236 / 0.335
     - 0.242 / 0.341 in each slice
   * - slice skew, registers / all sinks, fast
     - 0.352 / 0.363
     - 0.121 / 0.163
     - 0.131 / 0.172
   * - skew within a slice in shift mode, registers / all sinks
     - 0.441 / 0.529 (top report)
     - 0.244 to 0.279 / 0.343 to 0.373 (top report)
     - 0.242 to 0.391 / 0.341 to 0.489
   * - block skew, clk_dsp registers / all sinks
     - 0.546 / 0.713
     - 0.471 / 0.762
     - 0.762 over all sinks
   * - clk_dsp insertion, max
     - 4.479
     - 4.437
     - 4.437
   * - clk_fab insertion
     - 4.252 to 4.273
     - 4.341 to 4.352
     - 4.341 to 4.352
   * - clk_adcN at the capture registers, max
     - 0.909 to 0.912
     - 0.824 to 0.882
     - 0.936 to 1.022
   * - scan_clk insertion, max
     - 4.647
     - 4.608
     - 4.608
   * - loop-port registers, clk_dsp
     - 4.049 to 4.202 (late)
     - 4.014 to 4.117 (late)
     - 3.791 to 3.889 (midpoint)
   * - capture SRAM lead over the top registers' mean
     - 0.375
     - 0.461
     -
   * - capture SRAM lead over its driving flops' mean, worst port
     -
     - 0.398 (lane 1, port A)
     -
   * - scan_clk at a slice's clk_adc pin after its clk_dsp pin
     - 1.279 to 1.389
     - 0.889 to 1.141
     -

On the routed slice the clk_dsp tree is about 0.13 ns shorter on average than the estimate said, and its latest
registers come 0.32 ns earlier, so the slice's skew is 0.236 ns over its registers and 0.335 ns with the SRAM clock
pins. The routed top
reaches the slices' clk_dsp pins about 0.1 ns later than the estimate, and the block's registers spread over
0.471 ns. The block's widest spread is between the capture SRAMs (3.675 ns) and the latest top registers
(4.437 ns), 0.762 ns against 0.8 ns, in both the report and flat timing.

The view-based figures of the clk_adc leg read up to 0.14 ns earlier than flat timing (0.882 against 1.022 ns at the
capture registers of u_slice1). The slice's tree is measured from an ideal edge, while flat timing drives it with
the slew of the top's clk_adc mux. For the clk_adc leg and for the skew within a slice in shift mode, flat timing is
the figure of record.

Failing on bad input
--------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``CLOCK_SKEW_LIMIT=0.2 make slice-clock``
     - ``func slow limit missed: clk_dsp: skew among registers 0.236 ns over 0.200 ns``, the same for the shift
       sessions and both trees, ``no line "func slow ... :.clock.limits.met"``, make fails
   * - ``make slice-clock CLOCK_SLICE_PARASITICS=build/phase_slice/nowhere``
     - ``clock report failed: cannot read build/phase_slice/nowhere_slow.spef`` in each session, then a
       ``no line`` message for each of the 26 required lines, make fails
   * - ``make top-clock CLOCK_TOP_PARASITICS=build/phase_detector/nowhere``
     - ``clock report failed: cannot read build/phase_detector/nowhere_slow.spef`` in each session, make fails
   * - ``SLICE_SKEW_LIMIT=0.2 make flat-timing``
     - 16 misses at the slow corner, among them ``shift slow limit missed: scan_clk: skew among the registers of
       u_slice1 0.391 ns over 0.2 ns``, make fails. The fast corner's figures (at most 0.172 ns) stay under 0.2 ns.
   * - the top's SPEF given to the slice's session (by hand)
     - ``clock report failed: 37921 drivers with loads lack parasitics in build/phase_detector/final_slow.spef``

Run times
---------

With four threads: ``make slice-clock`` 52 to 55 s, ``make top-clock`` 95 to 103 s (two slice sessions and four top
sessions), ``make flat-timing`` 264 to 275 s.

Open
----

- The capture SRAMs' lead over their driving flops is 0.398 ns at worst against the plan's 0.4 ns, so a later
  change to the top's tree can break it. The SRAM paths pass sign-off's setup and hold.
- The skew within a slice in shift mode reaches 0.391 ns over registers and 0.489 ns over all sinks in u_slice1
  (flat, slow corner), where scan_clk reaches the slice's clk_adc pin latest. The view-based report reads 0.274 ns
  there.
- Insertion and skew use late arrivals with the derate, in both scripts and in flat timing. Early arrivals were not
  reported.
