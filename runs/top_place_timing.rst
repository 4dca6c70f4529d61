Top placement timing
====================

After the engine's multiplier was pipelined (carry-save rows, one 40-bit add and the step shift in the last stage),
the top still missed setup by about 3 ns at placement. Figures are at the slow corner with 5% OCV and ideal
clocks, hold at the fast corner, from the ``place:`` line of each run.

Setup repair at placement
-------------------------

We added ``repair_timing -setup`` after legalization at both levels, since synthesis maps without a working delay
target (below). The slice went from -0.559 ns to +0.075 ns. The top stayed at -3.17 ns, and its worst path showed
why::

   0.314 ^ u_adaptation_engine.u_multiplier.sum_vector[2]$_DFF_P_/Q
   3.136 ^ rebuffer17829/X (sg13g2_buf_1)
   ...                                  (about 35 buf_1 in a row)
   6.618 ^ rebuffer17779/X (sg13g2_buf_1)
  10.095 v u_adaptation_engine.u_multiplier.product_step[4]$_DFF_P_/D
  -3.172   slack (VIOLATED)

The ``sum_vector`` flops stood in the south strip (y = 11 to 42 um) and ``product_step`` in the north strip
(y = 1,500 um), so the add crossed the slice row through a repeater chain. Taking the ``rebuffer`` cells out and
repairing again without buffering gave -3.11 and -3.02 ns: the distance, not the buffers, was the cause.

Synthesis without a delay target
--------------------------------

ABC's own timing shows where the mapping loses speed. Its critical path starts at a port and runs through a NOR2
with a fanout of 799 and an inverter with a fanout of 1,466 (the synchronous clears)::

   ABC: Path  2 --    6691 : 2  799 sg13g2_nor2_1  A =   7.26  Df =23658.8-13268.0 ps
   ABC: Path  3 --    6908 : 1 1466 sg13g2_inv_1   A =   5.44  Df =138927.6-76803.5 ps
   ABC: WireLoad = "50k"  Gates =  25368 ( 11.9 %) ... Delay =4381413.00 ps

Area recovery takes that path as the required time and relaxes every other path, and the ABC script reads no
``-D`` (the delay target we tried first changed nothing, and was taken back). A single ``&dch; &nf`` round in place
of ``dch; map`` gave -0.925 ns at the slice and -1.867 ns at the top, so we kept the present script. The clears stay
a known cost of mapping. Buffering the clear nets ahead of ABC is the next thing to try.

South strip
-----------

The area outside the slice row is counted for utilization, and the 45 um strip under the row held about 160,000
um2 of free rows. The global placer spread engine logic into it. A partial blockage over the strip (15% and 20%,
placement density 0.68 and 0.62) stopped detailed placement with ``[ERROR DPL-0036] Detailed placement failed.``
We then cut the strip to four rows (15.12 um), enough for the ADC port buffers and the clk_adc muxes, and gave the
30 um to the north strip.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top setup WNS / TNS (ns)
     - top hold WNS (ns)
     - slice setup WNS (ns)
   * - before
     - multiplier carry-save rows
     - -2.941 / -88.14
     - -0.179
     - -0.559
   * - repair
     - setup repair at placement
     - -3.172 / -73.88
     - -0.189
     - +0.075
   * - nf
     - ``&dch; &nf`` mapping
     - -1.867 / -41.41
     - -0.185
     - -0.925
   * - strip
     - south strip 15.12 um
     - -0.150 / -0.15
     - -0.177
     - +0.075

In the last run the multiplier's flops stand together in the north strip (x = 1,150 to 1,898 um), and the worst
path is ``adc3_pulse[0]`` into slice 3 at -0.150 ns, within 5% of the period. Hold is not repaired at placement.
The placed top has 29,114 cells and 421,596 um2 of cells, 53.9% of the area outside the slices at the floorplan.
