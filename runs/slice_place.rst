Slice through global placement
==============================

The slice was built from its first full RTL with ``make slice-place``: Yosys synthesis, floorplan with both SRAMs
turned, scan swap, power grid, timing- and routability-driven global placement at a target density of 0.60, scan
stitching, repair of slew, capacitance and fanout, and legalization. Timing is from placement parasitics with ideal
clocks, setup at the slow corner and hold at the fast corner, both with 5% OCV.

Run 1
-----

The reset pin of every flop without an asynchronous reset was tied to one tie cell (``hilomap -singleton``), and
the repair left it driving some 3,200 pins::

   u_cic.integrator[0][101]$_SDFFCE_PN0P_/RESET_B    2.51    3.06   -0.56 (VIOLATED)
   tns max -71.41

The worst setup paths ran from ``cfg_address[2]`` through the tap-register decode into 256 tap registers
(-0.518 ns), and from the NCO phase into the quarter-wave table (-0.481 ns).

Fix: ``repair_tie_fanout -max_fanout 8`` after global placement splits the tie cells near their loads. Doing it at
the floorplan left the new tie cells on the SRAM pins, off the rows, and the grid check failed (PSM-0069). The RTL
then took the configuration decode out of the tap-register path.

Run 2
-----

::

   floorplan: 28947 cells without ABC buffers, cells 446043 um2, macros 189447 um2, core 1220407 um2, utilization 52.1%
   chain 0 clk_dsp 1054 flops, last u_corrector.capture_phase\[0\]$_SDFFE_PN0P_
   chain 3 clk_adc 272 flops, last u_reset.u_adc_release.stage2$_DFF_PN0_
   place: cells 35820, cell area 500455 um2, macro area 189447 um2, utilization 56.5%, setup WNS -0.448 ns TNS -1.46 ns (slow), hold WNS -0.283 ns (fast)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, slow (ns)
     - -0.518
     - -0.448
   * - setup TNS, slow (ns)
     - -71.41
     - -1.46
   * - hold WNS, fast (ns)
     - -0.160
     - -0.283
   * - placed cells
     - 33,388
     - 35,820
   * - utilization after repair
     - 55.0%
     - 56.5%
   * - overflowed routing tiles (placer estimate)
     - 7.83%
     - 7.47%

Ten endpoints fail setup, all in the RTL's logic depth, none in the floorplan:

- ``u_demodulator.theta[30]`` to ``u_demodulator.cosine[7]`` (-0.448 ns): the NCO phase folds into a quadrant and
  reads the quarter-wave table in one cycle, 22 levels of logic. A register on the folded table address would
  remove it.
- ``u_cordic.iteration[0]`` to ``u_cordic.u_pulse.x[20]`` (-0.177 ns): the iteration counter selects the shift of
  both datapaths, so its bits fan out to every shifter through six buffers before the add. A registered, decoded
  shift select would remove it.
- ``u_demodulator.sine[10]`` to ``u_demodulator.products[31]`` (-0.157 ns): the 14 x 16 multiplier in one stage.

The hold misses at the fast corner are the table port's inputs, which go straight from the slice pins into the 2P
SRAM (``table_wdata[0]`` to ``B_DIN[0]``, 0.356 ns of macro hold against 0.123 ns of arrival). They are for the
hold stage and its band beside the pins.

The scan chains end on output registers and a reset synchronizer's second stage, never on a first stage.

Not checked
-----------

No clock tree, no timing repair, and no global or detailed routing were run. The overflow figure is the placer's
own estimate. The slice views used by the top are written from this placed database, with ideal clocks.
