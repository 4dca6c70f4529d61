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
