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
