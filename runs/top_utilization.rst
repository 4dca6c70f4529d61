Top utilization, third attempt
==============================

The top starts at 65.0% of the area outside the slice row against the specification's 52% (run
top_lanes_route_12 and every later top). Two RTL attempts had brought it down from 66.6%: each lane's multiplier
built for one product every four cycles, and clock gates in place of the sequencers' hold multiplexers
(``runs/cells_by_unit.rst``). The third attempt left the RTL alone and asked how far technology mapping can go.

Run top_utilization_1
---------------------

Commit b2c02c6 with two changes to the top's synthesis only, in a scratch build that held release 1.2's slice
views, 4 threads, synthesis to placement:

- ABC mapped for area (``strash``, ``dch``, ``amap``, then the same ``topo``, ``stime -c``, ``buffer -c``,
  ``upsize -c`` and ``dnsize -c`` as ``flow/common/abc.script``), in place of the delay-driven ``map``.
- Yosys's default carry-lookahead units in place of the Kogge-Stone map.

The slice's synthesis was not touched. Figures from the floorplan and placement logs:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (top_lanes_route_14 to 24)
     - top_utilization_1
   * - synthesized cell area (slow library, before the scan swap)
     - 458,686 um2
     - 438,213 um2
   * - floorplan, cells without ABC's buffers
     - 28,475 (493,031 um2)
     - 25,981 (470,639 um2)
   * - utilization at the floorplan, outside the slice row
     - 65.0%
     - 63.3%
   * - placement, setup endpoints short before repair
     - 42
     - 244 (-2.064 ns)
   * - placement, setup WNS / TNS after repair (slow)
     - +0.703 / 0 ns
     - -4.110 / -224.73 ns
   * - utilization after placement, outside the slice row
     - 68.6%
     - 68.1%

The area map took 1.7 points off the start and cost 4.8 ns of setup at placement. The worst paths run into the
engines' arithmetic (``u_lane1.u_sequencer.u_arithmetic.term_held[15]``), whose adders the separate maps of
``flow/common/synth.tcl`` keep delay-optimal, and which the area map builds nearly as ripple chains again. The
attempt was not taken further than placement.

Where the area goes
-------------------

The floorplan counts 1,351,285 um2 outside the slice row, of which the four capture SRAMs take 385,067 um2. The
4,270 flops that the specification's registers need are ``sg13g2_sdfrbpq_1`` after the scan swap, 63.504 um2 each,
271,162 um2 in all. Macros and flops alone therefore fill 48.6% before any logic. At 52% the remaining logic would
have to fit in 46,400 um2, about a fifth of the 221,900 um2 that it takes in release 1.2, and the area map gave
only 22,400 um2 of that. The start of 52% cannot be reached in this die without removing registers that the
specification asks for, so the miss stays listed in ``signoff/pending`` with release 1.2's figure of 65.0%.
