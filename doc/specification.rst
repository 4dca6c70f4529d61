Phase detector specification
============================

The phase detector is the digital core of the accelerator synchronization chip. It locks four lasers to the
machine RF. Each of four identical slices takes two 14-bit ADC streams at 100 MS/s, the photodetected pulse-train
harmonic at IF and the RF reference through a matched path, and gives one corrected phase and amplitude per 64
sample pairs. The top level holds the AHB-Lite register port, four capture buffers, the adaptation engine that
refits each slice's AM-PM table, and the loop port to the laser-lock controller.

The process is IHP SG13G2 with the kit's standard cells and SRAM macros. The main clock is clk_dsp at 133.3 MHz.

This note is the specification that the RTL, the reference model in model/ and the testbench are written from.
Where it fixes an arithmetic step, a cycle count or an outcome, the RTL and the model follow it bit for bit.
Ports and registers are listed in :doc:`interface`. The floorplan, clock trees and power grid are in
:doc:`floorplan`, and the derivation of the port budgets in :doc:`flow`.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - slice
     - ``phase_slice``
     - ``u_slice0`` to ``u_slice3``, west to east, all R0
     - capture, FIFO, demodulator, CIC, filter, CORDIC, AM-PM corrector, slice registers, two SRAMs
   * - top
     - ``phase_detector``
     - the block
     - clock muxes, reset synchronizers, AHB slave, register bridge, register centre, four lanes, loop port

``FILTER_TAPS`` is the only sizing parameter. It is even and lies from 24 to 40. It is set in the package
``phase_detector_pkg`` and used by the slice and by the top's address decoder. The value in force is given in
the package and in the README.

Number formats
--------------

Every sample, product and phase is a two's complement integer unless it is called unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``wrap16(v)`` is ``v`` modulo 2^16. ``sat(v, n)``
clamps ``v`` to the range of an ``n``-bit signed integer and ``usat(v, n)`` to the ``n``-bit unsigned range.
Phases are 16-bit words in units of 2π/65536, so a full turn wraps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - ``clk_dsp``
     - 7.5 ns
     - chip clock unit
     - every slice's DSP pipeline, engine, capture buffers, loop port, bridge clk_dsp half
   * - ``clk_fab``
     - 15.0 ns, rising edges aligned with every second clk_dsp edge
     - chip clock unit
     - AHB slave, bridge clk_fab half
   * - ``clk_adc0`` to ``clk_adc3``
     - 10.0 ns, asynchronous to every other clock
     - forwarded with each slice's ADC data
     - that slice's ADC capture and FIFO write side
   * - ``scan_clk``
     - 40.0 ns
     - test controller
     - every flop in scan shift, through the clock muxes

``test_mode`` selects scan_clk at all six clock muxes and bypasses every reset synchronizer, so that the tester holds
the resets. ``scan_en`` enables shift through the chains and forces every clock gate open.

In test mode clk_adcN and clk_dsp are the same clock, so a slice takes a sample pair at every clk_dsp edge and a block
lasts 64 clk_dsp cycles. The filter's read sequence for a block takes 2T + 1 cycles, and the next block's history
word restarts it, so a block completes only when 2T + 1 is at most 64. A slice therefore gives its results in test
mode only with ``FILTER_TAPS`` of 30 or fewer. With more taps no block completes, the slice gives no result, and
``status_filled`` stays low.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

We found that asynchronous assertion inside a running clk_dsp or clk_fab domain can collapse part of a pipeline
inside the setup window of registers that are not in the same reset, and that an asynchronous clear of port-facing
registers changes the ports between clock edges. So the clk_dsp and clk_fab domains take their resets through
two-flop synchronizers on both edges, and every register in them is cleared at a clock edge. Only the clk_adc side
of each slice is cleared asynchronously, because it must clear with its clock stopped, and it is a domain of its own
whose only outputs are a Gray pointer behind synchronizers and FIFO words that are read only behind that pointer.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - clears
   * - ``rst_dsp_n``
     - the top, into clk_dsp (both edges), giving the internal clk_dsp reset
     - every clk_dsp register of the top and of all four slices, the bridge clk_fab half (sampled on clk_fab as a timed synchronous signal), and each slice's clk_adc side (asynchronous assertion, release synchronized in clk_adcN)
   * - ``rst_fab_n``
     - the top, into clk_fab (both edges)
     - the AHB slave and both halves of the register bridge (the clk_dsp half samples it as a timed synchronous signal)
   * - ``rst_adcN_n``
     - slice N, into clk_adcN (asynchronous assertion, synchronized release) and into clk_dsp (both edges)
     - slice N's clk_adc side, and as a synchronous clear its clk_dsp datapath: FIFO read side, NCO, CIC, filter sequencer and fill count, CORDIC, corrector pipeline and result registers. Slice registers, the AM-PM table and the top are not cleared. The top restarts slice N's capture count.

In test_mode every synchronizer output follows its reset pin directly.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low for at least the number of rising edges below, of each clock that is running. The
synchronizers need two edges and the cleared logic two more.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_dsp_n``
     - 4 rising edges of clk_fab (so 8 of clk_dsp), and 4 of every running clk_adcN
   * - ``rst_fab_n``
     - 4 rising edges of clk_fab
   * - ``rst_adcN_n``
     - 4 rising edges of clk_adcN and 4 of clk_dsp

If clk_adcN is stopped when rst_dsp_n or rst_adcN_n falls, slice N's clk_adc side is cleared at once and stays
cleared until the second clk_adcN edge after both resets are released and the clock runs again. Its clk_dsp side
needs no clk_adcN edge to clear or to release. While clk_adcN stays stopped the slice gives no result, and nothing
else in the block waits for it.

Slice data path
---------------

Samples flow from the ADC pins at the south edge to the result registers at the north edge. Every unit upstream of
the CORDIC has a fixed cycle count with no data-dependent stall. The only variable delay is the FIFO's crossing
from clk_adc into clk_dsp.

ADC capture
~~~~~~~~~~~

``adc_pulse`` and ``adc_reference`` are 14-bit two's complement samples. Both are registered at every rising
clk_adc edge. That edge is the pair's capturing edge. A pair is written into the FIFO at the next clk_adc edge.

After a reset the clk_adc side does not write until it has seen the clk_dsp side out of reset, through a two-flop
synchronizer. The first pair written is sample n = 0 of the slice. So no pair is accepted while the logic behind the
port is in reset, and the first accepted pair is captured on one of three consecutive clk_adc edges whose position
depends on the phase between the clocks.

Capture FIFO
~~~~~~~~~~~~

The FIFO holds 8 words of 28 bits (``{pulse, reference}``) with Gray-coded pointers, each crossing through a
two-flop ``synchronizer``. The read side takes at most one word per clk_dsp cycle. The write side sets
``status_fifo_error`` if it finds the FIFO full. That cannot happen at the stated clock rates. The flag is sticky
until either reset. A word is never dropped silently.

IQ demodulator
~~~~~~~~~~~~~~

The NCO is a 32-bit phase accumulator stepped once per sample. Sample n uses the phase
``theta(n) = wrap32(n * NCO_STEP)``, so sample 0 uses phase 0. ``NCO_STEP`` is a slice register. A change of
``NCO_STEP`` takes effect for the sample after the one being read when the write lands, so it is written only while
the slice is in reset or its results are not used.

The sine is looked up from a quarter-wave table held in logic. With ``p = theta[31:22]`` (10 bits), ``q = p[9:8]``
the quadrant and ``i = p[7:0]``:

- ``S(i) = round(32767 * sin(2π * (i + 0.5) / 1024))`` for i = 0 to 255 (unsigned 15-bit),
- ``sin(p)`` is ``S(i)`` for q = 0, ``S(255 - i)`` for q = 1, ``-S(i)`` for q = 2 and ``-S(255 - i)`` for q = 3,
- ``cos(p) = sin(wrap10(p + 256))``.

The half-bin offset makes the table symmetric, so no entry is zero and no sign needs a special case. The four
products are truncated to 16 bits:

- ``pulse_i = (pulse * cos) >>> 13``, ``pulse_q = (pulse * sin) >>> 13``,
- ``reference_i = (reference * cos) >>> 13``, ``reference_q = (reference * sin) >>> 13``.

With 14-bit samples and 15-bit table values every product fits 16 bits after the shift.

CIC decimator
~~~~~~~~~~~~~

Each of the four channels has a fourth-order CIC filter with decimation 64 and differential delay 1 in 40-bit
arithmetic, which wraps. The integrators are pipelined and step once per sample:

- ``I1(n) = I1(n-1) + x(n)``,
- ``Ik(n) = Ik(n-1) + I(k-1)(n-1)`` for k = 2, 3, 4,

all zero before sample 0. Block b is formed after sample ``64b + 63``, as ``w(b) = I4(64b + 63)``. The combs run
once per block: ``C1(b) = w(b) - w(b-1)``, ``Ck(b) = C(k-1)(b) - C(k-1)(b-1)``, with every value before block 0 taken
as zero. The output of block b is ``y(b) = C4(b)[39:24]``, a 16-bit word, since the CIC gain is 2^24. The pipelined
integrators delay the response by three samples, so block b holds samples ``64b - 192`` to ``64b + 60``. Blocks 0 to
2 still hold the zeros from before sample 0. The combs are time-shared across the four channels and finish a block in
16 cycles.

Compensation filter
~~~~~~~~~~~~~~~~~~~

Each block's four channels form one 64-bit history word ``{reference_q, reference_i, pulse_q, pulse_i}`` (pulse_i in
bits 15:0), written into the 256x64 single-port SRAM at address ``b mod 256``. For each channel c the filter gives

``acc_c(b) = sum over k = 0 .. T/2-1 of h[k] * (s_c(b-k) + s_c(b-T+1+k))``

with T = FILTER_TAPS, ``h[k]`` the 18-bit signed tap registers in units of 2^-17 (a unity gain needs two taps, since 2^17 does not fit) and ``s_c(j) = 0`` for j < 0. The
pre-adder gives 17 bits, the product 35 bits, and ``acc`` is 40 bits, so nothing wraps. The output is
``f_c(b) = sat(acc_c(b) >>> 17, 18)``.

Words older than the last reset are never used: a fill count, cleared by either reset, replaces each history read
of an index below zero by zero. This also keeps an unwritten SRAM word (unknown at power-up) out of the
accumulator.

The filter runs one multiply-accumulate per cycle, 2T cycles per block back to back (T/2 tap pairs times four
channels). It reads T history words and writes one per block, so the SRAM is busy less than 55% of the time.

CORDIC
~~~~~~

Two vectoring CORDICs run in lockstep, one on ``(f_pulse_i, f_pulse_q)`` and one on
``(f_reference_i, f_reference_q)``, and both results are registered in the same cycle. For each vector (x, y):

1. Sign-extend to 21 bits. If x < 0, take (-x, -y) and z = 2^17 (half a turn), else z = 0.
2. For i = 0 to 15: if y >= 0, ``x, y, z = x + (y >>> i), y - (x >>> i), z + a_i``, else
   ``x, y, z = x - (y >>> i), y + (x >>> i), z - a_i``, with z in 18 bits modulo 2^18 and
   ``a_i = round(2^18 * atan(2^-i) / (2π))``, which is 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81,
   41, 20, 10, 5, 3, 1.
3. The phase is ``z[17:2]`` and the amplitude ``usat(x, 16)``.

The pulse vector gives the phase ``phi_pulse`` and the amplitude ``amplitude``. The reference vector gives
``phi_reference``. Its amplitude is not used.

AM-PM corrector
~~~~~~~~~~~~~~~

The AM-PM table is a 256x32 two-port SRAM in the slice. Word k holds ``{slope_k, value_k}``, two 16-bit signed
phases (value_k in bits 15:0). Port A is read by the corrector and port B is written and read from the top.

- ``correction = value + ((slope * amplitude[7:0]) >>> 8)`` with the word at ``amplitude[15:8]`` and the fraction
  taken unsigned,
- ``capture_phase = wrap16(phi_pulse - correction - phi_reference)``,
- ``result_phase = wrap16(capture_phase - setpoint)``,
- ``result_amplitude = amplitude``.

A port A read and a port B write of the same entry in the same cycle give the new word to the corrector.

Result timing
~~~~~~~~~~~~~

Cycle 0 is the clk_dsp edge at which the CORDIC result register loads.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - CORDIC result (``phi_pulse``, ``phi_reference``, ``amplitude``)
   * - 1
     - table port A samples ``amplitude[15:8]``
   * - 2
     - table read data, straight from the macro pins
   * - 3
     - interpolation product ``(slope * amplitude[7:0]) >>> 8`` and the pipelined operands
   * - 4
     - slice result registers: ``result_valid``, ``result_phase``, ``result_amplitude``, ``capture_phase``
   * - 5
     - loop-port output registers: ``loop_valid[N]``, ``loop_phase``, ``loop_amplitude``

That is 5 of the 8 cycles that the laser lock allows. The spare cycles are kept for one repeater register in the top's
north strip, should the west slice's route miss timing. Nothing else may be added on this path.

Upstream of the CORDIC result every stage is fixed. Counting clk_dsp rising edges after the capturing clk_adc edge
of a block's 64th pair (sample ``64b + 63``):

.. list-table::
   :header-rows: 1

   * - clk_dsp edge
     - event
   * - d1, d2
     - write pointer through the two synchronizer stages, d1 being the first clk_dsp edge after the FIFO write edge
   * - d3
     - FIFO read register
   * - d4
     - sine and cosine lookup, sample registered
   * - d5
     - four products registered
   * - d6
     - integrators
   * - d22
     - CIC block word complete at the filter input
   * - d28 + 2T
     - filter output register
   * - d46 + 2T
     - CORDIC result register (cycle 0 above)

The FIFO write edge lies 10 ns after the capturing edge, so one or two clk_dsp edges fall between the capturing edge
and the write edge. At the best phase d1 is therefore the second clk_dsp edge after the capturing edge, and the CORDIC
result register loads at the ``47 + 2T`` th. We call ``U = 47 + 2T`` the upstream count. The loop-port register then
loads at edge ``U + 5 = 52 + 2T`` at the best phase, and one edge later at other phases.

A block's result is valid when the block index b is at least T + 2, so that its T history words come from blocks 3
and later, which hold no sample from before the reset. Blocks before that raise no ``result_valid``.
``status_filled`` is high from the first valid result until the next reset.

Results follow at the block rate of 64 clk_adc cycles, 85.33 clk_dsp cycles on average, 84 at least.

Top level
---------

Lanes
~~~~~

The top's logic stands in the north strip, cut into four lanes. Lane N (``u_laneN``, module ``top_lane``) lies over
slice N and holds everything that serves that slice alone:

- register station N (``u_station``): slice N's own top registers, its setpoint register, its registered copy of the
  register bus and its stage of the read-data return,
- capture buffer N (``u_capture_buffer``) with its SRAM,
- engine sequencer N (``u_sequencer``) with its own multiplier and adder,
- slice N's table port drivers, its neutral-table writer and its status bits.

The register centre (``u_centre``) stands between lanes 1 and 2 beside the AHB slave and the register bridge. It
registers the bridge's clk_dsp outputs, launches the register bus west to stations 1 and 0 and east to stations 2
and 3, holds ``ENGINE_CONTROL`` and checks every answer on its return. Nothing but the register bus, its return, the
setpoint bus and the results to the loop port crosses a lane boundary, so a stopped slice can hold up only its own
lane.


The loop port sits at the east edge. Its outputs are registered, with nothing between the register and the pin but
the port buffer and hold padding.

- ``loop_valid[N]`` is high for one cycle when slice N's result reaches the output register.
  ``loop_phase[16N+15:16N]`` and ``loop_amplitude[16N+15:16N]`` hold that result until slice N's next result.
- After the internal clk_dsp reset all outputs are zero, and ``loop_valid[N]`` stays low until the engine has written
  slice N's neutral table.
- A setpoint transfer takes place at a clk_dsp edge at which ``loop_setpoint_valid`` and ``loop_setpoint_ready`` are
  both high. It sets slice ``loop_setpoint_slice``'s setpoint to ``loop_setpoint_phase``.
- ``loop_setpoint_ready`` is registered. It rises at the first clk_dsp edge after the internal clk_dsp reset is
  released, from which edge on a transfer is accepted. In release 1.5 (ECO 1) it is loaded from the first stage of the
  clk_dsp reset synchronizer, so it falls at the edge at which the internal reset is asserted, the second clk_dsp edge
  after ``rst_dsp_n`` falls. It is then low while the internal reset is asserted, and no transfer takes place at the
  third edge, where the port's registers are cleared. A setpoint taken at an earlier edge is cleared by the reset
  like every other.
- In test mode the internal reset is the ``rst_dsp_n`` pin, so ready falls at the first clk_dsp edge at which the pin
  is low, the same edge at which the port's registers are cleared. A setpoint offered at that edge meets ready high
  but is not taken. The tester must not count a transfer at that edge, or must not offer a setpoint while it
  asserts ``rst_dsp_n``. The reset clears every setpoint in either case.
- A setpoint accepted at edge t applies to every result whose ``loop_valid`` rises at edge t + 3 or later, and to
  none before. All setpoints are zero after reset. The loop port registers the transfer at edge t and drives it
  west to the four stations as the setpoint bus (valid, slice index, phase). Station N loads slice N's setpoint
  register at edge t + 1, and the slice uses ``setpoint_phase`` at its result register with no register of its own.

Loop-port timing window
~~~~~~~~~~~~~~~~~~~~~~~

The controller's budgets are quoted from its own registers, which the chip's tree reaches at 4.0 ns, and our
loop-port registers may see clk_dsp anywhere from 3.7 to 4.3 ns. Sign-off times the ports against the mean arrival.
Our own window check takes each end as it binds:

- outputs: setup with the registers late (4.3 ns), hold with them early (3.7 ns),
- inputs: setup with the registers early (3.7 ns), hold with them late (4.3 ns).

The output hold padding is sized from the early case at the fast corner, and the input padding is capped by its
slow-corner delay, about 0.3 ns.

Capture buffers
~~~~~~~~~~~~~~~

Each slice has a 256x32 two-port capture buffer in the top, on clk_dsp. Port A writes each captured result as
``{result_amplitude, capture_phase}`` (phase in bits 15:0). The captured phase is taken after the table and the
reference subtraction and before the setpoint subtraction.

A result is captured at the clk_dsp edge at which its ``loop_valid`` rises (edge 5 of the result timing). Slice N's
capture count starts at zero, counts captured results and stops at 256. It restarts at zero when the internal
clk_dsp reset ends, while slice N's clk_dsp side is in reset, at a setpoint transfer for slice N, and when a pass on
slice N ends. For a transfer at edge t the count restarts between the results whose ``loop_valid`` rises at t + 2
and t + 3, so the first result counted after it is the first that uses the new setpoint. Results are written at the
address given by a write pointer that advances with each captured result, so the buffer holds the last 256 results
captured. Only the internal clk_dsp reset clears the write pointer, so the first result captured after it goes to
entry 0. While a pass on slice N holds the buffer frozen, slice N's results are not captured.

Edge H of a reset of slice N is the first clk_dsp edge at which slice N's clk_dsp side is held, the second clk_dsp
edge after ``rst_adcN_n`` falls. The slice's result registers are cleared from H + 1 on, so ``loop_valid[N]`` can
rise after H only at H + 1. Such a result is captured, with the count held at zero, unless a pass still holds the
buffer frozen after edge H.

Port B serves lane N's sequencer and register-port reads. The sequencer owns every clk_dsp cycle whose index modulo
4 is N, where the first cycle after the internal clk_dsp reset is released has index 0, and a register-port read
waits for a cycle that the sequencer does not own. A port B read of the entry that port A writes in the same cycle returns the new
word.

Adaptation engine
~~~~~~~~~~~~~~~~~

The engine refits each slice's AM-PM polynomial by LMS from its capture buffer and rewrites the slice's table. Every
lane has its own sequencer with its own 24x16 multiplier, which takes one product every four cycles: sequencer N
issues in the cycles whose index modulo 4 is N, the cycles in which it also owns port B of its capture buffer. A
lane's pass therefore runs at a fixed rate whatever the other lanes do, and a slice whose ADC clock stops holds up
only its own lane. Every step of a pass is fixed by slice N's own result count, never by cycle, so each result sees
a table state that the model knows exactly.

Settings. Lane N has its own control word ``ENGINE_CONTROL_N`` with the enable, the fit length ``L = 16 << l`` for
l = 0 to 4 and the step shift s, and its own ``REFERENCE_AMPLITUDE_N``, which is A_ref. A write to ``ENGINE_CONTROL``
sets the control word of every lane at once. The settings of a lane can be written at any time, and they act on
that lane alone:

- the enable and L in force when a result is captured decide whether that result freezes the buffer,
- a pass takes L, s and A_ref as they stand at its freeze and keeps them to its end, so a write made during a pass
  acts from the next pass,
- a pass that has frozen its buffer runs to its end when the enable is cleared.

A pass on slice N:

1. Freeze. When a captured result brings slice N's capture count to L or more while its enable is set, the buffer is
   frozen after that result (result r_f). The fit reads the L entries captured last, oldest first.
2. Fit. Coefficients ``d0`` to ``d3`` (24-bit signed, in units of 2^-8 phase LSB) start at zero. For each entry
   (``A``, ``psi``), with ``psi_0`` the first entry's phase:

   - ``x = (A - A_ref) >>> 1`` (16-bit signed, so x/2^15 is (A - A_ref)/2^16),
   - ``x2 = min((x * x) >>> 15, 32767)`` and ``x3 = (x2 * x) >>> 15``,
   - basis ``b = (32767, x, x2, x3)``,
   - ``e = sat((sign-extended wrap16(psi - psi_0)) * 256 - sum over j of ((d_j * b_j) >>> 15), 24)``,
   - ``d_j = sat(d_j + ((e * b_j) >>> (15 + s)), 24)`` for j = 0 to 3, all from the same e.

   The constant term d0 takes up the laser's phase offset and the drift within the capture. It is then discarded.
   The new polynomial is ``c'_j = sat(c_j + d_j, 24)`` for j = 1, 2, 3.
3. Rewrite. Entry k of the table gets ``value_k = v(k)`` and ``slope_k = sat(v(k+1) - v(k), 16)`` for k below 255,
   and ``slope_255 = slope_254``, where for ``x_k = (256k - A_ref) >>> 1`` each entry is evaluated on its own by
   Horner's rule:

   ``v(k) = sat(h1 >>> 8, 16)`` with ``h3 = (c'3 * x_k) >>> 15``, ``h2 = (sat(h3 + c'2, 24) * x_k) >>> 15``,
   ``h1 = (sat(h2 + c'1, 24) * x_k) >>> 15``.

   The polynomial has no constant term and is zero at A_ref. The table is written in 64 chunks of four entries.
   Chunk j writes entries 4j to 4j+3 and begins right after the result ``r_f + K + j``, with ``K = 3L/4 + 4``.
   Every chunk is written before the next result's table lookup. The fit always ends before result ``r_f + K``.
   The slice's polynomial (``COEFFICIENT_N_j``) takes the values c'_j when chunk 0 is written.
4. Resume. Capture resumes with result ``r_f + K + 64``, which is the first captured result of the next count.
   ``PASS_COUNT_N`` counts the pass.

Results are counted here only while they are valid. The internal clk_dsp reset ends every pass.

A pass ends early when slice N's clk_dsp side enters reset (``rst_adcN_n``, seen as ``status_adc_reset``), so a slice
whose ADC clock has stopped in mid-pass never holds its lane for good. A chunk whose result came before the reset is
still written, and no later chunk is. The buffer is released at once and the capture count restarts, so the next
pass fits only results from after the reset. The polynomial holds c'_j if chunk 0 was written and keeps c_j
otherwise, and ``PASS_COUNT_N`` does not count the pass. Until the next pass the table then holds the new words in
the chunks written and the old ones in the rest. The other lanes are not affected.

Table state (release 1.5, ECO 1). Release 1.5 adds ``table_mixed`` of slice N as ``STATUS`` bit 20 + N, so that
software can tell a table that holds the words of two fits. The bit is counted in whole chunks, as the table is
written, and changes only at the events below. It is kept in lane N on clk_dsp and cleared by the internal clk_dsp
reset alone.

.. list-table::
   :header-rows: 1

   * - event on lane N
     - ``table_mixed[N]``
   * - a pass ends with at least one and fewer than 64 of its chunks written, because slice N's clk_dsp side entered reset
     - set
   * - a pass ends with all 64 chunks written, also when a reset arrived during the last chunk
     - cleared, at the edge at which ``PASS_COUNT_N`` counts the pass
   * - the internal clk_dsp reset
     - cleared
   * - a pass that ends with no chunk written, a register-port table write, ``rst_fab_n``, an event of another lane
     - unchanged

With edge H of the reset as given under capture buffers, a result whose ``loop_valid[N]`` rises at edge V came
before the reset when V is at most H, and its chunk is then written whole. A result with V after H still shows on
the loop port, but its chunk is not written.

The bit changes at the clk_dsp edge that ends the pass. Every station samples its ``STATUS`` bits at the third
clk_dsp edge after the register centre takes the request (the sampling edge), and a read shows the value that the
bit held in the cycle before its sampling edge. So a read whose sampling edge is the edge of a change still shows
the old value, and every read sampled at a later edge shows the new one. With edge V the clk_dsp edge at which
``loop_valid[N]`` rises for a result:

- a complete pass ends between edges V + 5 and V + 8 of its last result (``r_f + K + 63``), so every read sampled
  at V + 9 or later shows the bit clear,
- a pass that the reset ends ends between edges H + 1 and H + 8 (H + 1 when no chunk write is due, later while a
  chunk whose result came before the reset is still written), so every read sampled at H + 9 or later shows the
  bit set when a chunk was written. The first read that shows ``STATUS`` bit 8 + N high is sampled at H + 1, so
  bit 20 + N is final in every read sampled eight edges after it.

Software reads bits N and 20 + N of ``STATUS`` together:

.. list-table::
   :header-rows: 1

   * - bit N (neutral table written)
     - bit 20 + N (``table_mixed``)
     - table of slice N
   * - 0
     - 0
     - being cleared after the internal clk_dsp reset: the neutral write is in progress and the table holds zero
       words and old words
   * - 1
     - 0
     - whole: the neutral table, or the table of one fit
   * - 1
     - 1
     - the new words of the last pass in the chunks that it wrote and the words of the fit before in the rest
   * - 0
     - 1
     - does not occur, since the reset that clears bit N clears bit 20 + N, and the first pass after it needs 16
       results, which come long after the neutral table is written

We fit a constant because a fit without one turns a laser phase offset into a false correction. With an offset of
30 degrees, amplitudes spread evenly by plus or minus a about A_ref, and only x, x2 and x3 terms, the x2 term takes
up the offset as 30 E[x^2]/E[x^4], which is 50/a^2 degrees, and the table would apply 50 degrees at both ends.

Neutral tables. After the internal clk_dsp reset ends, every lane writes zero into all 256 entries of its slice's
table, one entry per cycle, without waiting for results. All four lanes start in the same cycle. ``loop_valid[N]``
stays low until slice N's table is written, and the coefficients are zero. So no unknown SRAM word reaches a port.

Register port and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on clk_fab. It serves 32-bit word accesses and answers with OKAY or a two-cycle ERROR.
Every register but ``ID`` is on clk_dsp and is reached through the register bridge, which is the only path between
clk_fab and clk_dsp. The bridge is timed as synchronous, since the clocks are edge-aligned with a ratio of two. The
bridge holds one access at a time and takes the next only after the response, so at most one access is
outstanding on clk_dsp.

An access gets ERROR when it is not a word access (``ahb_hsize`` other than 2 or ``ahb_haddr[1:0]`` not zero), when
its address is not mapped, when it writes a read-only register, when the AHB slave is in reset, or when the clk_dsp
side is in reset at any time between its address phase and its response. An outstanding bridge request is aborted
when the clk_dsp reset reaches the clk_fab side. The reset reaches it through the synchronizer and the response is
registered, so a response that lands at the first to fourth clk_dsp edge after ``rst_dsp_n`` falls may still be
OKAY. From the fifth edge on it is ERROR.

``rst_fab_n`` also passes a two-edge synchronizer, and the AHB slave's outputs are registered. So an address phase
sampled at the first or second clk_fab edge after ``rst_fab_n`` falls may still be served (an ID read returns the
identifier), and a response at the first to third edge may still be OKAY. An access to a clk_dsp register sampled at
those two edges gets ERROR and is not performed, since the reset clears the bridge before the request reaches its
clk_dsp half. From the third edge on every address phase gets ERROR, and from the fourth edge on every response is
ERROR, while the reset lasts. IDLE and BUSY keep their zero-wait OKAY throughout.

No register changes through an access that gets ERROR, with one exception: a write cut by ``rst_fab_n`` stands if
its station has performed it before the abort reaches the station, although the master sees ERROR.

After ``rst_fab_n`` rises, a transfer whose address phase is sampled at the first or second rising clk_fab edge still
gets ERROR. From the third edge on the port serves accesses. After ``rst_dsp_n`` rises, an access to a clk_dsp
register started within four clk_fab edges may get ERROR or be served. From the fifth edge on it is served.

Register bus
~~~~~~~~~~~~

The register centre registers the bridge's clk_dsp outputs (start, write, address, write data and abort) at every
clk_dsp edge, before any decode, and drives its registers west and east as the register bus. Each station registers
the bus once and passes its copy on to the next station outwards. A request therefore reaches stations 1 and 2 one
clk_dsp edge after the centre and stations 0 and 3 two edges after. Answers return the same way: each station
registers the word that it answers, or merges its own bits into the word that passes, and the next station inwards
registers it again. The centre takes an answer from the return of station 1 or 2 without a further register.

.. list-table::
   :header-rows: 1

   * - bus
     - nets
     - contents
   * - request, centre to stations
     - 52
     - valid (one cycle per access), write, address[15:0], write data[31:0], tag, abort
   * - return, stations to centre
     - 34
     - valid, tag, read data[31:0]

Who answers:

- Every register of lane N (the top registers of slice N, the slice window, ``TABLE_N_k`` and ``CAPTURE_N_k``) is
  answered by station N alone.
- A read of ``STATUS`` and a write of ``ENGINE_CONTROL`` reach every station. Stations 0 and 3 answer, and stations 1
  and 2 merge their ``STATUS`` bits into the answer as it passes. Every station samples its ``STATUS`` bits at the
  same clk_dsp edge, so one answer shows the four lanes at one edge. The centre completes the access when both
  sides have answered.
- A read of ``ENGINE_CONTROL`` is answered by the centre from its own copy. It sees every write that changes an
  enable, since every request passes it.

Tag. The centre inverts a one-bit tag at every request that it launches, and each station returns the tag of the
request that it answers. The centre takes an answer only while an access is outstanding and only with the tag of
that access, and drops any other. A late answer is therefore never taken for a newer access.

Abort. While the bridge aborts (the synchronized ``rst_fab_n`` low, sampled on clk_dsp), the centre sends abort on
the bus at every edge and stops waiting. A station that sees abort drops the request that it holds (a table access
waiting for the engine, a capture read waiting for a free cycle, a slice access in progress) and the answer in its
return register. The abort reaches the centre at the first clk_dsp edge after the clk_fab edge at which the
synchronized reset falls, stations 1 and 2 one edge later, and stations 0 and 3 two edges later. From the cycle
that follows that edge, station N sends nothing more of the access that it holds to the table, the capture buffer
or the slice. A write that it sent before then stands, and one that it still holds is never performed. The
internal clk_dsp reset clears the centre and every station at once.

Access time
~~~~~~~~~~~

A wait state is a clk_fab cycle of the data phase with ``ahb_hreadyout`` low before the response, not counting the
first cycle of an ERROR. The counts below are exact in functional mode, with the engine away from the table for
the lower figure of a table access.

.. list-table::
   :header-rows: 1

   * - access
     - lanes 1 and 2
     - lanes 0 and 3
   * - ``ID``, ``IDLE`` and ``BUSY``, and an access refused for its size, address or direction
     - 0
     - 0
   * - ``ENGINE_CONTROL`` read
     - 4
     - 4
   * - ``ENGINE_CONTROL`` write, ``STATUS`` read
     - 5
     - 5
   * - top registers of lane N (0x0010 to 0x007C, 0x0090 to 0x009C)
     - 4
     - 5
   * - ``NCO_STEP_N``, ``SLICE_STATUS_N``, ``TAP_N_k``
     - 5
     - 6
   * - ``TABLE_N_k`` write
     - 5 to 7
     - 6 to 8
   * - ``TABLE_N_k`` read
     - 6 to 8
     - 7 to 9
   * - ``CAPTURE_N_k`` read
     - 6
     - 7

Lanes 1 and 2 take one wait state more than the single register bank before the lanes, and lanes 0 and 3 two
more. A table access that meets a chunk write waits up to four clk_dsp cycles for it, which gives the upper figure.
A capture read waits at most one clk_dsp cycle for a cycle that the sequencer does not own, which the count
already holds. An access cut by a reset gets its ERROR no later than the count of its range. A table access made
while the neutral tables are written waits for them and takes up to 142 wait states.

In test mode clk_dsp runs at the clk_fab rate, so every clk_dsp cycle of an access is a wait state. An access then
takes at most 17 wait states, the most being a table read in lane 0 or 3 that meets a chunk write (13 without it).

Scan
----

The scan ports are in the RTL of both levels. The RTL ties each ``scan_out`` bit low. Our own flow replaces the
flops by scan flops and stitches the chains after placement. Each chain holds the flops of one clock tree. Slice N
uses ``scan_in`` and ``scan_out`` bits 4N to 4N+3 (three clk_dsp chains, then the clk_adc chain), and the top's own
chains use bits 16 to 19 (three clk_dsp chains, then the clk_fab chain). No chain ends on a synchronizer's first
stage.

Clock gates
-----------

Clock gates behind the ``clock_gate`` wrapper stop the CORDIC, the filter datapath, the CIC combs, the engine's
arithmetic and the register stations when idle. In each engine sequencer every datapath register (the five words,
the four deltas, the accumulator and the polynomial), the pass settings and the capture word has a gate of its own,
opened only in the cycles where that register takes a new value, so these registers need no hold multiplexer.
Each gate's test enable is ``scan_en``.
