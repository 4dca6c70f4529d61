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
