Design review
=============

The plan was reviewed against the requirements before design work began. The reviewers had no part in the plan.
They worked concrete cases through it and reported only faults that they could show. A second review followed the
changes to the fit, the resets, the engine and the loop port (rows S1 to S5), a third followed the top's cut
into one lane per slice (rows L1 to L5), and a fourth read a proposal to grow the die after release 1.3 (rows O1
to O4). Its findings kept the die and moved the 52% starting utilization from the top's own region to the block. A
fifth read the plan of ECO 1, the table-mixed status bit of release 1.5 (rows E1 to E4). Rows P1 to P4 are faults that we found
ourselves while writing the :doc:`specification`, which carries every fix below.

Severity is high where a fault gives wrong results or a timing failure in silicon, medium where it does so only in a
corner case or keeps a bit-exact check from working, and low where it costs area or a clean constraint. The last
column names the testbench run (``+test=NAME``) or sign-off check that covers the case. Their results are kept in the
run records and the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - One iterative CORDIC serves both vectors at about 18 cycles each. The vector that goes first waits for the
       other, so its result reaches the loop-port register about 23 cycles after it was formed, against 8.
     - high
     - Two vectoring CORDICs in lockstep, both results registered at one edge. The loop-port register loads at
       edge 5.
     - ``test=workload`` (``FIGURE loop_latency_cycles``), RTL assertion on each stage count
   * - R2
     - The testbench cannot see a CORDIC result. At the pins a block's 64th pair reaches ``loop_valid`` more than a
       hundred cycles later, and moving a register from before the CORDIC to after it leaves that total unchanged.
     - high
     - Every stage upstream of the CORDIC has a fixed count (U = 47 + 2T). The figure is the least pin-to-pin count
       over the run less U, and the testbench checks the total exactly.
     - ``test=workload``, sign-off mutants
   * - R3
     - A result reaches its capture entry in one of two cycles, by the FIFO synchronizer. An engine read in that
       cycle gets the new result or the one 256 before, so every later coefficient and loop word can differ from
       the model.
     - medium
     - The engine works by result index. A pass freezes the buffer at a result count, and each table chunk is
       written between two results of the slice.
     - ``test=workload`` with the engine running, every loop word checked against the model
   * - R4
     - The captured phase had the setpoint removed. A setpoint step of D makes it about -D until the loop settles,
       and with a step shift of 8 the fitted constant keeps about 16% of the step as a laser offset.
     - medium
     - The phase is captured before the setpoint subtraction, and the polynomial is zero at A_ref. The first fix
       also dropped the constant term, which S1 reversed.
     - ``test=setpoint`` (steps while the engine runs, the table must stay flat)
   * - R5
     - After ``rst_adc0_n`` alone the CIC still holds pre-reset sums (a 253-sample response) and the history SRAM 31
       pre-reset words, so 34 outputs mix old samples. Unknown SRAM words at power-up reach the table, the
       coefficients and ``loop_phase`` for good.
     - high
     - Both resets clear the CIC. A fill count reads history from before the reset as zero, and results stay
       invalid until block T + 2. Neutral tables are written after the clk_dsp reset, and the engine fits only
       entries written since.
     - ``test=resets`` (each reset alone mid-traffic, then all together from a random state), ``make fourstate``
       (both synthesized netlists from an unknown start, no unknown control output or defined register after
       reset). Open: sign-off's gate-level runs from random SRAM contents have not been run.
   * - R6
     - With ``rst_adc0_n`` clearing only the FIFO's write side, the write pointer goes from 6 to 0 while the read
       pointer stays at 6, and the reader sees 10 words in an 8-deep FIFO. A clk_dsp clear from a clk_adc reset
       is also an untimed recovery path.
     - medium
     - Each reset reaches both FIFO sides through a synchronizer in the other domain, and both sides clear on
       either.
     - ``test=reset_sweeps`` (a clk_adc reset at each phase of a FIFO transfer), ``test=adc_stop``
   * - R7
     - Under ``rst_fab_n`` the AHB slave answered OKAY, so transfers completed during reset. A bridge request
       whose clk_dsp half was reset after it crossed left the clk_fab half waiting for good. An asynchronous
       clear of the loop-port outputs could change ``loop_phase`` inside the controller's capture window.
     - high
     - Port-facing state is cleared at clock edges from synchronized resets. An access to logic in reset gets
       ERROR, an outstanding bridge request is aborted, and ``loop_valid`` falls at an edge.
     - ``test=reset_sweeps`` (a reset in each cycle of a bridge transfer), ``test=resets`` (an access in the first
       cycles after each reset), ``test=ahb``
   * - R8
     - scan_clk entered at the west edge and reached a slice's clk_dsp flops at about 4.75 ns and its clk_adc flops
       at 1.5 to 2.4 ns. That is up to 3 ns of skew in shift mode against 0.6 ns, hidden by a slice SDC that put
       scan_clk on both clock ports with no offset.
     - medium
     - scan_clk enters at the north centre. Each clk_adc mux takes its scan leg from a branch built to the clk_dsp
       trunk's delay, and the slice's shift SDC carries the latency offset between its ports.
     - sign-off skew and hold in shift mode at both levels, and shift mode in ``make flat-timing``
   * - R9
     - Loop-port output hold is 0.3 ns plus 50 ps. At the fast corner a scan flop and the port buffer give about
       0.22 ns, so all 132 outputs failed by about 0.13 ns, and the plan allowed nothing after the output
       registers.
     - high
     - Delay cells behind each output register, about 0.4 ns at the fast corner, placed by a script with its own
       prefix. The top's loop-port hold share is 2.5%.
     - sign-off output hold at the fast corner, and ``make loop-window``
   * - R10
     - At 760 x 1,250 um with 189,447 um2 of SRAM, 52% leaves 16.9 um2 a cell. About 3,000 scan flops at 63.5 um2
       take 190,000 um2 and leave 7.6 um2 for every other cell.
     - medium
     - A slice of 800 x 1,275 um, a die of 3,340 x 1,670 um, and the top's utilization counted outside the slice
       outlines (:doc:`floorplan`).
     - sign-off cell count against the synthesized netlist. Open: the floorplan check in CI is not written yet.
   * - R11
     - Input padding capped at 0.5 ns at the fast corner is 1.2 to 1.4 ns at the slow corner. That leaves about
       0.25 ns of input setup with the registers early at 3.7 ns.
     - medium
     - Input padding is capped by its slow-corner delay, about 0.3 ns.
     - sign-off input setup and hold at the mean arrival, and ``make loop-window``
   * - R12
     - Delaying a port-B capture read on clk_fab while port A writes the same entry needed a comparison from
       clk_dsp into clk_fab outside the bridge.
     - low
     - Both capture-buffer ports run on clk_dsp, register-port reads cross the bridge, and a same-entry read returns
       the new word.
     - ``test=collisions``, sign-off clock-domain crossings
   * - S1
     - A fit without a constant term turns a laser phase offset into a false correction. With 30 degrees of offset
       and amplitudes spread evenly by a about A_ref, the x2 term takes up 50/a^2 degrees, and the table applies 50
       degrees at both ends.
     - high
     - The constant is fitted with the other terms and discarded. A setpoint transfer restarts the capture count, so
       no capture spans a setpoint change.
     - ``test=setpoint`` (a 30 degree offset with setpoint steps, the table must stay flat)
   * - S2
     - The loop-port window check took the outputs at the harmless ends. Output setup binds with the registers late
       (4.3 ns) and output hold with them early (3.7 ns). In the early case the outputs need 0.65 ns at the fast
       corner, against 0.35 ns at the mean arrival.
     - high
     - Outputs are checked for setup at 4.3 ns and for hold at 3.7 ns, and the output padding is sized from those
       cases. Inputs keep setup at 3.7 ns and hold at 4.3 ns.
     - ``make loop-window`` (``scripts/loop_window.tcl``), both ends of the window at the slow and fast corners
   * - S3
     - ``rst_adcN_n`` cleared part of the running clk_dsp domain asynchronously. The FIFO read side, CIC and result
       registers could collapse between edges while the table, the capture logic and the loop port, not in that
       reset, sampled them.
     - high
     - ``rst_adcN_n`` reaches clk_dsp through a synchronizer that acts on both its edges and serves as a
       synchronous clear. Every register of the clk_dsp and clk_fab domains is cleared at a clock edge.
     - ``test=resets`` (``rst_adcN_n`` alone mid-traffic), ``test=reset_sweeps``, sign-off clock-domain
       crossings
   * - S4
     - With one shared engine, one stopped clk_adc hung it. A pass on that slice waited for results that never
       came, the other slices' passes waited behind it, and the neutral tables, which waited for results, were
       never written.
     - high
     - Four sequencers share one multiplier in fixed slots, each keyed to its own slice's results. Neutral tables
       are written without waiting, and ``loop_valid[N]`` stays low until slice N's is written.
     - ``test=adc_stop`` (passes of the other slices with clk_adc2 stopped, then a clk_dsp reset at its minimum
       length with clk_adc2 still stopped: all four neutral tables written, the other slices exact again)
   * - S5
     - The setpoint port had no way to refuse a transfer. A setpoint offered while the clk_dsp side was in reset was
       lost, although the controller took it as accepted.
     - medium
     - A registered ``loop_setpoint_ready`` output, low during reset. A transfer takes place at an edge where
       ``loop_setpoint_valid`` and ``loop_setpoint_ready`` are both high.
     - ``test=setpoint`` (a setpoint offered while the block is in reset)
   * - P1
     - A table rewrite by forward differences starts from truncated values. An error of a few LSB in the third
       difference grows as k^3/6, up to about 2^16 phase LSB at entry 255.
     - high
     - Every entry is evaluated on its own by Horner's rule.
     - ``test=workload`` (every loop word against the model, table entries 40 to 52 read back). Open: no run reads
       back the upper end of a rewritten table.
   * - P2
     - A single engine serving the slices one after another makes the result index at which a pass freezes depend
       on the other slices' timing, which a bit-exact model cannot follow.
     - medium
     - The four slotted sequencers of S4.
     - ``test=workload`` (four slices at their own clk_adc phases), ``test=adc_stop``
   * - P3
     - Asynchronous assertion of the clk_dsp reset collapses slice outputs between edges, while the loop-port
       registers, which clear at edges, still sample them.
     - high
     - The clk_dsp and clk_fab resets are synchronized on both edges, and every register in those domains clears
       at a clock edge.
     - ``test=resets`` (``rst_dsp_n`` alone mid-traffic), ``test=reset_sweeps``
   * - P4
     - The ADC port accepted pairs while the FIFO's read side was still in reset.
     - medium
     - The write side starts only after it has seen the read side out of reset through a synchronizer.
     - ``test=resets`` and ``test=reset_sweeps`` (every loop word after each reset against the model),
       ``test=adc_stop``
   * - L1
     - The lane plan named a forward-difference table rewrite. With x stepping by 128 per entry the exact third
       difference of the cubic is below three LSB and must be truncated, and an error of one unit grows as
       C(k, 3), about 59 degrees at entry 255.
     - high
     - Every entry is evaluated on its own by Horner's rule, as in P1, now by each lane's sequencer on its own
       multiplier.
     - ``test=workload`` (every loop word with the engine running on all four lanes, against the model)
   * - L2
     - Each loop-port output needs at least 0.684 ns at the fast corner with the registers at 3.7 ns and at most
       1.976 ns at the slow corner with them at 4.3 ns. One ``sg13g2_dlygate4sd3_1`` gives 0.25 ns fast for
       0.74 ns slow, which leaves about 3 ps. The routed top missed 81 outputs at the early end and 14 at the late
       end, and a 20 um band cannot hold the 15,000 um2 of registers, padding and buffers along 321 um of edge.
     - high
     - Padding from the cells with the lowest slow-to-fast ratio, sized for each output from its own delays at both
       corners, in a band about 50 um deep, with about 0.1 ns at both ends on the placed top. The RTL keeps
       nothing but the output register in front of each pin.
     - ``make loop-window`` on the placed and on the routed top
   * - L3
     - A full copy of the engine multiplier and its adder in each lane holds about 266 flops and 1,700 other
       cells, so three more copies add about 6,000 cells and take the top's utilization from about 55% to 62%.
     - medium
     - A sequencer needs one product every four cycles, so each lane's multiplier takes three Booth rows in its
       issue cycle and the other five in the next into a carry-save sum, and makes the final addition and the
       step shift in its third cycle. The product is ready when the full array's was, so the sequencer's timing
       is unchanged.
     - the cell count of the top synthesis record (Top synthesis with one lane per slice) and the top's
       utilization in the placement record of the lanes. Open: each lane's multiplier takes 2,347 cells against
       2,615 for the shared array, since its final adder, step shifter and registers do not shrink with the issue
       rate. The sequencers' datapath registers were then given clock gates of their own in place of their hold
       multiplexers, which took the top's synthesized count from 31,295 to 28,465 cells, under the 30,000 that
       sign-off allows. The top's own region starts at 65.0% at the floorplan (run top_lanes_route_12), a missed
       plan budget (row O3).
   * - L4
     - The register bus carried no abort and no tag. A table read held in station 0 during a neutral-table write
       survived a ``rst_fab_n`` pulse, was performed later, and its word completed a newer read or was merged with
       it.
     - medium
     - The centre sends the bridge's abort to every station, and a station drops the request that it holds. Each
       request carries a toggle tag, and the centre takes only an answer with the tag of the access it waits for.
     - ``test=station_reset`` (``rst_fab_n`` and ``rst_dsp_n`` in each cycle of a station-held access, then an
       access in the first cycle after), ``test=reset_sweeps``
   * - L5
     - With one ``ENGINE_CONTROL`` word writable only while every lane's pass was idle, a slice stopped in mid-pass
       (clk_adc2 stopped after its capture froze) blocked every engine setting until ``rst_dsp_n``, which also
       clears the other slices.
     - medium
     - A control word per lane (``ENGINE_CONTROL_N``) and a reference amplitude per lane, each written at any time
       and kept by a pass from its freeze. ``rst_adcN_n`` ends slice N's pass.
     - ``test=stopped_lane`` (clk_adc2 stopped mid-pass, then the other lanes' settings changed and their passes
       checked), ``test=adc_stop``
   * - O1
     - A die grown to about 3,720 x 1,860 um with the slice row centred moves the east edge about 46 um further
       from slice 0. Its 33 result nets already run about 3.2 mm to the loop port in one cycle and cannot be
       pipelined, since the latency is fixed. At the flat setup margin of +0.021 ns that can cost up to 0.08 ns.
     - high
     - None needed, because the die stays at 3,628.56 x 1,814.40 um (row O3).
     - ``make flat-timing`` on the release layout (func, slow corner)
   * - O2
     - With the loop-port budgets counted from the mean clock arrival at the port registers, a mean of 4.05 ns
       would make the output setup end read 0.05 ns better than against the controller at 4.0 ns.
     - high
     - No fault. The loop-window script replaces each path's own register offset by the worst that the window of
       4.0 plus or minus 0.3 ns allows, so both ends are timed against the controller at 4.0 ns whatever the
       tree's mean.
     - ``make loop-window`` and ``make loop-window-placed``, and the loop-port registers' arrival in the clock
       reports of the routed top and of flat timing
   * - O3
     - Of the about 333,000 um2 that the grown die adds, about 130,000 um2 lie in two 46 um columns beside slices
       0 and 3, up to 1.4 mm south of the lanes. The north strip would still start near 63%, and the block near
       50%.
     - medium
     - Adopted. The die stays, and the 52% applies to the block, every level's cells and macros over the block's
       core (52.5% in release 1.3). The top's own region (65.0%) is a plan figure, reported beside the block's,
       and its first budget stays listed as missed.
     - ``make targets``, in CI and in ``make signoff`` (block utilization against 52% plus or minus 2, the
       region's figure beside it)
   * - O4
     - With clk_fab built to about 4.0 ns and the AHB budgets taken at the pins, each of the 56 AHB inputs would
       need about 3.9 ns of hold padding.
     - medium
     - No fault. The SDC counts the AHB budgets from the mean clk_fab arrival at the port registers, so no such
       padding arises.
     - ``make hold-table`` (top 2.769% in release 1.3, of which clk_fab crossings 0.267%)
   * - E1
     - The first event table of ECO 1 set the bit when a pass ended after chunk 0 and before its last chunk. A
       reset during the last chunk, or between chunk 0's result and its first word, fell between the rows, so the
       bit and the table could disagree.
     - high
     - The bit is defined by whole chunks written: set when a pass ends with 1 to 63 chunks written, cleared when
       one ends with all 64, as the :doc:`specification` (adaptation engine, table state) gives it.
     - ``test=table_mixed`` of the ECO's bench: ``rst_adcN_n`` at every edge around the result that starts chunk
       0 and chunk 63, each case checked against the model's table words
   * - E2
     - The plan held every clock net and also hung each new flop on the nearest leaf, which cannot both hold. The
       nearest leaf can also be gated and stop while the engine is idle, so a flag would miss the end of a pass.
     - medium
     - Each new flop takes the clock that the patched netlist gives it from the nearest leaf of that clock, never
       a loop-port register's leaf, and only those leaf nets are routed again and listed.
     - ECO sign-off (equivalence, clock tree, frozen), ``make eco1-top-clock`` on every sink of those nets, the
       bench on the ECO's netlist
   * - E3
     - Release 1.4's top is filled, so with every start cell locked the new cells find no free site. Removing all
       filler would list thousands of removed cells.
     - medium
     - Each new cell takes a run of filler beside its place, only that filler goes, and the gaps are filled again
       after routing. Filler is counted apart from the logic-cell targets.
     - ECO sign-off (frozen placement, cell targets), runs/eco1.rst
   * - E4
     - The bit clears at the clk_dsp reset while the table still holds the old fit until the neutral words are
       written.
     - low
     - No change. ``STATUS`` bit N is clear during the neutral write, and the :doc:`specification` gives how the
       two bits read together.
     - ``test=table_mixed``: a ``STATUS`` read during the neutral write after ``rst_dsp_n``
