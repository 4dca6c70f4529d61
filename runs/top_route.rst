Top routing
===========

The top's global route is the first stage that has not converged. The trials below were run with a copy of
``flow/common/groute.tcl`` that allows congestion and stops after three passes, so that the congestion report is
written, on the top's hold-stage databases.

Trials
------

The first trial used the slice abstract as ``write_abstract_lef -bloat_occupied_layers`` writes it, which blocks
Metal1 to Metal5 and TopMetal1 over the whole slice. Four slices then cover 5.1 of the die's 6.6 mm2, and the top's
31,000 cells route in the north strip alone::

   Metal2     Vertical       329725        109101          66.91%
   Metal3     Horizontal     406850        194868          52.10%
   [INFO GRT-0018] Total wirelength: 6130188 um
   Total          1180278        700513           59.35%            60 / 28 / 151900

Gcells inside the slice outlines (capacity 0) carried up to 33 top nets each, such as ``reference_amplitude`` and
``step_shift``, which run between the register bank and the engine in the north strip. The strip's own tracks
were full, and the router had pushed its detours into the slices.

The slice uses little of Metal5 (41,000 um of its 1.49 million um of signal wire) and only its supply straps on
TopMetal1. The abstract was therefore written from the slice's own shapes grown by 1 um
(``write_abstract_lef -bloat_factor 1``, 21 MB), so that the top can route over the slices where they leave those
layers free. On the top placed against that abstract:

.. list-table::
   :header-rows: 1

   * - abstract, layer reserves (Metal2, Metal3, above)
     - blockages
     - overflow after three passes
   * - whole layers blocked, 0.3, 0.3, 0.1
     - 9,996
     - 151,900
   * - own shapes, 0.65, 0.5, 0.15
     - 1,542,348
     - 17,832
   * - own shapes, 0.3, 0.3, 0.1
     - 1,542,348
     - 7,009

The remaining overflow lies over the centre slices, between x = 1,200 and 2,400 um and y = 1,000 and 1,600 um,
where the engine and the register bank reach all four slices.

Full run
--------

The first full global route (run top_route_1 in ``build/``, on the rebuilt top after its hold stage) with the
lighter reserves and 50 passes still overflowed after 20 passes, at about 1.5 minutes a pass on one thread. Each
time the router gave up on a pass round, it dropped the non-default rule of one more clock root and started another
round of passes::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_dsp_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_fab_clk

The top's route settings now drop the clock roots' rule before global routing and bound both routers: global
routing stops after 10 passes and leaves its overflow to the detailed router, which stops after 20 passes, so that a
layout is written whatever its state. The second full run (top_route_2) ended global routing in under five
minutes, with overflow left on Metal5 over the centre slices::

   Metal5          1135214        297618           26.22%             9 /  1 / 9811
   Total           2460318        711048           28.90%            15 / 13 / 12010
   [INFO GRT-0018] Total wirelength: 6215104 um
   groute_first: ... setup WNS -2.951 ns TNS -178.48 ns (slow), hold WNS -0.946

Setup on global-route parasitics fell from -0.209 ns at the hold stage to -2.951 ns, since the detours around the
congestion lengthen the nets between the engine, the register bank and the slices. The stage's repair then spent
13 minutes in ``repair_design`` with no net repaired and 32,244 nets still listed, and was stopped. No routed top
exists yet, so the top's sign-off run, GDS and views are open. An early sign-off run on the top's hold-stage
database (``signoff run --early``) passed lock, constrained, exceptions and sdc (26 items).

A scratch copy of the global-route stage without its repair step (not committed) ran on the same hold-stage
database to see how far the layout gets. Global routing ended as in top_route_2 (overflow 12,010). Antenna repair
then found 484 violations, inserted 540 diodes and still found 323, and its next round had not ended after more
than 25 minutes, each round rerouting the touched nets through the congestion. Detailed routing was not reached in
the session.

Routability-driven placement
----------------------------

The top's placement was not routability-driven, since with whole-layer slice abstracts the placer read the slices
as overflow. With the slice's own shapes that reason falls away, so one placement was tried with
``-routability_driven`` on the same grid database and judged by the same three-pass global route:

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS at placement (ns)
     - overflow after three passes
   * - timing-driven (the flow's)
     - +0.116
     - 7,009
   * - timing- and routability-driven
     - -2.876
     - 9,954

It was worse on both counts, so the flow keeps its placement.

Not checked
-----------

A floorplan with a taller north strip, or the engine's sequencers placed nearer the slices they serve, would lower
the demand over the centre slices. Neither was tried, since the first changes the 2:1 outline and the second the plan's
placement of the engine east of centre.
