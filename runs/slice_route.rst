Slice routing and first sign-off run
====================================

The slice goes from the hold stage to GDS in two stages of its own, ``make slice-route`` (global route with repair
and antenna diodes in ``flow/common/groute.tcl``, then fill and detailed route in ``flow/common/droute.tcl``) and
``make slice-gds`` (KLayout streams the routed DEF with the kit's cell and SRAM layouts). Both stages are shared
with the top. Runs were made in ``build/`` on 8 threads.

Run slice_route_1
-----------------

Global routing used layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, so that the pin layers
keep room for the detailed router. It ended with no overflow at 27% of the derated capacity::

   Total           742027        201678           27.18%             0 /  0 /  0
   groute_first: ... setup WNS -0.598 ns TNS -54.81 ns (slow), hold WNS 0.002 ns (fast)
   groute: ... setup WNS -0.113 ns TNS -0.24 ns (slow), hold WNS 0.031 ns (fast)
   [INFO GRT-0015] Inserted 82 diodes.

Setup read 0.6 ns worse on global-route parasitics than after the tree. Repair at this stage took it back to
-0.113 ns, and extraction after detailed routing gave +0.434 ns, which matches what the flow's notes lead us to
expect. Detailed routing ended with no violation in about 10 minutes. Three antenna violations that it left were
repaired in one round of diodes and an incremental route.

The first whole sign-off run on this layout (``signoff run signoff/phase_slice.toml``, 17 minutes on 6 jobs) gave
SIGNOFF FAIL with 25 checks passed and four failed:

- ``electrical``: 172 ports met logic with no buffer between (capture_phase[0] and 171 more), and four SRAM read
  data pins drove more than the Liberty limit of 64 fF (``u_corrector.u_table.u_macro/A_DOUT[24]`` 79.3 fF at the
  slow corner). The flow had never buffered the ports, and placement estimates had missed the read-data wires.
- ``gatesim``: every bench run failed at the first clk_dsp edge from random or all-ones start states, on
  loop_port's assertion ``result_only``, while the reset synchronizers still held their random start values.
- ``rtl``: 160 registers of the CIC comb delay line differed and 80 had no partner. Synthesis had merged the
  unpacked arrays ``delay [16]`` and ``snapshot [3]`` into two memory words each, so their flops carried names
  (``u_cic.delay[0][40]``) that the check's own reading of the RTL does not give.
- ``record``: no ``runs/signoff.csv`` existed yet.

Every timing check passed in both modes at all three corners, with setup slack +0.366 ns (func, slow) and hold slack
+0.039 ns (func, fast). DRC and LVS passed with the SRAMs as the kit's black boxes, and the static drop was 0.044%.

Fixes
-----

- Ports: ``buffer_ports`` in the placement stage of both levels, with the case analysis on scan_en and test_mode
  lifted while the buffers go in (109 input and 120 output buffers on the slice).
- SRAM read data: ``repair_design`` with a capacitance margin of 20% on global-route parasitics, before the
  setup and hold repair of the routing stage.
- Gate-level starts: the testbench turns the design's assertions on at the first release of rst_dsp_n.
- Register names: the two arrays are declared packed (``logic [15:0][39:0] delay``), which keeps one vector each
  through synthesis and changes no logic.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_1
   * - global route overflow
     - 0
   * - setup WNS at global route, after repair (ns)
     - -0.113
   * - router violations
     - 0
   * - setup slack, sign-off (func, slow, ns)
     - +0.366
   * - hold slack, sign-off (func, fast, ns)
     - +0.039
   * - placed cells
     - 37,494
   * - utilization (%)
     - 58.8
   * - static IR drop (%)
     - 0.044
   * - sign-off verdict
     - FAIL (electrical, gatesim, rtl, record)

Run slice_route_2 and the ECO
-----------------------------

With port buffers, the global-route repair of slew and load, and the packed CIC arrays, the slice was built again
from synthesis. Global route again ended with no overflow (setup WNS -0.281 ns on global-route parasitics), and
detailed routing with no violation. A whole sign-off run on that layout (before the ECO stage existed) still failed
``slack`` by 1.5 ps of hold at one history SRAM data pin at the fast corner, and ``electrical`` at four table SRAM
input pins (slew 0.668 ns against 0.595 ns at ``A_ADDR[1]``) and two read-data pins (69.4 fF against 64 fF).

``repair_design`` in the ECO session sees only wire-load estimates on a routed database (EST-0027), so it left
those pins as they were. The ECO stage therefore reads the misses from the extracted wires and puts a buffer beside
each pin::

   routed: setup WNS 0.163 ns (slow), hold WNS -0.054 ns (fast), 4 slew, 2 capacitance misses
   eco: slew miss at u_corrector.u_table.u_macro/A_ADDR[1] gets eco_pin_1
   eco: capacitance miss at u_corrector.u_table.u_macro/B_DOUT[29] gets eco_pin_5
   hold_eco_: 23 cells
   eco: 129 cells changed, 228 nets rerouted
   final: ... setup WNS 0.151 ns TNS 0.00 ns (slow), hold WNS 0.014 ns (fast)

The rerouted nets needed one round of antenna diodes. The gate-level bench runs were fixed in the bench
(``runs/gatesim.rst``).

Sign-off run on the final slice
-------------------------------

``signoff run signoff/phase_slice.toml -j 6 --record`` on the ECO'd slice took 12 minutes::

   SIGNOFF PASS phase_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_1
     - slice_route_2 with ECO
   * - verdict
     - FAIL (4 checks)
     - PASS
   * - setup slack, worst mode and corner (ns)
     - +0.366
     - +0.326
   * - hold slack, worst mode and corner (ns)
     - +0.039
     - +0.038
   * - placed cells
     - 37,494
     - 37,778
   * - cell area (um2)
     - 528,660
     - 531,888
   * - register skew, clk_dsp (ns)
     - 0.278
     - 0.220
   * - clock slew at registers, typical (ps)
     - 59
     - 52
   * - power at the workload (mW)
     - 32.18
     - 32.18
   * - static IR drop (%)
     - 0.044
     - 0.044
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

DRC ran without the kit's extra rules (``decks.extra_rules = false``, as at a release over 10,000 cells) and
without density rules, and it treats the kit's SRAMs as black boxes, so the 1,024 off-grid pin markers inside the
kit's SRAM layout (``runs/sram_trial_drc.rst``) are not judged by it. Sign-off's record figures are in
``runs/signoff.csv``.

Rebuild on a new machine
------------------------

The build machine was replaced, so ``make slice-route slice-gds THREADS=8`` rebuilt the slice from synthesis
on commit a83561d (26 minutes), and ``signoff run signoff/phase_slice.toml -j 4`` judged it (16 minutes)::

   figures: ... synth_cells=36695 ... cell_area_um2=5.3189e+05 wire_length_um=1.4937e+06 power_mw=32.175
            period_ns=7.5 setup_slack_ns=0.32649 hold_slack_ns=0.03795 timed_endpoints=14371 ...
   SIGNOFF PASS phase_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run slice_route_2's, so the slice's flow repeats exactly at a fixed thread count on this
machine. The verdict counts 30 passed where run slice_route_2 counted 28, because the ``goals`` check now judges
the locked limit on the die area (1,247,200 um2 against 1,250,000 um2) and ``record`` has a record to compare.

With the crossing exceptions scoped to their capturing pins (``runs/crossings.rst``) the slice was rebuilt from
its floorplan on commit 3902973 (31 minutes on 8 threads). Its ``final.odb`` and ``final.def`` are byte for byte
those of the rebuild above. Sign-off on the new views gave every figure as before but ``exceptions=15`` against the
recorded 11, so ``record`` failed (29 passed) until ``signoff run signoff/phase_slice.toml --only
exceptions,sdc,constrained --record`` renewed that figure.

A whole ``signoff run signoff/phase_slice.toml -j 4`` on commit 6b5f50b, with the top's RTL in lanes and its bench
(through which the slice's bench runs), gave ``SIGNOFF PASS phase_slice: 30 passed``, with setup +0.32649 ns,
hold +0.03795 ns and 15 exceptions as recorded. Power at the workload's activity read 32.37 mW against 32.18 mW,
since the bench's activity changed with the top's RTL.
