Cells by unit
=============

``make cells-by-unit`` synthesizes each level with its hierarchy kept (``scripts/cells_by_unit.tcl``: the flow's
synthesis script with ``read_slang --keep-hierarchy`` and no ``-flatten``) and counts each unit's cells without
ABC's buffers, which the floorplan stage removes. The flat netlist that the flow uses shares a little logic across
unit boundaries, so its totals are lower (slice 28,357 cells without buffers, top 28,465). The slice is from
commit a83561d (its RTL is frozen), the top from the lane RTL with the sequencers' per-register clock gates (commit
6f59388). Areas are the slow library's cell areas before the scan swap, which adds about 15 um2 to every flop.

.. list-table:: ``phase_slice``
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_cic`` (CIC decimator)
     - 10,820
     - 1,515
     - 147,781
   * - ``u_demodulator`` (NCO, sine tables, four multipliers)
     - 6,339
     - 175
     - 68,611
   * - ``u_filter`` (compensation filter)
     - 5,316
     - 597
     - 70,975
   * - ``u_cordic`` (two vectoring datapaths)
     - 3,049
     - 197
     - 34,464
   * - ``u_corrector`` (AM-PM table and interpolation)
     - 2,253
     - 314
     - 32,743
   * - ``u_fifo`` (capture FIFO)
     - 1,494
     - 289
     - 23,832
   * - ``u_registers``
     - 1,395
     - 280
     - 22,847
   * - ``u_capture``, ``u_reset``
     - 42
     - 32
     - 1,657
   * - total
     - 30,708
     - 3,399
     - 402,910

.. list-table:: ``phase_detector``, the top's own cells
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_lane0`` to ``u_lane3``, each
     - 7,090 to 7,224
     - 962 to 969
     - about 103,000
   * - of which the engine sequencer
     - 2,803
     - 480
     -
   * - of which the lane multiplier
     - 2,347
     - 126
     -
   * - of which the engine adder
     - 475
     - 80
     -
   * - of which the register station
     - 767
     - 139
     -
   * - of which the capture buffer and lane logic
     - 674
     - 137
     -
   * - ``u_loop_port``
     - 838
     - 152
     - 13,593
   * - ``u_centre``, ``u_ahb_slave``, ``u_register_bridge``
     - 1,019
     - 252
     - 19,584
   * - resets and clock muxes
     - 22
     - 4
     - 388
   * - total
     - 30,461
     - 4,270
     - 446,586

Against the estimates
---------------------

The requirements estimate 18,000 cells a slice and 10,000 at the top, about 82,000 placed in all. The slice
synthesizes to about 30,700 cells and places at 37,778 (run slice_route_2, with the clock tree, repair, hold and
tie cells), and the top's own logic to about 30,500. The estimate took
about 3,000 flops a slice at 64 um2 after the scan swap and the rest near 10 um2 each. The flop count holds
(3,399), and so does the area per logic cell (about 8.6 um2), but there are 27,300 logic cells a slice, not 15,000.
The cause is the datapath width that the specification fixes:

- The CIC holds 16 integrators and 16 combs of 40 bits. Each is a full adder row, mapped as a prefix adder for the
  7.5 ns clock, which gives about 10,800 cells against the 1,515 flops that hold them.
- The demodulator's four 14 x 16 multipliers and two sine tables in logic give 6,300 cells.
- The filter's 18 x 18 multiply-accumulate with its pre-adder, and the two CORDIC datapaths, give 8,400 more.

At the top the estimate of 10,000 covered a register port, four capture buffers and one engine. The engine's four
sequencers alone hold 11,200 cells (each keeps the LMS sums of its own fit), and with one lane per slice each
sequencer has its own multiplier and adder. The design review planned each lane's multiplier at about a third of
the shared array (finding L3). The lane multiplier that was built takes 2,347 cells, 90% of the shared one
(2,615 in the same count), because its final adder, step shifter and product registers do not shrink with the issue
rate, and it was pipelined further to meet the clock (``runs/top_lanes_synth.rst``). A smaller form had a path from
the operands to the product that is never exercised but would have needed a timing exception. The top's own logic
therefore grew from 21,330 to 32,726 cells in this count, and its utilization at the floorplan from 53.9% to 65.6%
(run top_lanes_route_2, ``runs/top_lanes_route.rst``).

Each sequencer's datapath registers (the five words, four deltas, accumulator and polynomial), its pass settings and
its capture word then got a clock gate for each group that loads together, in place of their hold multiplexers
(commit 6f59388). That took about 600 cells from each sequencer in this count (3,401 to 2,803), the top's total from
32,726 to 30,461, and the flat netlist that sign-off counts from 31,295 to 28,465 cells without buffers and ties. Its
utilization at the floorplan fell from 66.6% to 65.0% (run top_lanes_route_12).

The slice fits its outline at 52% (1,247,200 um2 against the specification's goal of 1,250,000 um2). The top does
not: the die is fixed at 3,628.56 x 1,814.40 um by the 2:1 aspect and the slice row, so the lanes' growth goes into
utilization, which stands as a listed miss. A third attempt, the top mapped for area, is in ``runs/top_utilization.rst``.
