Top synthesis with one lane per slice
=====================================

The top was cut into four lanes, each with its own register station, capture buffer and engine sequencer on a
multiplier of its own, with a register centre beside the bridge. We synthesized it with ``make top-synth
THREADS=4`` (the flow's script, slow library, ABC mapping for delay at 7.5 ns, slices as black boxes) and compared
it with the RTL before the cut (commit a83561d), synthesized by the same script. For the count by unit both were
also synthesized with the hierarchy kept (``read_slang --keep-hierarchy`` and ``synth`` without ``-flatten``,
otherwise the same script). Those counts are a little higher than the flat ones, since no logic is shared across a
module boundary.

.. list-table:: Flat synthesis, the top's own cells
   :header-rows: 1

   * - RTL
     - cells
     - buffers
     - cells without buffers
     - flops
     - cell area (um2)
   * - shared engine and register bank (a83561d)
     - 23,814
     - 3,430
     - 20,384
     - 2,983
     - 327,179
   * - one lane per slice
     - 38,499
     - 9,002
     - 29,497
     - 4,099
     - 504,610

.. list-table:: Hierarchy kept, cells by unit (all instances of a module together)
   :header-rows: 1

   * - unit
     - before the cut
     - lanes
   * - engine multipliers
     - 2,850 (one, shared)
     - 9,064 (four, 2,266 each)
   * - engine adders (``engine_arithmetic``)
     - 573 (one)
     - 2,292 (four)
   * - engine sequencers
     - 14,558
     - 15,756
   * - slot arbiter and neutral tables (``adaptation_engine``)
     - 551
     - (in the lanes)
   * - register bank, or stations, centre and lane logic
     - 2,715
     - 3,759 stations, 486 centre, 1,524 lane logic (table port, neutral table)
   * - capture buffers
     - 1,322
     - 1,312
   * - loop port
     - 1,007
     - 884 (setpoints moved to the stations)
   * - bridge, AHB slave, clock muxes, reset synchronizers, wrappers
     - 721
     - 713
   * - whole top
     - 24,297
     - 35,790

The lane multiplier decided the size, and took four tries, each checked with all nine bench runs (workload
bit-exact against the model, loop latency 5, output interval 85.33) and the last two also timed on their own
(the sequencer with its multiplier and adder synthesized alone, OpenSTA at the slow corner, ideal clocks, 3%
uncertainty, no wires):

.. list-table:: Lane multiplier, hierarchy kept
   :header-rows: 1

   * - structure
     - cells
     - flops
   * - eight Booth row generators, three rows selected a cycle into a 40-bit carry-save sum
     - 2,972
     - 177
   * - three row generators, multiplicand moved up six bits a cycle, 40-bit sum
     - 2,417
     - 172
   * - three row generators on the plain multiplicand, rows kept positive by an inverted sign bit, sum moved down
       six bits a cycle and kept 31 bits wide, 25 product bits stored
     - 1,880
     - 139
   * - as the third, with row generators of their own for digits 0 to 2 on the arriving operands, and the phase
       one-hot in flops
     - 2,266
     - 142

The first try muxed whole rows, which left all eight row generators in place, so it came out larger than the
shared full array (2,850). The third keeps every row and partial sum positive, so the carry-save sum can drop its
six low bits each cycle after adding them for their carry, and the bias of the eight inverted sign bits comes off
as one constant in the final addition. The product reaches the adder in the same cycle as before, so the
sequencer's timing did not change. Its row generators served the arriving operands in the issue cycle and the
registered ones later, which left a path from the sequencer's operand selection through the rows, the sum and the
final addition to the product registers: 6.73 ns against 7.07 ns required. That path is never exercised, since
the product registers load only in the third cycle, but it would need a timing exception. The fourth gives the
first three digits generators of their own, which end at the sum registers, and takes the phase from one-hot
flops: its worst path is 5.43 ns on the final RTL (5.89 ns on the first synthesis of this structure), from the
phase flop through the last two rows, the final addition and the step shifter into ``product_step``.

Four lane multipliers cost 9,064 cells against 2,850 for the shared one, not about as much, as the plan expected
from a third of the array each. The fixed parts of each multiplier (the final 28-bit addition, the step shifter
and the 50 product flops, about 600 cells) do not shrink with the row count, and the separate generators for the
first digits cost about 390 cells a lane. Against four full copies (11,400 cells) the lane multipliers save about
2,300 cells. The stations, the centre and the lane logic take 5,769 cells against 3,266 for the register bank and
the slot arbiter, mostly each lane's registered bus copy, its read-data return and its own table port.

Not checked here: timing of the synthesized top (the floorplan and placement need the slice's views, which this
build did not make), and the top's utilization at the floorplan, where the plan's 52% start is at risk from the
177,431 um2 of added cell area (126,682 um2 without the buffers, which the floorplan removes and placement puts
back where they are needed).

Engine datapath pipelined after placement
-----------------------------------------

The top placed with the lane RTL missed setup at the slow corner (1.08 V, 125 C, 7.5 ns, 3% uncertainty) by up
to 2.48 ns, all in the lanes' engines. The worst path started at the one-hot phase flop, which selected the
digits of the last two Booth rows and cleared a row in the third cycle, so one flop steered every row into
``sum_vector`` and ``product_step``:

.. code-block:: text

   0.389  u_lane0.u_sequencer.phase[2]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
   3.638  _41202_/X (sg13g2_xor2_1)
   9.388  _41204_/Y (sg13g2_a21oi_2)         -> u_multiplier.sum_vector[6], slack -2.478

In a placement with the lanes fenced, two more paths had over 7 ns of logic before any wire: from
``next_select_step`` through the term select and the 27-bit addition into ``u_arithmetic.sum`` (slack -8.49),
and from the capture buffer's ``bypass_delayed``, which selects all 32 read bits, through the entry subtraction
into the sequencer's ``word`` (slack -7.99).

We moved work between the cycles of the issue period without changing the cycle in which any result is written:

- The multiplier keeps three Booth rows on the arriving operands in the issue cycle and takes the other five
  rows in the second cycle, selected straight from the registered multiplier with no phase decode. The carry-save
  sum is 34 bits wide, and the third cycle holds only the final addition and the step shift.
- The adder takes its term (increment or product), inverted for a subtraction, into a register at the end of the
  multiplier's third cycle, so the consume cycle holds the 27-bit addition alone. The sequencer sets the step
  shift to zero for every product but the d updates, so no select between a shifted and an unshifted product is
  left, and the adder's term register takes the place of the shifted product register.
- The sequencer registers the capture word before the subtractions and loads the words three cycles after the
  read, still ahead of the next issue that uses them. A read left from a pass that a slice reset ended is dropped
  at the next pass start.

Each unit was synthesized alone (``yosys -c flow/common/synth.tcl`` with the unit as ``TOP`` and a 7.5 ns period)
and timed with OpenSTA on the slow library, an ideal 7.5 ns clock and 0.225 ns uncertainty, so the figures below
are logic without wires. ``top_lane`` holds the
capture buffer, the station and the sequencer with its multiplier and adder.

.. list-table:: Worst arrival by endpoint group (ns), before (f934cd5) and after
   :header-rows: 1

   * - unit
     - endpoint group
     - before
     - after
   * - ``top_lane``
     - ``product_step`` (after: the adder's ``term_held``)
     - 5.90
     - 4.22
   * - ``top_lane``
     - ``u_arithmetic.sum``
     - 5.62
     - 4.32
   * - ``top_lane``
     - ``product_high``
     - 5.42
     - 3.67
   * - ``top_lane``
     - ``sum_vector``
     - 3.85
     - 3.86
   * - ``top_lane``
     - from ``bypass_delayed``
     - 4.31 (to ``word``)
     - 1.68 (to the station's return data)
   * - ``engine_sequencer``
     - worst path
     - 5.43 (``phase[2]`` to ``product_step``)
     - 4.79 (``chunk`` to ``table_wdata``)
   * - ``engine_multiplier``
     - worst path
     - 5.49 (to ``product_step``)
     - 3.09 (to ``sum_vector``)

The lane's worst path is now the capture macro's read into ``read_word`` (5.25 ns, unchanged), and after it the
table rewrite's slope into ``table_wdata`` (4.76 ns, 4.98 ns before), which this change did not touch. The engine
paths end at 4.32 ns or less. The adder's own figure (2.74 ns alone) leaves out its inputs, which come from the
sequencer and the multiplier.

The cells were counted with ``make cells-by-unit`` (hierarchy kept) on both RTLs. Each lane grows by 270 cells.
The multiplier has five row generators in its second cycle in place of three, and the adder now holds the term
and the addend that the sequencer held before.

.. list-table:: Cells by unit, lane 0 (flops in parentheses)
   :header-rows: 1

   * - unit
     - before (f934cd5)
     - after
   * - ``engine_multiplier``
     - 2,064 (142)
     - 2,347 (126)
   * - ``engine_arithmetic``
     - 529 (27)
     - 475 (80)
   * - ``engine_sequencer``, own logic
     - 3,360 (501)
     - 3,401 (480)
   * - lane
     - 7,406 (946)
     - 7,676 (962)
   * - whole top, slices as black boxes
     - 31,786 (4,206)
     - 32,726 (4,270)

The multiplier was also run alone against a 64-bit product of the registered operands for 200,000 random operand
pairs and the extreme ones, with every step shift: no mismatch. That testbench (not kept) did report mismatches on
a first version whose issue-cycle sum was cut to the wrong width. The bench (``signoff run
signoff/phase_detector.toml --only bench -j 4``) passes with all 11 runs, loop latency 5 and output
interval 85.33 cycles. With ``--only mutants,coverage`` the bench kills 28 of 30 mutants and 17 of 20 control
mutants, and covers 99.47% of lines and 99.36% of branches, as before.

Not checked here: placement and routing of the top with this RTL, so the wire share of these paths is not known.
The phase flop still fans out to the multiplier's issue selects (69 sum flops and 35 operand enables), which are
one gate deep.
