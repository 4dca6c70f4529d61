Scan shift simulation
=====================

``make scan-shift`` writes the placed netlist of each level (``read_db`` of ``place.odb``, ``write_verilog``) into
``build/scan_shift/`` and runs ``tests/scan_shift/scan_shift_tb.sv`` on it in Icarus 13, with the kit's cell models,
its UDPs and the SRAM models built with ``FUNCTIONAL``. The testbench holds ``test_mode`` and ``scan_en`` high and
every reset released. At the slice both clock ports are driven from one scan clock. At the top only ``scan_clk``
toggles, and the clock muxes and the forced-open clock gates carry it to every flop.

At the top we include the slice netlist in place of the black box instead of a stub. So all twenty chains run from
the top's ports, and chains 0 to 15 also prove the slice ports, the scan nets between top and slices and the scan
legs of the clk_dsp and clk_adc muxes that clock the slices. The cost is simulation time (about 50 s at the top).

The expected length of each chain comes from ``tests/scan_shift/trace_chains.py``, which follows the netlist from
each ``scan_in`` bit through SCD to Q of each scan flop, through buffers, inverters and the slice instances, to a
``scan_out`` bit. A chain that stops, forks or loops is written as broken. It also counts the scan flops that are
on no chain. The testbench flushes each chain with the complement of the pattern's first bit, shifts 40 bits
(``0110 1001`` and 32 random bits, different on each chain, seed 1), takes the length from the first bit's arrival
and compares the 40 bits that follow. It prints one line a chain, a line for the unchained flops and
``N passed, N failed``. The make fails unless each level ends on ``0 failed``, and a netlist that can't be read,
traced or compiled counts as a failure.

Run
---

``make scan-shift BUILD=build/scan_work THREADS=4`` rebuilt both levels through placement from commit afdfd82 with
the working tree of the time, then ran the simulation in 67 s::

   phase_slice: 3399 scan flops, 3399 on chains
   chain scan_in[0] to scan_out[0]: length 1043, expected 1043, pattern intact, PASS
   ...
   5 passed, 0 failed
   phase_detector: 2983 scan flops, 2983 on chains
   chain scan_in[16] to scan_out[16]: length 959, expected 959, pattern intact, PASS
   ...
   21 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length at the slice
     - length at the top
   * - 0, 1, 2 of each slice (top bits 4N to 4N+2)
     - clk_dsp
     - 1043, 1043, 1041
     - same
   * - 3 of each slice (top bit 4N+3)
     - clk_adc
     - 272
     - 272
   * - top 16, 17, 18
     - clk_dsp
     -
     - 959, 959, 958
   * - top 19
     - clk_fab
     -
     - 107

Every length matches the stitch report in each level's ``place.log`` (``chain 0 clk_dsp 1043 flops`` and so on).

Bad inputs
----------

We ran the same target on edited copies of the netlists in ``build/scan_work/trials/``.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice netlist with the SCD pin of ``u_cic.word[6]`` left open (chain 1)
     - slice ``3 passed, 2 failed``, top ``16 passed, 5 failed``
   * - top netlist with the SCD pin of ``u_adaptation_engine.g_sequencer[0].u_sequencer.delta[5]`` moved from
       ``delta[4]``'s Q to ``delta[11]``'s Q, so ``delta[4]`` drops out of chain 16
     - slice passes, top ``19 passed, 2 failed``
   * - empty slice netlist
     - slice ``0 passed, 1 failed``, top ``0 passed, 1 failed`` (Icarus: ``Unknown module type: phase_slice``)

The tool's lines for the open SCD::

   phase_slice scan_in[1]: chain stops after 81 flops at net u_cic.word[22]
   chain scan_in[1] to scan_out[1]: length none, expected broken chain, 40 pattern bits wrong, FAIL
   scan flops on no chain: 962, FAIL

and for the moved SCD, where the simulation sees a chain one flop short::

   phase_detector scan_in[16]: chain forks 2 ways after 232 flops at net u_adaptation_engine.g_sequencer[0].u_sequencer.delta[11]
   chain scan_in[16] to scan_out[16]: length 958, expected broken chain, 0 pattern bits wrong, FAIL
   scan flops on no chain: 727, FAIL

Open points
-----------

- The simulation has no delays. The kit's models give every cell zero delay, and no SDF is read. So it proves
  connectivity and the shift-mode clock and enable paths, not hold on the scan paths. Flops behind a clock gate get
  their clock a few delta steps after ungated ones. A race there would show as a short chain and fail the run,
  and none did.
- It runs on the placed netlists, before the clock tree and routing. It is not yet in CI.
- Capture mode (``scan_en`` low) is not simulated.

Final slice netlist
-------------------

The simulation was run again with the slice's netlist written from its final, signed-off layout (after routing and
the ECO) and the top's netlist from its current placement (``make scan-shift
SCAN_SHIFT_SLICE=build/scan_final/phase_slice.v SCAN_SHIFT=build/scan_final``)::

   chain scan_in[0] to scan_out[0]: length 1043, expected 1043, pattern intact, PASS
   chain scan_in[3] to scan_out[3]: length 272, expected 272, pattern intact, PASS
   5 passed, 0 failed
   chain scan_in[19] to scan_out[19]: length 107, expected 107, pattern intact, PASS
   21 passed, 0 failed

Every chain of the slice is intact after routing, the hold and ECO cells included. The top's netlist is not routed,
so its chains are checked on placement only.

Routed top netlist
------------------

The top's netlist was then written from its routed database after the port-name stage (``final_named.odb`` of
run top_eco_3, with ``tests/scan_shift/write_netlist.tcl``), and the simulation run with both final netlists
(``make scan-shift SCAN_SHIFT_SLICE=build/scan_final/phase_slice.v SCAN_SHIFT_TOP=build/scan_final/phase_detector.v
SCAN_SHIFT=build/scan_final``)::

   chain scan_in[18] to scan_out[18]: length 958, expected 958, pattern intact, PASS
   chain scan_in[19] to scan_out[19]: length 107, expected 107, pattern intact, PASS
   scan flops on no chain: 0, PASS
   21 passed, 0 failed

All twenty chains are intact through the routed top and the four routed slices, the top's hold, loop-port padding
and ECO cells included. The simulation has no cell delays, so it says nothing of the layout's shift timing, which
flat timing reports (hold within 17 ps in shift mode).

The same run on the third routed top (``final_named.odb`` of run top_eco_5, with its antenna diodes, sized cells
and ECO buffers) gave ``21 passed, 0 failed`` again, with every chain at its expected length.
Flat timing of that layout misses shift-mode hold by up to 69 ps (``runs/flat_timing.rst``).
On the fourth routed top (``final_named.odb`` of run top_eco_6) the run gave ``21 passed, 0 failed`` as well.
On the routed lane top (``final_named.odb`` of run top_lanes_route_9, commit 90a23b2) the run gave
``21 passed, 0 failed``, every chain at its expected length (chains 16 to 18 of the top's own clk_dsp flops 1,388,
1,388 and 1,387 flops, chain 19 of its clk_fab flops 107). Flat timing of that layout meets shift-mode hold at both
corners (+0.017 ns at the fast corner, ``runs/flat_timing.rst``).

On the placed netlist of runs top_lanes_route_14 to 17 (commit 6684b0d), with the gated sequencers, ``make
scan-shift`` gave ``21 passed, 0 failed``: chains 16 to 18 of 1,388, 1,388 and 1,387 flops and chain 19 of 107.
