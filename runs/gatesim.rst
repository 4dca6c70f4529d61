Gate-level bench runs of the slice
==================================

Sign-off's gatesim check runs the nine bench runs on the slice's synthesized and final netlists, with the rest of
the design as RTL, from three random start states and from all ones. Verilator builds the bench with
``--x-initial unique --x-assign unique``, so every flop, SRAM word and uninitialised bench variable starts random,
and every ``'x`` in the bench's own code becomes a random value as well::

   signoff run signoff/phase_slice.toml --only gatesim -j 8 --out build/gatesim_work/slice

The RTL runs passed. Two power-up fixes were already in the tree when we started: the design's assertions are
switched on at the first release of ``rst_dsp_n``, and the loop port is judged from the third clk_dsp edge.

Failures
--------

Ten of 18 items failed, each netlist in the same runs::

   fail synth/test=ahb,seed=7: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9483.8 ns, clk_dsp edge 1265:
        read 0x4000 (R_CAPTURE slice 0 index 0) returned 0xf422fbf8
   fail final/test=adc_stop,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL at 119823.8 ns, clk_dsp edge 15977:
        read 0x43fc (R_CAPTURE slice 0 index 255) returned 0x0d1059a3
   fail synth/test=setpoint,seed=5: fails from seed2: BENCH FAIL at 5028.8 ns, clk_dsp edge 671:
        read 0x0024 (R_SETPOINT slice 1 index 0) returned 0x00000000

Capture-buffer reads
~~~~~~~~~~~~~~~~~~~~

Every failing capture read was of an entry that no result had written since power-up. In ``test=ahb`` the reads
of entry 0 come at edge 1265, long before the first valid result. In ``test=adc_stop`` and ``test=saturation`` the
reads of entry 255 follow a ``rst_dsp_n``, when the write pointer is back at 0 and fewer than 255 results had been
captured before. In ``test=collisions`` the reads of the entry about to be written return its old content. The
values change with the start state (0xffffffff from all ones), as the random SRAM contents do.

The register map gives ``CAPTURE_N_k`` as unknown until written, and the bench did mark these entries with
``'x``. But Verilator has two states, ``$isunknown`` is never true there, and with ``--x-assign unique`` the
scoreboard's ``'x`` was a random word that the read did not match. On RTL both sides happened to be zero. So the
fault was in the bench, and the design behaved as specified.

We now mark unknown values with the scoreboard's own flag (``value_history.forget``, and a history may start
unknown) and write no ``'x`` in the bench. This covers the capture buffers until a result is written after the
last ``rst_dsp_n``, the tables until the neutral write, the resets run's random state, and a register write cut by a
reset whose old value was unknown.

Setpoint after power-up
~~~~~~~~~~~~~~~~~~~~~~~

``test=setpoint`` offers a setpoint for slice 1 from time 0, while ``rst_dsp_n`` is still low. From power-up
``loop_setpoint_ready`` is undefined until the clear of ``rst_dsp_n`` reaches it at the third clk_dsp edge. In the
second random start it was high after edge 2. The bench counted a transfer at edge 3 and stopped offering, but the
reset then cleared the setpoint, as the specification requires ("All setpoints are zero after reset"). So the design
read 0 where the bench expected 0x1234, and every later result of slice 1 followed from it (83 errors).

The scoreboard now counts no transfer from the fall of ``rst_dsp_n`` until ready is driven again after the release,
and says so in the log. The driver keeps a setpoint offered until the scoreboard counts its transfer, so the run
still tests the first transfer after the release. After the fix six of the eight setpoint runs print::

   setpoint transfer at clk_dsp edge 3 falls in the clk_dsp reset and is not counted

and pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - slice gatesim, items
     - 8 of 18 passed, 125 s
     - 18 of 18 passed, 140 s
   * - ``test=collisions``, each start and netlist
     - 41 errors
     - pass
   * - ``test=adc_stop``
     - 13 errors
     - pass
   * - ``test=saturation``
     - 8 errors
     - pass
   * - ``test=ahb``
     - 4 errors
     - pass
   * - ``test=setpoint``, second random start
     - 83 errors
     - pass
   * - slice RTL bench, coverage, mutants
     - pass
     - pass, lines and branches 100% with the listed exclusions, mutants 90% and control 85%
   * - top gatesim, synthesized netlist
     - not run
     - 9 of 9 runs passed from each start
   * - top gatesim, placed netlist in place of the final one
     - not run
     - 18 of 18 passed, 65 s

The top's bench, coverage and mutants also pass on RTL after the change (18 of 18 bench items, lines and branches
100% with the listed exclusions, mutants 93% and control 75%).

At the top, ``signoff run signoff/phase_detector.toml --only gatesim -j 8`` passed all nine runs on the synthesized
netlist and stopped at the final one, since ``build/phase_detector/final.odb`` does not exist yet. The top is
placed only. So we ran the same check once more with a copy of the configuration under ``build/`` whose ``odb``
names the flow's ``place.odb`` of 03:05, and it passed 18 of 18 in 65 s. That netlist is from before the clock tree and
hold repair, and the slices stand in it as RTL.

The capture check was seen to fail on a bad input. With bit 0 of every captured word flipped in the scoreboard,
five RTL runs failed on the first read of a written entry (for example ``read 0x4018 (R_CAPTURE slice 0 index 6)
returned 0x3a82f022`` in ``test=workload``). The setpoint check is the one that failed above, where the transfer
at edge 3 was still counted.

We found no place where the specification defines a value and the netlists give another.

Not run: gatesim on the top's routed netlist, which does not exist yet.
