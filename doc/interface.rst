Interface
=========

This note gives what is seen at the ports and in the registers of ``phase_detector`` and of its hardened slice
``phase_slice``, fully enough to verify from. The arithmetic and the cycle counts behind the results are in
:doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_adcN`` (N = 0..3)
     - in
     - 1
     -
     - south
     - ADC clock of slice N, forwarded with its data
   * - ``rst_adcN_n``
     - in
     - 1
     - async
     - south
     - reset of slice N's ADC side, active low
   * - ``adcN_pulse``
     - in
     - 14
     - clk_adcN
     - south
     - pulse-train harmonic at IF, two's complement
   * - ``adcN_reference``
     - in
     - 14
     - clk_adcN
     - south
     - RF reference through the matched path, two's complement
   * - ``clk_dsp``
     - in
     - 1
     -
     - north
     - main clock, 133.3 MHz
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - register-port clock, 66.7 MHz, edge-aligned with clk_dsp
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - north
     - reset of the clk_dsp domain, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - north
     - reset of the clk_fab domain, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk_fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk_fab
     - north
     - AHB-Lite slave outputs
   * - ``loop_valid[3:0]``
     - out
     - 4
     - clk_dsp
     - east
     - bit N high for one cycle with each result of slice N
   * - ``loop_phase[63:0]``
     - out
     - 64
     - clk_dsp
     - east
     - bits 16N+15:16N, slice N's last corrected phase less its setpoint
   * - ``loop_amplitude[63:0]``
     - out
     - 64
     - clk_dsp
     - east
     - bits 16N+15:16N, slice N's last pulse amplitude
   * - ``loop_setpoint_ready``
     - out
     - 1
     - clk_dsp
     - east
     - the loop port accepts a setpoint at this edge
   * - ``loop_setpoint_valid``
     - in
     - 1
     - clk_dsp
     - east
     - a setpoint is offered
   * - ``loop_setpoint_slice[1:0]``
     - in
     - 2
     - clk_dsp
     - east
     - which slice the setpoint is for
   * - ``loop_setpoint_phase[15:0]``
     - in
     - 16
     - clk_dsp
     - east
     - the setpoint phase
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - scan shift enable, test mode (clock muxes to scan_clk, reset synchronizers bypassed)
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - scan_clk
     - west
     - twenty scan chains, bits 4N to 4N+3 in slice N, 16 to 19 in the top

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_adc``, ``rst_adc_n``, ``adc_pulse[13:0]``, ``adc_reference[13:0]``
     - in
     -
     - clk_adc
     - south
     - ADC clock, reset and samples, as at the top
   * - ``clk_dsp``
     - in
     - 1
     -
     - north
     - main clock
   * - ``rst_dsp_n``
     - in
     - 1
     - clk_dsp
     - north
     - the top's synchronized clk_dsp reset, active low, changing only after clk_dsp edges
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address[7:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - clk_dsp
     - north
     - slice register access: a write at the edge where valid and write are high, a read where valid is high alone
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - clk_dsp
     - north
     - read data, registered, valid the cycle after the read
   * - ``table_enable``, ``table_write``, ``table_address[7:0]``, ``table_wdata[31:0]``
     - in
     -
     - clk_dsp
     - north
     - AM-PM table port B
   * - ``table_rdata[31:0]``
     - out
     - 32
     - clk_dsp
     - north
     - table read data, registered, valid two cycles after the read
   * - ``result_valid``, ``result_phase[15:0]``, ``result_amplitude[15:0]``, ``capture_phase[15:0]``
     - out
     -
     - clk_dsp
     - north
     - the result registers (edge 4 of the result timing)
   * - ``setpoint_phase[15:0]``
     - in
     - 16
     - clk_dsp
     - north
     - the slice's setpoint, from the loop port, used at the result register with no register of its own
   * - ``status_filled``, ``status_adc_reset``, ``status_fifo_error``
     - out
     - 1
     - clk_dsp
     - north
     - results valid since the last reset, clk_dsp side held by rst_adc_n, FIFO found full
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan_clk
     - north
     - test ports

Register map
------------

Byte addresses on ``ahb_haddr``. Every register is a 32-bit word. Unused bits read as zero and are ignored on write.
An address not listed gets ERROR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50444554
     - fixed identifier, on clk_fab
   * - 0x0004
     - ``ENGINE_CONTROL``
     - RW
     - 0
     - all lanes at once: [3:0] engine enable of lane N in bit N, [6:4] fit length code l, [11:8] step shift s. A
       write sets every ``ENGINE_CONTROL_N``. A read gives each lane's enable and the l and s last written here
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [3:0] neutral table of slice N written, [7:4] status_filled, [11:8] status_adc_reset, [15:12] status_fifo_error, [19:16] capture frozen by a pass, [23:20] ``table_mixed``: the last pass of slice N that wrote a chunk ended before its last chunk (release 1.5, ECO 1), one bit per slice
   * - 0x0010 + 4N
     - ``REFERENCE_AMPLITUDE_N``
     - RW
     - 0
     - [15:0] A_ref of slice N
   * - 0x0020 + 4N
     - ``SETPOINT_N``
     - RO
     - 0
     - [15:0] setpoint of slice N, as set through the loop port
   * - 0x0030 + 4N
     - ``PASS_COUNT_N``
     - RO
     - 0
     - [15:0] passes of slice N completed since reset, wrapping
   * - 0x0040 + 16N + 4(j-1), j = 1..3
     - ``COEFFICIENT_N_j``
     - RO
     - 0
     - [31:0] c_j of slice N, sign-extended from 24 bits
   * - 0x0090 + 4N
     - ``ENGINE_CONTROL_N``
     - RW
     - 0
     - [0] engine enable of lane N, [6:4] fit length code l (L = 16 << l, codes 5 to 7 act as 4), [11:8] step shift s
   * - 0x1000 + 0x100N
     - ``NCO_STEP_N``
     - RW
     - 0
     - [31:0] NCO phase step of slice N
   * - 0x1004 + 0x100N
     - ``SLICE_STATUS_N``
     - RO
     - 0
     - [0] status_filled, [1] status_adc_reset, [2] status_fifo_error
   * - 0x1040 + 0x100N + 4k, k < FILTER_TAPS/2
     - ``TAP_N_k``
     - RW
     - 0
     - [17:0] tap h[k] of slice N, signed, in units of 2^-17 (so from -1.0 to just below 1.0); reads sign-extended
   * - 0x2000 + 0x400N + 4k, k < 256
     - ``TABLE_N_k``
     - RW
     - unknown until the neutral table is written
     - [31:16] slope_k, [15:0] value_k
   * - 0x4000 + 0x400N + 4k, k < 256
     - ``CAPTURE_N_k``
     - RO
     - unknown until written
     - [31:16] amplitude, [15:0] captured phase

On the slice's configuration bus the same slice registers sit at byte offsets 0x00 (``NCO_STEP``), 0x04
(``SLICE_STATUS``) and 0x40 + 4k (taps). The top decodes the address, so the slice sees only mapped offsets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table lookup (port A) and a write of the same entry (port B) in one cycle
     - the lookup returns the new word
   * - capture port A write and a port B read of the same entry in one cycle
     - the read returns the new word
   * - lane N's sequencer and the register port on capture buffer N's port B
     - the sequencer owns every cycle whose index modulo 4 is N, the register port waits for another
   * - lane N's chunk write or neutral-table write and a register-port table access on table N
     - the engine goes first, the register port waits until the chunk or the neutral table is written
   * - two register-port accesses
     - never meet on clk_dsp: the bridge takes the next access only after the response to the last
   * - write of lane N's settings (``ENGINE_CONTROL_N``, ``ENGINE_CONTROL``, ``REFERENCE_AMPLITUDE_N``) during a pass on slice N
     - the pass keeps the L, s and A_ref of its freeze, the write acts from the next pass; a cleared enable lets the pass run to its end
   * - write of ``ENGINE_CONTROL_N`` and a result of slice N captured in the cycle that station N performs it
     - the freeze decision for that result uses the old word
   * - a register-port access and an event of the lane or slice that it reaches (a result, a capture, a freeze, a lookup, a chunk write)
     - the station performs the write, or samples the read, at an edge inside the access that is not fixed (``STATUS`` reads excepted, see the specification's table state), so their order is free; where they meet in one cycle, the rows above give the outcome
   * - write of lane N's settings while another lane holds a pass, or while clk_adcM is stopped (M not N)
     - the write acts on lane N as above; no other lane is changed or waited for
   * - ``rst_adcN_n`` during a pass on slice N
     - the pass ends: a chunk whose result came before the reset is written, no later one; capture resumes, and ``PASS_COUNT_N`` is not counted
   * - ``rst_fab_n`` while station N holds an access
     - the master gets ERROR; station N drops the access when the abort reaches it, and a write that it performed before then stands
   * - an answer that reaches the centre after its access was aborted
     - dropped, by its tag or because no access is outstanding; it never completes a newer access
   * - ``rst_dsp_n`` while station N holds an access
     - ERROR; the centre and every station are cleared, and the access is never performed
   * - setpoint transfer and a result of the same slice
     - results whose loop_valid rises at t + 3 or later use the new setpoint
   * - two setpoint transfers for one slice in consecutive cycles
     - both take effect in order, the later one wins
   * - register-port access while the clk_dsp side is in reset
     - ERROR; an outstanding request is aborted with ERROR
   * - ``STATUS`` read sampled at the edge at which ``table_mixed[N]`` is set or cleared (release 1.5, ECO 1)
     - the read shows the old value; a read sampled at any later edge shows the new one
   * - ``rst_adcN_n`` such that slice N's clk_dsp side enters reset in any cycle from the result that starts chunk 0 to the last word of chunk 0 (release 1.5, ECO 1)
     - chunk 0 is written whole if its result came before the reset, and ``table_mixed[N]`` is then set; with chunk 0's result after the reset no chunk is written, the polynomial keeps c_j and the bit is unchanged
   * - ``rst_adcN_n`` such that slice N's clk_dsp side enters reset in any cycle from the result that starts chunk 63 to its last word (release 1.5, ECO 1)
     - chunk 63 is written whole if its result came before the reset, the pass is counted in ``PASS_COUNT_N`` and ``table_mixed[N]`` is cleared; otherwise the pass ends with 63 chunks written and the bit is set
   * - ``rst_dsp_n`` during a pass on any slice (release 1.5, ECO 1)
     - the pass ends with no further chunk, every ``table_mixed`` bit and ``PASS_COUNT_N`` are cleared, and the neutral tables are written after the release; ``STATUS`` bits N and 20 + N both read 0 until slice N's neutral table is written

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - reset
     - what is seen
   * - ``rst_dsp_n`` alone
     - loop outputs go to zero at the third clk_dsp edge after the pin falls, since the synchronizer takes two. In release 1.5 (ECO 1) ``loop_setpoint_ready`` falls at the second clk_dsp edge, the edge at which the internal reset is asserted, so no setpoint is taken at an edge at which the loop port is cleared (release 1.4 is given in the release 1.5 hand-off of :doc:`integration`). Setpoints, engine coefficients and settings, slice registers and capture counts are cleared. Every slice drops its partial block and restarts at sample 0. Neutral tables are written after the release. Register-port accesses to clk_dsp registers get ERROR while it lasts. In release 1.5 (ECO 1) every ``table_mixed`` bit is cleared.
   * - ``rst_fab_n`` alone
     - the reset passes a two-edge synchronizer and the slave's outputs are registered, so an address phase sampled at the first or second clk_fab edge after the pin falls may still be served (an ID read returns the identifier), and a response at the first to third edge may still be OKAY. An access to a clk_dsp register sampled at those edges gets ERROR and is not performed. From the third edge on every address phase gets ERROR, and from the fourth edge on every response is ERROR, while the reset lasts. IDLE and BUSY keep their zero-wait OKAY. An access in flight is dropped on the clk_fab side, and the abort drops it in the station that holds it. A write that its station performed before the abort reached it stands. Every other clk_dsp state is kept, ``table_mixed`` included (release 1.5, ECO 1).
   * - ``rst_adcN_n`` alone
     - slice N drops its partial block, empties its FIFO on both sides, clears its CIC, fill count and result pipeline, and restarts at sample 0. ``status_adc_reset`` is high while its clk_dsp side is held. The table, slice registers, setpoint and the other slices are kept. The capture count of slice N restarts, and a pass on slice N ends as the specification's adaptation engine describes. In release 1.5 (ECO 1) that pass sets ``table_mixed[N]`` if it wrote at least one chunk and not all 64, and clears it if it wrote all 64; the other lanes' bits are kept.
   * - clk_adcN stopped
     - slice N gives no result, and a pass on slice N waits until ``rst_adcN_n`` or ``rst_dsp_n`` ends it. Every other slice, the other lanes' passes and settings, and the register port go on.
