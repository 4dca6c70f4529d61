Filter size from the first synthesis
====================================

The plan sets ``FILTER_TAPS`` once, after the first synthesis of the slice, to the even value from 24 to 40 whose
count comes nearest 18,000 cells per slice. We synthesized ``phase_slice`` with the flow's own script
(``flow/common/synth.tcl``, slow library, ABC mapping for delay at 7.5 ns) at both ends of the range and at the
planned 32, from the RTL of commit 1ea4e0f onwards, each with only the package value changed.

.. list-table::
   :header-rows: 1

   * - FILTER_TAPS
     - cells
     - buffers and inverters
     - flops
     - cell area (um2)
   * - 24
     - 36,188
     - 11,189
     - 3,361
     - 473,251
   * - 32
     - 37,516
     - 11,626
     - 3,434
     - 485,063
   * - 40
     - 37,262
     - 11,466
     - 3,506
     - 484,815

The taps move the size far less than the plan expected. Each pair of taps is one 18-bit register and its read
multiplexer, and the filter's multiply-accumulate, history SRAM and sequencer do not grow with the tap count. The
slice's size is set by the four 40-bit CIC channels (about 7,000 cells with their 1,280 integrator and comb
flops), the four 14x16 demodulator multipliers and the sine tables (about 5,300), and a reset gate on every
flop, since the kit has no flop with a synchronous clear. ABC's mapping for delay then adds about 11,000 buffers
and inverters.

Every value is about twice the planned 18,000, so the rule picks the end of the range, 24 taps, and the planned
size is corrected instead: the slice is planned at 36,000 synthesized cells (about 480,000 um2 of cells), which is
also the planned size in the slice's sign-off limits. No logic was added or removed to reach either figure. The
floorplan is recomputed from this count in the floorplan note.

The 24-tap filter needs 48 of the 85.3 clk_dsp cycles of a block.
