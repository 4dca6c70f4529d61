Verification
============

The design is verified at its pins against a bit-exact reference model, written from the :doc:`specification`
before the RTL and without reading it. The testbench was written from the specification by an engineer who did not
write the RTL. Both levels are checked by the same bench: the slice's sign-off configuration runs the top's bench
and judges the slice where it stands (``dut.u_slice0``).

Reference model
---------------

``model/phase_model_pkg.sv`` is a SystemVerilog package of classes with no timing. ``slice_model`` takes accepted
sample pairs and returns each block's CORDIC results with their validity. ``engine_model`` holds one slice's table,
coefficients, capture buffer and pass state, and turns each valid result into its captured and loop phase. The sine
table and the CORDIC angles are computed at run time from the formulas of the specification, not copied from the
RTL's generated table.

``model/model_selftest.sv`` checks the model against hand-computed cases: sine table values and symmetry, CORDIC on
the axes and diagonals, CIC DC gain and fill, filter gain and fill, an end-to-end tone, the corrector, Horner values
and the zero at A_ref, pass sequencing, and the LMS fit. In the fit cases a constant 30 degree offset leaves every
coefficient and table entry at zero, and a synthetic cubic converges over 40 passes. The self-test was seen to fail
on a model with the CORDIC's half turn changed.

Testbench
---------

``tb/phase_detector_tb.sv`` drives all four ADC streams, the register port and the setpoint port, and checks at the
pins. Every loop word is checked against the model with the edge at which ``loop_valid`` rises, and every register
read against the register map or the model. After a reset the bench keeps the candidate start positions of each
slice's sample stream and locks on the one that matches the first valid result. A result that matches no candidate
fails. Values that the specification lets move by cycle (coefficients during a pass, status bits, entries read while
being written) are checked against the model within the window of edges that the specification allows.

Each clk_adc runs at exactly 10.0 ns with its own phase, chosen so that no clk_adc edge meets a clk_dsp edge.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - all four slices at full rate with AM-PM and amplitude modulation in the stimulus, the engine on every slice
       with L = 16 through at least one full pass each; prints ``FIGURE output_interval_cycles`` and
       ``FIGURE loop_latency_cycles``, and gives the activity for power
   * - ``test=resets``
     - each reset alone mid-traffic at its minimum length, all together from a random state, and a register access in
       the first cycles after each reset ends
   * - ``test=reset_sweeps``
     - ``rst_dsp_n`` and ``rst_fab_n`` asserted in each cycle of a bridge transfer, and ``rst_adcN_n`` at each phase of
       a FIFO transfer
   * - ``test=collisions``
     - capture-buffer reads of the entry being written, a burst of capture reads while the engine fits from the same
       buffer, and table writes through the register port while results flow
   * - ``test=setpoint``
     - setpoint steps and a constant 30 degree offset with the engine running; the coefficients and the table must
       stay near zero. Back-to-back setpoint transfers, ``loop_setpoint_ready`` in reset and the first transfer after it
   * - ``test=adc_stop``
     - clk_adc2 stopped while the other slices run; their passes must complete. Then rst_dsp_n at its minimum length
       with clk_adc2 still stopped: all four neutral tables must be written and the other slices exact again, and
       slice 2 gives no result until its clock runs, then resumes
   * - ``test=test_mode``
     - test_mode high with scan_en low and scan_clk the only clock: every reset pin acts at once with no synchronizer,
       register writes, reads and ERROR cases, a setpoint transfer, the neutral tables and table accesses behave as in
       functional mode, and all four ADC-side resets change STATUS at one edge. The wait-state bound is 17 here,
       since clk_dsp runs at the clk_fab rate
   * - ``test=ahb``
     - every register, ``ENGINE_CONTROL_N`` written and read beside ``ENGINE_CONTROL``, ERROR for size, alignment,
       unmapped addresses and writes to read-only registers, IDLE and BUSY, wait states, back-to-back transfers
   * - ``test=station_reset``
     - ``rst_fab_n``, then ``rst_dsp_n``, asserted at each of 22 clk_dsp edges from the launch of an access to lane 0
       or 3 (reads and writes of top registers, the lane's control word, slice registers and the table). From the
       first clk_fab edge after each reset, reads of the lane's other registers follow, each holding a word that
       differs from the held one's. Then table accesses held in station 0 or 3 by the neutral-table write, with
       ``rst_fab_n`` at 15 points from the launch to the last cycles of the hold and ``rst_dsp_n`` at two, each
       followed by back-to-back reads until the held access would have been answered
   * - ``test=stopped_lane``
     - lane 2 alone enabled, clk_adc2 stopped in the rewrite of its pass. While lane 2 waits, ``ENGINE_CONTROL``,
       ``ENGINE_CONTROL_N`` and ``REFERENCE_AMPLITUDE_N`` are written for every lane, and lanes 0, 1 and 3 freeze
       and run with their new L, s and A_ref. ``rst_adc2_n`` then ends the waiting pass, and slice 2 runs on from
       its part-written table once its clock runs. ``rst_adc3_n`` falls the edge before a result of lane 3's
       rewrite, and ``rst_adc2_n`` ends slice 2's next pass in its fit. Lanes 0 and 1 must finish their passes
   * - ``test=table_mixed`` (release 1.5, ECO 1, from the patched bench)
     - ``rst_adcN_n`` at every clk_dsp edge from V - 7 to V + 8 around the result that starts chunk 0 and then
       chunk 63, a fresh pass for each offset, the four lanes sharing the offsets (32 passes). Passes ended with
       no chunk written with the bit clear and with it set, a complete pass that clears it, a register-port table
       write, ``rst_fab_n`` with a ``STATUS`` read in flight, ``rst_dsp_n`` in a rewrite with ``STATUS`` read
       during the neutral write, and a ``STATUS`` read in the first cycle after each reset ends. ``STATUS`` and
       the table words are read throughout and checked against the model, the other lanes' bits included

The ECO's bench is release 1.4's with eco/tb.patch applied. Every ``STATUS`` read also checks bits 23:20 against
each lane's ``table_mixed`` in the model, in the windows of the specification's table-state text, and bits 31:24
at zero. It was seen to fail on release 1.4's RTL with the patched model (457 errors in ``test=table_mixed``) and
on a model that sets the bit after a pass with no chunk written (105 errors). No mutant of the three draws that
were run (the default and seeds 2 and 3) fell on the ECO's new lines, so the mutant check says nothing about
them, and seed 3 misses its bar at 25 of 30 on older logic. Both are listed in the README.

Release 1.5 also loads ``loop_setpoint_ready`` from the first stage of the clk_dsp reset synchronizer
(eco/setpoint_ready_rtl.patch), and eco/setpoint_ready_tb.patch brings the bench's ready checks to it. The patched
bench fails on the RTL without that patch (36 errors in ``+test=setpoint_reset``, two in ``test=resets``) and
passes with it. With both RTL patches the default draw catches 28 of 30 drawn and 18 of 20 control mutants, and one
drawn mutant falls on the new line (``reset_early_n`` inverted) and is caught (run setpoint_ready_function_1,
``runs/setpoint_ready.rst``). None falls on the ``table_mixed`` lines.

The latency figure is the least number of clk_dsp edges over the workload run from the capturing clk_adc edge of a
block's 64th pair to the edge at which ``loop_valid`` rises, less the upstream count U = 47 + 2T. The bench also
checks that this least total is exactly U + 5, and that every result arrives at U + 5 or U + 6.

Each check of the bench was seen to fail on a bad input: the expected latency moved by one edge, one expected phase
bit changed, and AM-PM injected into the setpoint run (the coefficient bound catches it, the table bound alone does
not after one pass with L = 16).

Register access time
~~~~~~~~~~~~~~~~~~~~

The bench counts the wait states of every access and holds them to the specification's access time for the
address range and the lane:

- exactly the count of the range, or within the range of a table access, when no reset meets the access,
- at most 142 for a table access that starts from the fall of ``rst_dsp_n`` to 280 clk_dsp edges after its rise,
  where the neutral-table write can hold it,
- at most the count of the range for an access that a reset cuts, or that starts in the edges after a reset
  where the specification lets it be refused or served,
- none for an access refused for its size, address or direction, and at most 17 in test mode.

Lanes and stations
~~~~~~~~~~~~~~~~~~

The model takes a lane's enable, L, s and A_ref as they stand at each result. The bench keeps each lane's written
settings apart and hands them to the model only while the lane has no pass, so a pass runs with the settings of its
freeze. ``ENGINE_CONTROL`` reads back each lane's enable with the l and s last written to it. When ``rst_adcN_n``
falls, the bench ends slice N's pass six clk_dsp edges later, once a result that raced the reset has been taken,
and ``STATUS`` may drop the frozen bit from two edges after the pin. The coefficients must show the new polynomial
within ten edges of the result after which chunk 0 is written.

An access still waiting when the synchronized ``rst_fab_n`` reaches the slave (a response at the fourth clk_fab
edge after the pin falls or later) must get ERROR. A write that ``rst_fab_n`` cuts may stand or not, so the next
read of that register takes the old or the new word, until the register is written again or ``rst_dsp_n`` clears
it. A table write held by the neutral-table write must never be made if ``rst_dsp_n`` cuts it, or if
``rst_fab_n`` starts at least 24 clk_dsp edges before the held access would have been answered. The entry must
then read zero.

The new checks were seen to fail on bad inputs: on the RTL before the lanes (access times short of the counts,
``ENGINE_CONTROL_N`` refused, coefficients taken at the end of the fit), on a station that ignores
the abort (``test=station_reset``: a read of ``ENGINE_CONTROL_0`` returned zero after 105 wait states against
5), and on a sequencer whose pass a slice reset does not end (``test=stopped_lane``: ``STATUS`` kept
lane 2's frozen bit). The check that a held table write is never made was not seen to fail on its own. In the two
faulty stations that we tried, the next request overwrote the held one, and the run failed on read words and wait
states instead.

Sign-off also runs the bench on the netlists, where every flop and SRAM word starts at a random value. So the
bench expects a value only where the specification defines one, and takes everything else as unknown:

- the design's own assertions are switched on at the first release of ``rst_dsp_n``,
- the loop port is judged from the third clk_dsp edge, when the clear of ``rst_dsp_n`` reaches it, and
  ``loop_setpoint_ready`` from the same edge,
- a setpoint transfer at an edge from the fall of ``rst_dsp_n`` until ready is driven again after the release is
  not counted, since the reset clears every setpoint. The bench keeps the setpoint offered until a transfer is
  counted. On release 1.5 a handshake at the third edge after the fall or later, until the release, fails the run,
  and ``test=setpoint`` ends with a sweep (``+test=setpoint_reset`` alone) that drops ``rst_dsp_n`` at four phases
  of the clk_dsp period, on and off a clk_fab edge, while a setpoint is offered, and expects handshakes at the edges
  up to the second after the fall and none at the third,
- a capture-buffer entry reads as unknown until a result is written to it after the last ``rst_dsp_n``, and a
  table entry until the neutral table is written. The bench does not check the word that an entry keeps across
  ``rst_dsp_n``.

Unknown values are marked as such in the scoreboard and never written as ``'x``. Verilator has two states, and
with ``--x-assign unique`` as in the gate-level runs an ``'x`` becomes a random value that no read matches.

Four-state simulation
---------------------

``make fourstate`` runs a short Icarus testbench (``tests/fourstate/fourstate_tb.sv``) on the synthesized netlists
of both levels with the kit's cell and SRAM models, so that every flop and SRAM word starts unknown. All resets are
applied at their minimum length, and 4,000 clk_dsp cycles of ADC traffic follow. At every clk_dsp edge after reset
no control output and no loop word may be unknown, and the registers that the specification defines after reset
must read back known. On the RTL the check is weak, since an if or case statement takes its else branch on an
unknown, so it runs on the netlists. Its first run found that synthesis had recoded the AHB slave's state into a
code that no reset left, which the RTL then fixed (``runs/fourstate.rst``).

``make eco1-fourstate`` runs the same testbench on ECO 1's patched top. Every ``STATUS`` read then also checks
bits 23 to 20 (``table_mixed``) on their own, so a new flag that no reset clears is named in the failure. In
release 1.4 these bits are constant zero and pass the same check.

Mutants
-------

Sign-off's mutants check runs at both levels in CI. In the slice's sign-off run on the final layout 27 of 30 drawn
mutants and 17 of 20 control mutants were caught (90% and 85%). The counts move by one between runs, because the
prover does not always decide a mutant within its time under load. We found no pin-visible behaviour that the
specification defines and that the survivors change:

- top level: the filter's accumulator not cleared, or still stepping, during a reset. Every block starts with a
  first product that ignores the accumulator's old value, so its content after a reset never reaches a result,
- top level: a CIC comb delay cleared at the wrong address. A stale comb value corrupts only blocks 0 to 2, which no
  valid result uses, since results are valid from block T + 2 and use blocks 3 and later,
- slice level: the filter's product flags not cleared by a reset, and its last-product flag stuck at one. The first
  only affects blocks before the first valid result. The second loads the filter's output at every product and
  starts the CORDIC each time. A start reloads the CORDIC and restarts its count, so only the start after the last
  product runs to a result, at the same edge and with the same value,
- slice level: the amplitude's clamp at zero taken for x below one instead of below zero. The two differ only at
  x = 0, where both give zero.

These verdicts rest on our reading of the RTL. The prover did not decide them.

On the lanes' RTL the top's eleven runs catch 28 of 30 drawn mutants and 17 of 20 control mutants (93% and 85%,
``signoff run signoff/phase_detector.toml --only bench,coverage,mutants``). The same command on the RTL before the
lanes, with nine runs, gave 28 of 30 and 15 of 20. The survivors are the filter's accumulator clear (two, as above), its
last-product flag stuck at one (as at the slice level), and two more that we read as invisible at the pins:

- the CIC integrators cleared to all ones instead of zero. A constant in every integrator adds a polynomial of
  degree three or less in the sample index, which the fourth-order combs remove within four blocks, long before
  block T + 2,
- the history SRAM's read enable held on during writes. The filter loads the macro's output into its operands
  only after its own reads.

Coverage
--------

Sign-off's coverage check runs every bench run with Verilator's line and branch coverage and judges all runs
together, against a bar of 90% of the RTL's lines and of its branches at each level. The slice is judged where it
stands in the top's bench, with its four instances counted as one module.

Three parts of the bench are there to reach lines and branches that ordinary traffic leaves alone:

- ``test=saturation``, a ninth run at both levels, drives each slice outside the stated operating range and checks
  the outcome that the specification gives for it. Taps at full scale (+131071 on slice 0, -131072 on slice 1)
  saturate the filter output at both limits, and register-port writes of the entry that these slices look up are
  timed to reach port B in the cycle of the lookup or the next. Slice 2 fits from zero amplitudes with A_ref at
  65535 and no step shift (L = 32), so x is -32768 and the fit diverges until the engine's sums and e saturate. The
  table entries rewritten from it are used by the following results. clk_adc3 runs at 6 ns until its FIFO has been
  found full, and ``status_fifo_error`` must then read high until rst_adc3_n, and the second time until rst_dsp_n,
  clears it. That rst_dsp_n falls early in slice 2's table rewrite, and the next pass must fit from zero
  coefficients with A above A_ref. Every loop word, register read and table read of the run is checked against the
  model as in the other runs, and the run fails if the filter never reached both limits or the fit did not diverge,
- ``test=test_mode`` also runs at the slice level, which reaches the slice's test_mode bypass of its reset
  synchronizers,
- in ``test=collisions`` the register-port table writes start six edges earlier than the capture reads, so that
  some reach port B in the cycle of the lookup of the same entry. The bench cannot see that cycle at the pins, so
  it accepts the old or the new word there, as :doc:`interface` allows. On the lanes' RTL the writes of this run
  and of ``test=saturation`` start two edges earlier again in lanes 1 and 2 and four in lanes 0 and 3, the
  stations' share of the access time. Without that no write met its lookup, and a corrector whose bypass word
  never loads passed both runs.

Each of the saturation run's own checks was seen to fail on a bad input: clk_adc3 left at its rate (the status
reads fail), ordinary taps on slices 0 and 1, and a step shift of 3 on slice 2.

The fit of slice 2 diverges only from a spread of captured phases, which the reference noise gives. On the lanes'
RTL the longer register accesses moved the stimulus, and with the usual noise (uniform, plus or minus 24 LSB) all
32 captured phases of the first window came out as one code (0x2736), so the coefficients stayed at zero and the
run failed. Slice 2's reference now carries plus or minus 600 LSB in this run, and the window spreads.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - lines
     - branches
     - run
   * - top, release 1.4
     - ``phase_detector``
     - 99.22% (1526 of 1538)
     - 99.11% (778 of 785)
     - coverage_exclusions_2 (``runs/coverage.rst``)
   * - top, release 1.5
     - ``phase_detector_eco1``
     - 99.35% (1537 of 1547)
     - 99.24% (785 of 791)
     - setpoint_ready_function_1 (``runs/setpoint_ready.rst``)
   * - slice
     - ``phase_slice``
     - 100%
     - 100%
     - release run of release 1.4 (``runs/release.rst``)

The top's figures come from ``signoff run signoff/NAME.toml --only lock,design,bench,coverage -j 4``, which
judges the eleven bench runs of release 1.4 or the twelve of release 1.5 together.

What no input reaches is excluded in a block at the end of each level's sign-off configuration, with its reason:

.. list-table::
   :header-rows: 1

   * - module
     - line
     - why no input reaches it
   * - ``cordic``
     - amplitude clamp at zero
     - x is loaded at zero or above, since a vector with x below zero is turned by half a turn first, and every
       iteration adds the shifted magnitude of y to it. It stays below 2^19, so it never wraps
   * - ``slice_registers``
     - read of an unmapped offset
     - the top's decoder passes only the mapped slice offsets to the slice
   * - ``register_centre``
     - access outside the four windows
     - the AHB slave answers every other address with ERROR and never passes it to the bridge
   * - ``register_station``
     - settings clocked with neither a write nor a reset
     - the settings clock gate opens only for these two, or when scan_en forces it open in scan shift, where the
       netlist's scan flops shift their chain and the RTL has nothing to check
   * - ``engine_arithmetic``
     - table value clamped at -32768
     - it needs a product below -2^38, and a signed 24 x 16 product is at least -2^38 + 2^23. The positive
       clamp on the same line is reached by ``test=saturation``

An exclusion leaves out every point of each line that carries its text, in every instance of the module, so the
covered arm on an excluded line drops out of the count too.

No input reaches the state defaults of ``register_station`` (ten of the sixteen codes are used) and
``engine_sequencer`` (seven of eight), yet they are not excluded. Their text, ``default: begin``, also stands on
case defaults that the bench reaches: the top register read and the answer in the station, and the fit-length
decode (the only branch for L = 256), the pass end, operand B and the addend in the sequencer. Neither module, in
release 1.4 or in release 1.5, has a text that the state default's line alone carries. Both state defaults
therefore count as missed points in both top configurations.

Not reached at the top in release 1.4 (run coverage_exclusions_2, 12 lines and 7 branch points):

- the two state defaults above,
- the end of a pass at a slice reset in three short states of the sequencer: the first cycles after the freeze,
  the coefficient update after the fit, and the evaluation of a chunk's entries. ``test=stopped_lane`` ends
  passes while the sequencer waits for a chunk's result, in a chunk write and in the fit,
- the slope clamp of the table rewrite (``slope_wide[16]``),
- the arm of the centre's lane decode for a top-window address outside the mapped registers, which the AHB slave
  refuses before the bridge. It shares its line with an arm that the bench reaches, so it is not excluded.

Three lines that the saturation run reaches compute a value that nothing uses at that time. The engine's slope
clamps saturate only while the datapath words hold fit terms or, after a reset in a rewrite, stale table values,
and the table value's positive clamp is reached through a fit product of -2^23 and -32768. We reach them with
inputs rather than exclude them, since an input does reach them.

Where the bench stands
----------------------

The README's table gives the figures of the last run with its commit. Checks that failed, and what is not written
yet, are listed there and in ``tb/pending`` and ``signoff/pending``.

Not run yet:

- the scan shift simulation on the final, routed netlists (``make scan-shift`` runs it on the placed ones, where all
  twenty chains pass, ``runs/scan_shift.rst``),
- the four-state simulation on the final netlists (``make fourstate`` runs it on the synthesized ones). One trial
  on release 1.4's routed top found ``scan_out[19:17]`` unknown in functional mode, since those chains end on data
  registers without a reset (``runs/fourstate.rst``).

Flat timing, the loop-port window on the placed and on the routed top, the target check and the clock reports run in
every ``make signoff`` on the final layouts (``runs/release.rst``).
