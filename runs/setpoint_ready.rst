Loop-port ready at the clk_dsp reset
====================================

Release 1.4 loads ``loop_setpoint_ready`` high in every cycle out of reset and clears it with the same synchronous
clear as the loop port's transfer register. After ``rst_dsp_n`` falls, the first stage of the reset synchronizer
takes the pin at clk_dsp edge 1, the internal reset is asserted at edge 2, and the clear acts at edge 3. Ready is
loaded high at edge 2 and falls only at edge 3, so at edge 3 a controller that holds ``loop_setpoint_valid`` sees a
completed transfer, while the transfer register is cleared at that edge and no station loads the word. No port may
accept a transfer while the logic behind it is in reset.

Fix
---

eco/setpoint_ready_rtl.patch gives the synchronizer wrapper an output of its first stage, passes it out of the
clk_dsp reset synchronizer as ``reset_early_n`` (the pin itself in test mode, like the internal reset), and loads
ready from it in the non-reset branch. Ready is then loaded low at edge 2 and is low at edge 3. The release is
unchanged: ready rises at the first edge after the internal reset is released. Ready stays a register of the loop
port with nothing but the port buffer and hold padding behind it. The other ports were read for the same cause and
have none: the AHB slave answers an address phase from the third clk_fab edge after ``rst_fab_n`` falls with ERROR,
the ADC ports have no handshake, and the loop outputs are outputs.

The first stage now feeds two clk_dsp flops, which sign-off's crossings check rejects for a reset chain. Release 1.5's
configuration lists ``rst_dsp_n`` as ``other`` (``runs/crossings.rst``, runs crossings_eco1_1 and crossings_eco1_2).

Bench
-----

eco/setpoint_ready_tb.patch, written from the specification's loop-port text by an engineer who did not read the
RTL patch, expects ready low from the second edge after the fall, counts no transfer at the first and second edges
(the reset clears them), and fails the run on a handshake at the third edge or later until the release. A sweep at
the end of ``test=setpoint`` (``+test=setpoint_reset`` alone) offers slice 1 the phase 0x1234 from before the fall
and drops ``rst_dsp_n`` at 0.15, 0.40, 0.60 and 0.90 of a clk_dsp period after an edge, on and off a clk_fab edge,
plus one case held through the release. It expects handshakes at the edges up to the second after the fall, none
at the third, every ``SETPOINT_N`` zero after the reset, and results checked against the model with zero setpoints.

On the RTL with every patch but the RTL fix (run setpoint_ready_bench_1)::

   BENCH FAIL at 24585.0 ns, clk_dsp edge 3278: setpoint transfer at clk_dsp edge 3279, 3 edges after rst_dsp_n falls, while the clk_dsp reset is asserted
   BENCH FAIL at 24585.0 ns, clk_dsp edge 3278: loop_setpoint_ready two edges after rst_dsp_n falls: got 0x1, expected 0x0
   BENCH FAIL at 24672.4 ns, clk_dsp edge 3290: setpoint handshake at the third clk_dsp edge after rst_dsp_n falls: got 0x1, expected 0x0
   BENCH FAIL at 24672.4 ns, clk_dsp edge 3290: setpoint handshakes at edges 0 1 2 3 14 from the edge before rst_dsp_n falls, expected 0 1 2 14

``+test=setpoint_reset`` and ``test=setpoint`` gave 36 errors each (four a case), ``test=resets`` two, and
``test=test_mode`` passed, since test mode is unchanged. The setpoints read zero after the reset on release 1.4 as
well, since no station loads the dropped word, so only the ready and handshake checks tell the releases apart.

Function sign-off of release 1.5
--------------------------------

Run setpoint_ready_function_1, on the patched sources with every patch::

   signoff run signoff/phase_detector_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/fn_eco1

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 21 of 21 items, all twelve runs ``BENCH PASS``; output interval 85.33, loop latency 5
   * - coverage
     - lines 99.354% (1537 of 1547), branches 99.241% (785 of 791)
   * - mutants
     - 28 of 30 drawn (93.3%), 18 of 20 control (90%); mutant 17, ``u_loop_port.reset_early_n`` inverted, caught by
       ``test=ahb``

The missed coverage points are the two state defaults, the ends of a pass at a slice reset in two short sequencer
states, the slope clamp and the centre's decode arm for an unmapped top-window address, as on release 1.4. The
survivors are the filter's accumulator clear (two) and two control mutants read as invisible at the pins in the
verification note.

Not run here: a setpoint offered across ``rst_dsp_n`` in test mode, where the bench checks ready against the pin at
every edge as before.
