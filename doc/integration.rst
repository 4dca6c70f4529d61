Integration notes
=================

``phase_detector`` is delivered as one hard block of 3,628.56 x 1,814.40 um, with the four hardened slices inside
it. The ADC inputs are on the south edge, the clocks, resets and register port on the north edge, the loop port to
the laser-lock controller on the east edge and the test ports on the west edge. Port functions and the register map
are given in :doc:`interface`, and the floorplan behind these figures in :doc:`floorplan`.

Every figure below that comes from the plan and not from a routed database is marked as planned. Measured figures
are kept in the run records and the README.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases into ``build/handoff/``, one folder a
level (``phase_detector`` and ``phase_slice``). Beside each folder are a sha256 list of its files and a list of the
committed script that wrote each one, and every text view names that script in its first line or, in Liberty, in
the library's comment. The hold table (``hold_table.csv`` and ``hold_table.txt``) and the run records (``runs/``)
go with them.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - GDS
     - ``<level>.gds``
     - chip assembly; the block's GDS has the slices and SRAMs merged
   * - LEF
     - ``<level>.lef``
     - abstract with the pins, their antenna values, the supply pins and an obstruction over every layer the level
       uses
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model of the ports at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C
   * - netlist
     - ``<level>.synth.v``, ``<level>.v``, ``<level>.pg.v``
     - the synthesized netlist; the final netlist for gate-level simulation and equivalence; and the final netlist
       with supply pins and every cell (fill included) for LVS
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - parasitics for flat timing
   * - SDC
     - ``<level>.<mode>.<corner>.sdc``, modes ``func`` and ``shift``, corners ``slow``, ``typ`` and ``fast``
     - the constraints that the level was signed off with, resolved on its routed layout for one corner

Each view is read back once by the tool that uses it before the make ends: LEF and Liberty into OpenROAD, with the
LEF's pins against the Liberty ports at every corner; the three netlists into OpenSTA, and the final netlist with
the SPEF and the SDC of each mode at every corner. The slice's LEF goes through a small antenna test, and its
Liberty is timed against its own flat netlist and SPEF at every corner. How the SDCs are read back is given under
hand-off constraints below.

The block's supply pins are its TopMetal2 straps. Its LEF blocks every routing layer up to TopMetal2, so no chip
wiring may cross it. The slice's LEF blocks Metal1 to TopMetal1, which leaves TopMetal2 free above the slices.

Every signal pin of a LEF carries antenna values: an input the gate area behind it (``ANTENNAGATEAREA``), an output
the diffusion of its driver (``ANTENNADIFFAREA``), both taken from the kit's LEF values of the cells on the pin's
net, with the net's metal area in the level by layer (``ANTENNAPARTIALMETALAREA``) and the cumulative ratio that
this metal reaches at the pin layer (``ANTENNAMAXAREACAR``). A diode inside the level counts as diffusion.

Each Liberty view is written by ``write_timing_model`` in a session with only its own corner loaded, and every
table is then measured again on the level's own netlist and extracted parasitics, as the level above times it:
the clock pins driven by ``sg13g2_buf_8``, times counted from the clock's arrival behind the pin, and each
clock-to-output table at its own load points. The clock-to-output arcs carry no derate, and the SDC of the level
above applies its 5% to them. The setup and hold constraints of the inputs include the level's own 5% derates,
since no derate of the level above applies to a constraint. The fast view gives the earliest path to each
output, so that hold at the level above is not hidden. The slow and typical views give the latest, for setup.
Where an output has several paths (combinational outputs, such as ``status_*``), the slow view is optimistic for
hold by their spread, and the fast view for setup.

The platform has one set of extraction rules for IHP SG13G2, with a single model. Like sign-off, the views take
the slow corner at 1.12 and the fast corner at 0.88 times its capacitance, and the typical corner as extracted.

For flat timing the top's netlist is read with the slice's netlist and linked, the top's SPEF is read, and each
slice instance gets the slice's SPEF (``read_spef -path u_sliceN``).

If a level is not signed off, the views are written from its best routed database, and the README says so.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed SDCs (``constraints/<level>.<mode>.sdc``) source the sign-off tool's SDC helper and branch on
``::clock_tree_built``, so a chip timing run cannot read them as they stand. The hand-off carries them resolved
instead. ``scripts/handoff_sdc.tcl`` loads the level's final database and the corner's extracted SPEF in
OpenROAD, reads the committed SDC with the clock tree marked as built, and writes what the timer then holds with
``write_sdc``. The first line of each file names the script, the database and the corner. The files contain only
SDC commands on explicit ports, pins and clocks, with no procedure, variable, branch or ``source``.

Each file holds:

- the clocks of its mode, propagated, with 3% of the period as setup uncertainty and 50 ps as hold uncertainty,
- the case analysis of the mode: ``test_mode`` and ``scan_en`` at 0 in ``func``, and at 1 in ``shift`` with every
  reset pin held at 1,
- 5% early and late derates on every cell and net,
- ``sg13g2_buf_2`` driving every input (the clock ports included), 10 fF on every output and 20 fF on the loop
  port's outputs,
- every port budget as a number with its clock, and a ``-reference_pin`` where the committed SDC counts it from
  the mean clock arrival at the registers,
- the exceptions on explicit objects: the bounds of one clk_dsp period with hold cut on the resets and the
  clock-domain crossings. ``write_sdc`` keeps no comments, so the reason for each stays in the committed SDC.

The ADC budgets count from the clk_adcN pin, since that clock is forwarded with the data, and carry no reference
pin. At the top the same holds for ``scan_in`` and ``scan_out`` bits 4N + 3 on clk_adcN, because no register of
the top's own is on that clock. In ``shift`` mode the slice's file also gives scan_clk_adc the source latency by
which the top brings scan_clk to the slice's clk_adc pin later than to its clk_dsp pin. It is the difference of the
slice's two trees at the corner: 1.112 ns slow, 0.699 ns typical and 0.468 ns fast on releases 1.3 and 1.4.

A reference pin is the clock pin of the register whose arrival at that corner lies nearest the mean over the
level's registers (SRAMs and slices left out). A run that times the block flat with our netlist and SPEF finds
that pin and gets its arrival from our tree. A run that times the block from its Liberty view has no such pin. The
view's arcs count from our clock pin, so there a budget with a reference pin stands at the SDC's figure plus the
mean insertion delay of its clock, from the table below (releases 1.3 and 1.4, ns).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slow
     - typical
     - fast
   * - ``phase_detector``
     - ``clk_dsp``
     - 3.904
     - 2.463
     - 1.677
   * - ``phase_detector``
     - ``clk_fab``
     - 4.115
     - 2.546
     - 1.713
   * - ``phase_detector``
     - ``scan_clk`` (shift)
     - 4.068
     - 2.561
     - 1.745
   * - ``phase_slice``
     - ``clk_dsp``, and ``scan_clk`` in shift
     - 1.736
     - 1.101
     - 0.740

There is one file for each corner because the reference register is measured at the corner that a session loads.
On release 1.3 the slow, typical and fast corners pick different registers for every budget clock, and a session
with both the slow and the fast corner picks yet another one and gives the slice's shift mode a span of 0.3 to
1.35 ns in place of its measured offset. Sign-off times each corner in a session of its own, so a file for each
corner is what gives sign-off's slack at every corner.

``make handoff`` reads each file back in plain ``sta``, with nothing loaded but the final netlist, the corner's
SPEF and Liberty (at the top the slice's hand-off Liberty of that corner) and the file itself. It times the
committed SDC on the same netlist and SPEF in OpenROAD with the LEFs read, as sign-off reads it, and compares the
two sessions. The read-back fails when the worst setup or hold slack or its total negative slack differs by more
than 1 ps or the count of failing endpoints differs, when a file contains ``source``, ``proc``, ``if``, a ``$``
outside braces, ``::`` or a name of the helper, when an SDC object matches nothing, or when a slack line can't be
parsed. On releases 1.3 and 1.4 all twelve files give the committed SDC's slacks (``runs/handoff.rst``).

Release 1.5 hand-off
~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4's RTL with the patches of ``eco/``, laid out by a new run of the top's flow on release 1.4's
slice. ``make eco1-handoff`` writes its hand-off into ``build/handoff_eco1/``. The slice's folder there is built from
the same slice as release 1.4's. The ``phase_detector`` folder holds release 1.5's top: its GDS, and the LEF,
Liberty, netlists, SPEF and SDCs written from its final database by the scripts above, with the synthesized netlist
of the patched RTL. The files keep their names, since the block keeps its name, and the folder tells the release.
Both levels are read back as described above, the SDCs included, and the hold table of release 1.5's top with the
run records goes beside them.

At the pins release 1.5 differs from release 1.4 in two points. It adds ``table_mixed`` as ``STATUS`` bits 23:20
(:doc:`interface`), and ``loop_setpoint_ready`` falls one clk_dsp edge earlier after ``rst_dsp_n`` falls. In release
1.4 ready falls at the third clk_dsp edge after the pin falls, the edge at which the loop port's registers are
cleared, so a setpoint offered at that edge meets ready high but is not taken. A controller on release 1.4 must not
count a transfer at that edge.

Release 1.5's clock insertion differs from the figures under Clocks below, which are release 1.4's. Measured flat on
release 1.5's routed levels at the slow corner (layout top15_route_6, ``runs/top15_route.rst``): clk_dsp 3.618 to
4.268 ns (mean 3.999 ns, 0.650 ns of skew over all its sinks), clk_fab 4.152 to 4.174 ns, at most 0.952 ns from a
clk_adcN pin to its capture registers, scan_clk 3.789 to 4.439 ns in shift mode, and clk_dsp 1.567 to 1.834 ns at the
fast corner. The loop-port registers see clk_dsp at 3.771 to 3.916 ns, inside the window of 4.0 +/- 0.3 ns; 67 of
them are clocked through one of 14 buffers that the first ECO round adds (``loop_clock_*``), and two lane registers
through a useful-skew buffer.

``make handoff`` still builds release 1.4's hand-off in ``build/handoff/`` from release 1.4's top. We kept it that
way round because make must still rebuild the frozen design as it was released, and every target of release 1.5
carries the name ``eco1`` and writes under folders of its own, as its layout and sign-off do. The two hand-offs share no file,
so both can be built in one build folder, and ``make signoff`` builds both.

Pins
----

The block's pins are placed by the floorplan script on the routing grid at least 0.96 um apart: pins on the north
and south edges on Metal2, pins on the east and west edges on Metal3. The loop-port pins on the east edge then move
along that edge during placement, each to face its own port buffer, on Metal3's track grid at least 1.26 um apart
and inside the span that the floorplan gives them (20 um in from the north strip's ends), so their order and places
are those of the block's LEF and are not fixed ahead of layout. The slices' pins inside the block are their own and
do not reach the block's edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - where
   * - north
     - Metal2
     - ``clk_dsp``, ``clk_fab``, ``scan_clk``, ``rst_dsp_n``, ``rst_fab_n``, ``ahb_*``
     - between the two middle capture SRAMs, over the register centre
   * - south
     - Metal2
     - ``clk_adcN``, ``rst_adcN_n``, ``adcN_pulse``, ``adcN_reference``
     - under slice N, 250 um in from each side of it
   * - east
     - Metal3
     - ``loop_*``
     - beside the north strip, above the slice row
   * - west
     - Metal3
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - beside the north strip, above the slice row

Every signal port meets one buffer of its own inside the block, so the chip sees one known load at each input and
one known drive at each output (inputs are constrained as driven by ``sg13g2_buf_2``, outputs as loaded by 10 fF,
loop-port outputs by 20 fF).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - ``clk_dsp``
     - 7.5 ns (133.3 MHz)
     - chip clock unit, off the machine reference
     - main clock
   * - ``clk_fab``
     - 15.0 ns (66.7 MHz)
     - divided from clk_dsp's source
     - rising edges aligned at the block pins with every second clk_dsp edge
   * - ``clk_adc0`` to ``clk_adc3``
     - 10.0 ns (100 MHz)
     - forwarded with each slice's ADC data
     - asynchronous to every other clock
   * - ``scan_clk``
     - 40.0 ns (25 MHz)
     - test controller
     - used in shift mode only, through the block's clock muxes

The constraints reserve 3% of each period for setup uncertainty and 50 ps for hold. The chip's jitter must fit
in that.

The block times every path between clk_fab and clk_dsp as synchronous, so both must arrive edge-aligned at its pins.
Their trees inside the block are matched. We have no figure yet for how large an offset between the two pins the
register bridge tolerates.

The ADC data changes 1.0 to 4.5 ns after the clk_adcN edge, measured at the block pins. The chip must therefore
route each clk_adcN with its own data so that this window holds at our pins.

Insertion delay inside the block, measured flat on the routed levels at the slow corner (releases 1.2 to 1.4, layout
top_lanes_route_24, ``runs/release.rst``): clk_dsp 3.675 to 4.437 ns (mean 4.121 ns, 0.762 ns of skew over all its
sinks, the slices' included), clk_fab 4.341 to 4.352 ns, and at most 1.022 ns from a clk_adcN pin to its capture
registers. In shift mode scan_clk reaches every flop between 3.846 and 4.608 ns. At the fast corner clk_dsp reaches
its sinks between 1.598 and 1.913 ns. The loop-port registers see clk_dsp at 3.791 to 3.889 ns at the slow corner,
inside the window of 4.0 +/- 0.3 ns. Within each slice the skew is 0.242 ns over its registers and 0.341 ns over
all its sinks in func mode at the slow corner, and up to 0.391 and 0.489 ns in shift mode (``u_slice1``), from the
same flat timing (``runs/clock_routed.rst``). The ECO delays the clock of 42 registers inside the lanes by one to
three buffers (``useful_skew_*``), which these figures include.

Loop port
---------

The loop port faces the laser-lock controller across the die. Its budgets are quoted from the clock at the
controller's registers, which the chip's tree reaches at 4.0 ns. Our constraints take that clock as the mean
arrival of clk_dsp at our loop-port registers, which is built to 4.0 ns after the edge at our clk_dsp pin (planned).
So the chip's tree must clock the controller's registers 4.0 ns after the clk_dsp edge reaches our pin. Any
difference from that adds to or takes from the controller's share of the budget. Our loop-port registers see
clk_dsp within 3.7 to 4.3 ns.

.. list-table::
   :header-rows: 1

   * - direction
     - the block gives
     - the controller must meet
   * - outputs (``loop_valid``, ``loop_phase``, ``loop_amplitude``, ``loop_setpoint_ready``)
     - registered, with only the port buffer and hold padding behind the register. New data reaches our pins no
       later than 2.6 ns and no earlier than 0.3 ns after an edge of the controller's clock.
     - at most 4.9 ns from our pin to its registers, its setup included, and at most 0.3 ns of hold, with at most
       20 fF of load on each output
   * - inputs (``loop_setpoint_valid``, ``loop_setpoint_slice``, ``loop_setpoint_phase``)
     - registered at the east edge
     - new data at our pins no later than 4.9 ns and no earlier than 0.3 ns after its clock edge, with each input
       driven like ``sg13g2_buf_2``

The block keeps 2.6 ns of the 7.5 ns period for itself. Output hold padding is about 0.45 ns at the fast corner
(planned).

As built (releases 1.2 to 1.4, layout top_lanes_route_24, sign-off's SPEF, ``runs/loop_window.rst``), measured against
the worst end of the 3.7 to 4.3 ns window of our registers: ``loop_amplitude`` keeps +0.019 ns at its setup end and
+0.023 ns at its hold end, ``loop_phase`` +0.010 and +0.027 ns, ``loop_valid`` +0.024 and +0.031 ns,
``loop_setpoint_ready`` +0.106 and +0.049 ns. The inputs keep at least 0.628 ns at the setup end and 0.155 ns at
the hold end. So every output gives the controller its full 2.6 ns and 0.3 ns, with 10 ps to spare at the least.
Sign-off's own port checks, which count from the registers' mean arrival, pass on every output too.

In normal operation ``loop_valid[N]`` is high for one cycle with each result of slice N, and ``loop_phase`` and
``loop_amplitude`` hold that result until the slice's next one. Results of one slice come every 85.33 clk_dsp cycles on
average and at least 84 cycles apart. A result reaches the loop-port register 5 cycles after its CORDIC result, against
the 8 that the laser lock allows. Counted at the pins, ``loop_valid`` rises at clk_dsp edge 52 + 2T after the clk_adc
edge that captures a block's 64th sample pair at the best phase (T = ``FILTER_TAPS``), and one edge later at other
phases.

A setpoint transfer takes place at an edge where ``loop_setpoint_valid`` and ``loop_setpoint_ready`` are both high.
It applies to every result of that slice whose ``loop_valid`` rises at least 3 edges later. In release 1.5 (ECO 1)
``loop_setpoint_ready`` falls at the second clk_dsp edge after ``rst_dsp_n`` falls, the edge at which the internal
reset is asserted. Release 1.4 differs, as given under release 1.5 hand-off above. The reset clears every setpoint,
so the controller must offer its setpoints again once ready has risen.

Register port
-------------

The AHB-Lite slave runs on clk_fab. It serves 32-bit word accesses on a 16-bit byte address and answers OKAY or a
two-cycle ERROR, with at most 9 wait states outside the neutral-table write (the count for each address range
is in the specification's access time). ``IDLE`` and ``BUSY`` transfers get a zero-wait OKAY. The port budget is
7.0 ns of input and output delay on clk_fab, with 0.5 ns minimum. Inputs are taken as driven by ``sg13g2_buf_2`` and
outputs as loaded by 10 fF.

An access gets ERROR when it is not a word access, its address is not mapped, it writes a read-only register, the
AHB slave is in reset, or the clk_dsp side is in reset between its address phase and its response. No register
changes through an access that gets ERROR.

Resets
------

Every reset is active low and may be driven asynchronously. The block synchronizes each one into the domains that
it clears. A reset pin must stay low for at least these numbers of rising edges, of each clock that is running:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_dsp_n``
     - the clk_dsp domain of the top and of all slices, the bridge's clk_fab half and each slice's clk_adc side
     - 4 edges of clk_fab (8 of clk_dsp), and 4 of every running clk_adcN
   * - ``rst_fab_n``
     - the AHB slave and both halves of the bridge
     - 4 edges of clk_fab
   * - ``rst_adcN_n``
     - slice N's clk_adc side and its clk_dsp datapath
     - 4 edges of clk_adcN and 4 of clk_dsp

The resets may be asserted alone or together. A stopped clk_adcN needs no edge for its slice to clear,
and while it stays stopped only that slice gives no results.

After the resets rise:

- the register port gives ERROR to transfers sampled at the first and second clk_fab edges after ``rst_fab_n``
  rises, and serves them from the third,
- an access to a clk_dsp register is served from the fifth clk_fab edge after ``rst_dsp_n`` rises,
- ``loop_setpoint_ready`` rises at the first clk_dsp edge after the internal clk_dsp reset is released,
- the engine writes a neutral table into every slice, and ``loop_valid[N]`` stays low until slice N's is written,
- each slice's first valid result is block T + 2, which is complete after the first (T + 3) x 64 accepted sample
  pairs (17.3 us at the 24 taps in force).

``NCO_STEP_N`` is written while slice N is in reset or its results are not used. Each lane's engine settings
(``ENGINE_CONTROL_N``, ``REFERENCE_AMPLITUDE_N``) can be written at any time, and a pass keeps those of its freeze.

Scan and test
-------------

``test_mode`` is static. It selects scan_clk at all six clock muxes and bypasses every reset synchronizer, so that
the tester holds the resets at their pins. ``scan_en`` enables shift and forces every clock gate open. The block is
constrained in two modes, ``func`` and ``shift``.

In test mode clk_adcN and clk_dsp are both scan_clk, so a block of 64 sample pairs lasts 64 clk_dsp cycles. The
filter's read sequence for a block needs 2T + 1 of them, and the next block restarts it. A slice therefore gives its
results in test mode only with ``FILTER_TAPS`` of 30 or fewer (24 in force). With more taps it gives none, and
``status_filled`` stays low.

With the synchronizers bypassed, ``loop_setpoint_ready`` falls at the first clk_dsp edge at which ``rst_dsp_n`` is
low, the edge at which the loop port's registers are cleared. A setpoint offered at that edge meets ready high but
is not taken, so the tester must not count it, or must not offer a setpoint while it asserts the reset.

There are 20 chains. Each holds the flops of one clock tree.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - level
     - tree
   * - 4N, 4N + 1, 4N + 2
     - slice N
     - clk_dsp
   * - 4N + 3
     - slice N
     - clk_adcN
   * - 16, 17, 18
     - top
     - clk_dsp
   * - 19
     - top
     - clk_fab

The chains are stitched by placement after global placement, so their lengths are known only from the routed
database. They are given in the run records.

Power
-----

The block's supply pins are TopMetal2 straps that run over the whole die, and the chip's grid connects to them. The
block's limit on static IR drop is 3% of the supply per rail, measured from those pins. It is shared as 1.5% in the
slice and 1.5% in the top, since the drops add. Drop in the chip's own grid up to the pins is outside that share.
The top's supply pins are 48 TopMetal2 straps per net, 2.2 um wide at a 37.8 um pitch, from x = 9.6 to 3618.72 um
(VDD centres at y = 39.69 + 37.8k um and one at 14.0 um, VSS at y = 20.79 + 37.8k um). The chip must feed every
strap at both its west and east ends, and sign-off feeds them there and nowhere else. Inside the block the top's
TopMetal2 straps join each slice's TopMetal1 straps (2.2 um wide at a 37.8 um pitch) at every crossing.

The slice takes 32.37 mW at the workload's activity (typical corner) with a worst static drop of 0.044%, from
sign-off's power and ir checks on the routed slice (``runs/ir_sources.rst``). The whole block takes 162.3 mW at
the workload's activity, the four slices included, and the top's worst static drop is 0.63%
against its 1.5% share, with the straps fed at their ends as above (releases 1.2 to 1.4, layout top_lanes_route_24).

What was not run
----------------

- DRC ran without the kit's extra rules and without density rules, and it treats the kit's SRAMs (and, at the top,
  the slices) as black boxes. The kit's SRAM layout carries 1,024 off-grid Metal1 pin shapes that no run here
  judged. No fill was inserted, so the chip's fill must meet the density rules over the block.
- LVS treats the SRAMs as black boxes.
- The SRAMs' Liberty views come from the kit. Every timing figure through an SRAM pin rests on them, and the
  block's power rests on the typical corner only.
- The top's antenna figures are sign-off's check on the top with the slices as abstracts, whose pins carry the
  antenna values above.

