Coverage at both levels
=======================

We ran sign-off's coverage check at both levels on the bench as it stood, raised it with new and extended runs,
and excluded what no input reaches. The commands, at the project's root::

   signoff run signoff/phase_detector.toml --only coverage -j 4 --out build/cov_work/top
   signoff run signoff/phase_slice.toml --only coverage -j 4 --out build/cov_work/slice

First run
---------

Both levels passed the 90% bar already::

   lines     97.758 % (at least 90), 1352 of 1383 covered; not rtl/slice/capture_fifo.sv:56, ...
   branches  97.662 % (at least 90), 710 of 727 covered; not rtl/slice/ampm_corrector.sv:130 (cond_then), ...

The branches that no run took were, at the top:

- ``ampm_corrector`` the table bypass, for a port B write of the entry looked up in the same cycle,
- ``capture_fifo`` the write side finding the FIFO full,
- ``compensation_filter`` the output clamps at both limits,
- ``cordic`` the amplitude clamp at zero,
- ``engine_arithmetic`` both clamps of the shared sum and both clamps of the table value,
- ``engine_sequencer`` fit length code 1 (L = 32), both slope clamps and the state default,
- ``register_bank`` the settings clocked with neither a write nor a reset, an access outside the four windows
  and the state default,
- ``slice_registers`` the read of an unmapped offset.

The slice had the same slice-level branches, and also both test_mode arms of ``slice_reset``, because its design
file ran seven runs without ``test=test_mode``.

Diagnosis
---------

We worked each branch through the RTL and the specification. The FIFO-full branch, the filter and engine clamps
and L = 32 are reached by inputs outside the stated operating range or by settings that no run used, and the
specification gives their outcome, so they get tests. The table bypass needs a register-port write that lands in
the lookup cycle. ``test=collisions`` started its table writes at the same offsets as its capture reads, about six
edges too late for that, since a write reaches port B later than a read. The rest cannot be reached by any input
and are excluded (see the verification note, Coverage, for each reason).

Two cases took a second look. The engine's slope clamp looked unreachable, because adjacent table values differ
by at most about 400. But the clamp is evaluated in every cycle, and during a fit the datapath words hold x and x2,
whose difference reaches 65535 when x is -32768. Its negative limit needs a stale table word near -32768 beside a
positive x, which a reset in the rewrite leaves behind. The table value's negative clamp needs a product below
-2^38, which a signed 24 x 16 product never gives, while its positive clamp is reached at exactly 2^38.

Fix
---

- ``test=saturation``, a new run at both levels: full-scale taps on slices 0 and 1, with register-port writes of the
  entry that they look up timed for the lookup cycle, a diverging L = 32 fit on slice 2 from zero amplitudes with
  A_ref = 65535 and no step shift, and clk_adc3 at 6 ns for 150 clk_dsp cycles twice. The FIFO flag is cleared once
  by rst_adc3_n and once by rst_dsp_n, which also ends slice 2's pass early in its rewrite, and a new pass with A
  above A_ref follows,
- ``test=collisions``: the register-port table writes start six edges earlier,
- ``test=test_mode`` added to the slice's design file,
- the bench predicts ``status_fifo_error`` (it read zero before), and a value history can mark a value as unknown,
  since Verilator reads ``'x`` as a random value,
- seven exclusions at the top and two at the slice, at the end of each sign-off configuration.

The saturation run prints, at seed 9::

   slice 2: c = 4765201 -4765060 4765043; filter outputs at the limits 216 and 140 times
   324 results checked, 68939 checks, latency 100 to 101 edges from the capturing edge

Its own checks were each seen to fail on a bad input, with the same seed: clk_adc3 left at 10 ns (16 errors,
first ``read 0x1304 (R_SLICE_STATUS slice 3 index 0) returned 0x00000001``), ordinary taps on slices 0 and 1
(``filter outputs at full scale 0 times, at the negative limit 0 times``), and a step shift of 3 on slice 2
(``the fit of slice 2 did not diverge``, with c = 179, -203 and 178). The trials ran on a copy of the bench under
``build/cov_work/dev``, with a plusarg that selects the bad input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - measure
     - before
     - nine runs
     - with exclusions
   * - top
     - lines
     - 97.758% (1352 of 1383)
     - 99.132% (1371 of 1383)
     - 100% (1352 of 1352)
   * - top
     - branches
     - 97.662% (710 of 727)
     - 99.037% (720 of 727)
     - 100% (710 of 710)
   * - slice
     - lines
     - 98.626% (718 of 728)
     - 99.451% (724 of 728)
     - 100% (722 of 722)
   * - slice
     - branches
     - 98.186% (433 of 441)
     - 99.546% (439 of 441)
     - 100% (438 of 438)

An exclusion leaves out every point of each line that carries its text, so the 17 branch points that the top's
exclusions leave out hold the 7 that no run reached and 10 covered ones: the other arm on each excluded line and
the other case defaults that the text ``default: begin`` also matches.

Bench and mutants with the new runs:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all
     - mutants, control
   * - top
     - 9 of 9 runs pass
     - 27 of 30 (at least 26)
     - 15 of 20 (at least 14)
   * - slice
     - 9 of 9 runs pass
     - 27 of 30 (at least 26)
     - 16 of 20 (at least 14)

The first mutants run with the new run gave 14 of 20 control mutants at the top, exactly at the bar. Two of its
survivors were new to us. One stops slice 1's table bypass word from loading, which no run could see, since only
slices 2 and 3 had racing table writes. The saturation run now races table writes on slices 0 and 1 as well, and
that mutant is caught. The other turns the history SRAM's read enable on during writes. An earlier run, on the RTL
of that time, set it aside as a change of idle RAM pins, but this time that analysis did not finish (its log
``spread105.log`` stops after 21.8 s, with the machine at a load of about 22), so it counts as a survivor. The final
figures of both levels equal those in the README.

Timings
-------

Each bench run takes about a second of simulation on its own (``test=saturation`` 107 us simulated in 0.9 s, the
longest, ``test=adc_stop``, 211 us in 1.6 s). Sign-off runs its checks side by side, so the coverage check, which
builds the bench again with coverage and reruns every run, goes beside the mutants. We timed each CI function step
with and without coverage, the two commands of a level started together so that they shared the machine's load
(12 to 25 on 15 cores, from other work)::

   signoff run signoff/phase_detector.toml --only lock,design,bench,coverage,mutants -j 4 --out build/cov_work/t_with
   signoff run signoff/phase_detector.toml --only lock,design,bench,mutants -j 4 --out build/cov_work/t_without

.. list-table::
   :header-rows: 1

   * - step
     - without coverage
     - with coverage
     - coverage check
     - mutants (all, control)
   * - top
     - 800 s
     - 834 s
     - 114 s, beside the bench (110 s)
     - 28 of 30, 15 of 20 in both
   * - slice
     - 266 s
     - 304 s
     - 102 s, beside the bench (93 s)
     - 27 of 30, 17 of 20 in both

Coverage adds about 35 s to each step here. The mutants take the rest, and their figures move by one between runs
as proofs finish or not under load (top 27 or 28 of 30, slice 16 or 17 of 20 over our four runs of each).

Not checked
-----------

The bench accepts the old or the new table word for a lookup raced by a register-port write, because the cycle in
which that write reaches port B is not visible at the pins. So the bypass line is reached, but its outcome is
checked only as the interface note allows. The FIFO-full and saturation outcomes are checked at FILTER_TAPS = 24.
With 40 taps, a slice whose FIFO is overfilled reads a sample in every clk_dsp cycle and would need 80 filter cycles
per block of 64, which the specification does not cover, and the run would need another look.

Older parts of the bench still give ``'x`` to a value history where any value may be read (the random-state part
of ``test=resets``). Verilator turns that ``'x`` into a random value, so such a read would fail rather than pass.
No run reads such a value while it stands, so nothing fails today, and we left that code as it was.

Exclusions narrowed to what no input reaches
--------------------------------------------

Runs coverage_exclusions_1 and coverage_exclusions_2, on release 1.4's RTL and bench (``rtl/``, ``tb/``,
``model/`` and ``design.json`` as at 23dc1c4, eleven runs).

Both top configurations, ``phase_detector`` and ``phase_detector_eco1``, excluded the text ``default: begin`` in
``register_station`` and in ``engine_sequencer`` to leave out the state defaults. An exclusion leaves out every
point of every line that carries its text, so the entries also left out six case defaults that inputs reach:

.. list-table::
   :header-rows: 1

   * - module
     - line in release 1.4
     - line in release 1.5
     - default of
     - reached
   * - ``engine_sequencer``
     - 175
     - 177
     - fit-length decode, codes 4 to 7 (the only branch for L = 256)
     - yes
   * - ``engine_sequencer``
     - 207
     - 209
     - ``pass_end`` in the states from the capture read to the evaluation
     - yes
   * - ``engine_sequencer``
     - 328
     - 345
     - sequencer state
     - no input
   * - ``engine_sequencer``
     - 445
     - 462
     - operand B
     - yes
   * - ``engine_sequencer``
     - 506
     - 523
     - addend
     - yes
   * - ``register_station``
     - 226
     - 227
     - top register read (``COEFFICIENT`` words)
     - yes
   * - ``register_station``
     - 295
     - 296
     - access state
     - no input
   * - ``register_station``
     - 354
     - 355
     - answer
     - yes

Release 1.5's lines are those of a scratch copy of ``rtl/`` with ``eco/rtl.patch`` and
``eco/setpoint_ready_rtl.patch`` applied, as ``make eco-source`` applies them. The sequencer's reason also spoke
of five other case defaults where there are four.

The fix drops both entries from both configurations. ``rtl/`` is frozen, so no text can be added, and no text
already in either module is carried by the state default's line alone: each state default has the same text and
indentation as another default (operand B in the sequencer, the top register read in the station), in both
releases. The two state defaults now count as missed points. The other five exclusions were checked against both
releases' RTL and each still matches one line.

The commands, at the project's root. The first runs the configuration as committed (a copy from ``git show
HEAD:signoff/phase_detector.toml``), so that both figures come from the same RTL and bench::

   signoff run build/h_cov/phase_detector_before.toml --only lock,design,bench,coverage -j 4 --out build/h_cov/before
   signoff run signoff/phase_detector.toml --only lock,design,bench,coverage -j 4 --out build/h_cov/phase_detector

The bench passed in both (20 of 20 items). Run coverage_exclusions_2 reports::

   PASS  coverage     8 of 8 items passed, 111 s
   lines     99.22 % (at least 90), 1526 of 1538 covered; not rtl/top/engine_sequencer.sv:253, rtl/top/engine_sequencer.sv:254, rtl/top/engine_sequencer.sv:277, rtl/top/engine_sequencer.sv:278 and 8 more
   branches  99.108 % (at least 90), 778 of 785 covered; not rtl/top/engine_sequencer.sv:253 (elsif), rtl/top/engine_sequencer.sv:277 (elsif), rtl/top/engine_sequencer.sv:290 (elsif), rtl/top/engine_sequencer.sv:328 (case) and 3 more

and its ``coverage/uncovered.txt``::

   rtl/top/engine_sequencer.sv:253   engine_sequencer   elsif   if (stop) begin
   rtl/top/engine_sequencer.sv:277   engine_sequencer   elsif   if (stop) begin
   rtl/top/engine_sequencer.sv:290   engine_sequencer   elsif   if (stop) begin
   rtl/top/engine_sequencer.sv:328   engine_sequencer   case    default: begin
   rtl/top/engine_sequencer.sv:739   engine_sequencer   if      end else if (slope_wide[16]) begin
   rtl/top/register_centre.sv:95     register_centre    else    end else if ((bus_address[11:7] == 5'd1) && (bus_address[6:4] == 3'd1)) begin
   rtl/top/register_station.sv:295   register_station   case    default: begin

.. list-table::
   :header-rows: 1

   * - figure
     - coverage_exclusions_1 (as committed)
     - coverage_exclusions_2 (state-default entries dropped)
   * - lines
     - 99.474% (1513 of 1521)
     - 99.220% (1526 of 1538)
   * - branches
     - 99.356% (772 of 777)
     - 99.108% (778 of 785)
   * - points left out by exclusions (report's count)
     - 16
     - 8
   * - branch points not reached
     - 5
     - 7

The entries put 17 lines and 8 branch points back in the count. The bench reaches the six reachable defaults and
13 of the lines, and the two state defaults (328 and 295, with the lines under them) are the new misses. The
other five misses were there before: the pass ended by a slice reset in three sequencer states, the slope clamp
and the centre's decode arm for an unmapped top-window address. The verification note gave 99.47% (1510 of 1518)
and 99.36% (781 of 786) for the committed configuration. Run coverage_exclusions_1 gives the same percentages with
the counts above.

Not run: ``phase_detector_eco1``'s coverage, whose RTL patches were still changing, and the slice, whose
configuration has no ``default`` exclusion. Mutants were not run.
