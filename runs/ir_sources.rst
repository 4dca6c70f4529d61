Supply feeds for static IR drop
===============================

The specification limits static IR drop to 3% of the supply per rail. Since the drops of the two levels add, the
limit is shared as 1.5% for the slice, measured from its TopMetal1 supply pins, and 1.5% for the top, measured
from its TopMetal2 supply pins (``ir_drop_pct = 1.5`` in each level's locked limits). The sign-off check ``ir``
holds each net at its supply voltage only at the points of ``power.sources``, else over the whole of its block pins
on their top layer. A whole strap held at the supply shows almost no drop along it, so each level names the points
where chip integration actually feeds it. The points stand under ``# POWER`` in ``signoff/phase_slice.toml`` and
``signoff/phase_detector.toml``.

Slice
-----

The slice's supply pins are its TopMetal1 straps, 2.2 um wide at a 37.8 um pitch, which run the height of the
slice. The top's TopMetal2 straps run east to west over the slices at the same pitch, and the top's grid joins
each of them to every slice strap of its net that it crosses (``add_pdn_connect`` between TopMetal1 and TopMetal2
in the top's slice grid). Those crossings are the slice's feeds:

.. list-table::
   :header-rows: 1

   * - net
     - slice straps, x of centre (um)
     - top straps crossing them, y of centre in the slice (um)
     - points
   * - VDD
     - 33.15 + 37.8 i, i = 0 to 22
     - 13.23 + 37.8 k, k = 0 to 36
     - 851
   * - VSS
     - 14.25 + 37.8 i, i = 0 to 22
     - 32.13 + 37.8 k, k = 0 to 36
     - 851

The top's VDD straps lie at y = 39.69 + 37.8 k and its VSS straps at y = 20.79 + 37.8 k, and every slice stands at
y = 26.46 um in R0, so all four copies see the same points. We read both sets of positions from the placed top
(the TopVia2 arrays over ``u_slice0``: 851 a net) and the slice after hold repair. The points are the product of
the two columns above::

   [["TopMetal1", round(x0 + 37.8 * i, 2), round(y0 + 37.8 * k, 2)] for k in range(37) for i in range(23)]

with (x0, y0) = (33.15, 13.23) for VDD and (14.25, 32.13) for VSS. If the top's slice row or its TopMetal2 offset
moves, the points move with it.

Top
---

The top's supply pins are its TopMetal2 straps, 2.2 um wide at a 37.8 um pitch, 48 of each net, which run east to
west across the whole core from x = 9.6 to 3,618.72 um. We take the chip as wire-bonded on the kit's I/O pad ring
(the kit ships pad cells and no bumps), so its supply pads feed a core ring, and the chip's grid can meet our
straps only at their two ends, since TopMetal2 is the top layer. We therefore feed each TopMetal2 strap at both ends
(x = 10.7 and 3,617.62 um), 96 points a net, and nowhere along it. We checked every point against the straps of the
placed top. Any drop in the chip's ring and pads lies outside our 3%.

Runs
----

No routed slice existed yet, so we routed a copy of the slice after hold repair in ``build/xing_work`` with the
flow's global and detailed route scripts (4 threads, 0 router violations, 0 antenna violations) and ran the
power and IR checks on it, from an uncommitted copy of the configuration whose ``odb`` pointed there::

   signoff run build/xing_work/slice_power_routed.toml --only power,ir -j 4 --out build/xing_work/slice_power

   pass total: 32.07 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.042583 % (at most 1.5), 0.511 mV at clkbuf_2_2_0_u_cic.integrator_clk (150, 899.25)
   pass drop/VDD: 0.037083 % (at most 1.5), 0.445 mV at clkbuf_2_2_0_u_cic.integrator_clk (150, 896.367)
   note: static, with ideal supplies: VSS at the 851 points of power.sources; VDD at the 851 points of power.sources

.. list-table::
   :header-rows: 1

   * - figure (slice, typical corner, workload)
     - trial route
     - flow's final.odb
   * - power
     - 32.07 mW
     - 32.17 mW
   * - clock, sequential, combinational, macro
     - 8.42, 13.98, 9.09, 0.57 mW
     - 8.22, 14.01, 9.37, 0.57 mW
   * - drop, VDD
     - 0.445 mV (0.037%)
     - 0.441 mV (0.037%)
   * - drop, VSS
     - 0.511 mV (0.043%)
     - 0.530 mV (0.044%)

The flow then wrote the routed slice (``build/phase_slice/final.odb`` of 01:25), and the committed configuration
ran on a copy of it::

   pass total: 32.17 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.044167 % (at most 1.5), 0.53 mV at clkbuf_leaf_68_clk_dsp_regs (862.997, 612.057)
   pass drop/VDD: 0.03675 % (at most 1.5), 0.441 mV at clkbuf_3_6_0_clk_dsp_regs (693.84, 1212.87)

The slice's drop is small because its straps are fed every 37.8 um along their length and join the Metal1 rails
at every crossing. With one VDD point moved 7 um off its strap, the check stops::

   error drop/VDD: power.sources: ['TopMetal1', 40.15, 13.23] lies on no wire of VDD

Not checked
-----------

- The top's drop is not measured yet, since no routed top exists. A scratch route of the top after its clock
  tree (global route with congestion allowed, four detailed-route iterations) was still routing after two hours at
  four threads and was stopped, so the top's feeds are checked only for lying on their straps.

A hand estimate of the top's drop along its TopMetal2 straps, before any measurement: a strap 2.2 um wide at
0.0145 ohm a square has 23.8 ohm over its 3,609 um. The four slices draw 4 x 32.17 mW, 107 mA a rail at 1.2 V,
spread over the 38 straps that cross them, about 2.8 mA a strap. Fed at both ends, a uniformly loaded strap drops
I R / 8 at its centre, about 8.5 mV or 0.7% of the supply. The top's own cells and SRAMs load the northern straps
further, so the slices alone take about half of the top's 1.5% share, and the measured figure may come close to it.
