Four-state simulation on the netlists
=====================================

``make fourstate`` builds both synthesized netlists (``build/phase_detector/synth.v`` with the slice as a black box,
and ``build/phase_slice/synth.v``) through the synthesis targets, and runs them in Icarus 13 with the kit's cell
models, its UDPs and the SRAM models built with ``FUNCTIONAL``. Every flop and SRAM word starts unknown. The
testbench holds every reset for its minimum length, runs 4,000 clk_dsp cycles of ADC traffic, register writes and a
setpoint, and checks that no control output (loop_valid, loop_setpoint_ready, ahb_hreadyout, ahb_hresp, scan_out),
no loop word and no defined register read is unknown after the reset pins are released. The netlists have no scan
flops yet, so scan_out is tied low there. The make fails unless the run ends on ``N passed, 0 failed``.

On RTL the same bench could not run, because Icarus does not parse the property implications. The netlists have no
assertions, and their gates propagate an unknown where the RTL's ``if`` and ``case`` would take a branch.

Runs
----

Netlists synthesized at commit 9024025 with the working tree of the time.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``make fourstate`` on the real netlists
     - fail, ``2469 passed, 21533 failed``, watchdog at 90 us
     - 150 s
   * - real netlists, AHB slave state forced to IDLE for the first 40 ns
     - pass, ``9037 passed, 0 failed``, 4478 clk_dsp edges checked, loop_valid rose 50 times
     - 230 s
   * - same, with the top netlist's ``rst_dsp_n`` cut from its synchronizer (D tied to 1)
     - fail, ``4494 passed, 4543 failed``, loop words unknown from the first checked edge, loop_valid never rose
     - 42 s

The second and third runs added a module that forces the five state nets of ``u_ahb_slave`` and releases them at
40 ns, before any reset. They are diagnostics and not part of the target. The third is the bad input that the check
must catch, and it does.

Finding: AHB slave state machine
--------------------------------

The first failures on the real netlists are::

   FAIL at 146.2 ns: control output unknown: ... ahb_hreadyout 1 ahb_hresp x ...
   FAIL at 483.8 ns: read 0x0000: data 0xX0XXXXXX unknown
   FAIL at 521.2 ns: control output unknown: ... ahb_hreadyout x ...

Every unknown traces back to ``u_ahb_slave.state[0]``, which is never cleared. Yosys recodes the slave's state
(``state_t``, five states in three bits) as one-hot in five flops (``Recoding FSM ... mapping auto encoding to
one-hot`` in the synthesis log). The RTL has no reset value for the state. Its reset term in the next-state logic
picks the next state from the present one, and the ``default`` branch that sends unused codes to IDLE is dropped,
because the recoded machine only knows its five legal codes. So a state with no bit set has no way out.

We checked this directly on the netlist. With all resets held, the five state nets were forced to 00000 for four
clk_dsp cycles and released. The state stayed 00000 for 30 more cycles of reset and 200 cycles after it. A read of
the ID register (0x0000) and of 0x0004 then completed with OKAY and data 0x00000000. On silicon, a slave that powers
up in this state would answer every access with zero and drop every write, and no reset clears it.

The other recoded machines (``u_register_bank.state`` and the four engine sequencers) are cleared by the internal
clk_dsp reset in the same runs, and they came back from 00...0 in the forced test.

A trial synthesis with ``synth -nofsm`` (run outside the flow, not kept) keeps the three-bit code. Its four-state run
still fails, since a reset that picks the next state from an unknown state gives an unknown state. Silicon would
settle in three cycles there, but the check cannot show it. A reset that sets the state register to a constant
would remove the lockup, and the run that starts the state at IDLE suggests that the check would then pass.

Cell and SRAM models
--------------------

No cell model misbehaved. Icarus reports ``ifnone with an edge-sensitive path is not supported`` for 68 specify
lines of the standard-cell file. The run is zero-delay and the specify blocks are not used, so these lines stay in
``build/fourstate/compile.log``. The flops and the sg13g2_slgcp_1 clock gate take their inputs through the
``delayed_*`` nets of their timing checks, which Icarus joins to the pins, as the passing run shows.

The SRAM models are X-optimistic on their enables. They compare MEN, WEN and REN with ``== 1'b1``, so an unknown
enable is taken as idle and neither writes nor clears the output register. Unknown words themselves are modelled,
since the array starts unknown.

After the fix
-------------

- The AHB slave's state then got reset terms that resolve from any start and a one-hot encoding that synthesis
  keeps (commit 66bd14e). On the netlists of that RTL the run ends ``9037 passed, 0 failed``.
- scan_out is checked only as the tie-low of the unscanned netlists. The scanned netlist comes later in the flow.
- The probe and the cut-reset netlist were made by hand under ``build/fourstate/`` and are not in the target.

On the lane top synthesized with the stations' bus registers kept apart (commit 90a23b2), ``make fourstate`` gave
``9229 passed, 0 failed`` again.

On the lane top with the sequencers' per-register clock gates (commit 6f59388, run top_lanes_route_12's netlist),
``make fourstate`` gave ``9229 passed, 0 failed``.

ECO 1 netlist
-------------

``make eco1-fourstate`` runs the same testbench on the patched top's synthesized netlist
(``build/eco1/phase_detector/synth.v``) with the slice's, in ``build/eco1/fourstate/``. Once the ECO's final
database ``build/eco1/phase_detector/final_named.odb`` exists, the routed netlist that ``write_verilog`` writes
from it takes the synthesized one's place. ``ECO1_FOURSTATE_TOP`` names either netlist. Every ``STATUS`` read now
also checks bits 23 to 20 (``table_mixed``) on their own, which adds two checks to each run.

The kit's flops have their reset pin tied high in these netlists, and the flag's synchronous reset enters through
the gate in front of its D pin. The bad input ties that gate's reset input low for lane 0, so the flag keeps its
unknown start value. Netlists synthesized at commit 39c2b30 with the patches of ``eco/``:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``make fourstate``, release 1.4's netlists
     - pass, ``9231 passed, 0 failed``
     - 219 s
   * - ``make eco1-fourstate``, patched top
     - pass, ``9231 passed, 0 failed``
     - 232 s
   * - patched top with input C1 of the ``sg13g2_a221oi_1`` that drives ``u_lane0.u_sequencer.table_mixed``'s D
       pin tied low
     - fail, ``9227 passed, 4 failed``, ``STATUS table_mixed bits 23:20 unknown: 000x`` at both ``STATUS`` reads
     - 239 s
   * - release 1.4's routed top, written from the release run's ``final_named.odb``, with the slice's synthesized
       netlist
     - fail, ``4657 passed, 4574 failed``, ``scan_out[19:17]`` unknown at every checked clk_dsp edge
     - 249 s

The last run is a trial of the routed netlist's path, since the ECO's own layout does not exist yet. Every register
read and loop word was known there. The top's chains 17, 18 and 19 end on ``u_centre.bus_wdata[4]``,
``u_lane2.u_sequencer.u_multiplier.multiplier[0]`` and ``u_register_bridge.fab_wdata[4]``, data registers without a
reset, so in functional mode their ``scan_out`` bits stay unknown until those registers are written. The testbench
judges ``scan_out`` as the tie-low of the unscanned netlists. The specification does not say what ``scan_out``
shows in functional mode, so the ECO's routed netlist will fail the same way until it does.
