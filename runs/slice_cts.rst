Slice clock tree
================

The slice's clock tree is built by ``make slice-cts`` from the placed slice (run slice_place_3's flow, rebuilt in
``build/cts_work``). ``flow/phase_slice/clock.tcl`` takes the three SRAM clock pins off clk_dsp, builds both trees
with TritonCTS, trims the skew, hangs the SRAM pins back on an upper level of the register tree, sets
``::clock_tree_built``, reads the SDC again so that the port budgets count from the registers' mean arrival, repairs
setup, legalizes and joins the supply pins. ``scripts/clock_report.tcl`` then reads the tree in each mode (func
and shift SDC) at one corner a session and prints insertion, skew and the SRAM lead. Figures are late arrivals at
the clock pins, placement parasitics, 5% OCV.

The slice's clk_dsp has five clock gates (``sg13g2_slgcp_1``) in front of 2,500 of its 3,127 flops. The tree
builder puts the gates on a small tree of their own from the root, builds one tree below each gate and balances the
ungated registers against them with delay buffers::

   [INFO CTS-0011]  Clock net "clk_dsp" for macros has 5 sinks.
   [INFO CTS-0011]  Clock net "clk_dsp_regs" for registers has 625 sinks.
   [INFO CTS-0010]  Clock net "u_cic.comb_clk" has 864 sinks.
   [INFO CTS-0010]  Clock net "u_cic.integrator_clk" has 640 sinks.
   [INFO CTS-0010]  Clock net "u_filter.datapath_clk" has 550 sinks.

Run 1
-----

Buffers ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaves of at most 8 sinks within 60 um, a buffer every 100 um. The
SRAM pins were joined to the tap net whose arrival plus 0.1 ns a 100 um of distance came nearest to their flops'
mean less 0.35 ns::

   func slow clk_dsp: registers 3127, insertion min 2.152 mean 2.304 max 2.553 ns, skew 0.400 ns
   func slow clk_dsp: all sinks 3130, skew 1.002 ns
   func slow clk_dsp: u_filter.u_history.u_macro/A_CLK at 1.550 ns, 74 driving flops 2.152 to 2.328 ns, lead 0.764 ns over their mean (aim up to 0.4)
   func slow limit missed: clk_dsp: skew among all sinks 1.002 ns over 0.600 ns

The history SRAM was hung on a net 504 um away, and its wire cost 0.09 ns, not the 0.5 ns the tap choice assumed.
Its pin then led the latest flop by 1.0 ns. The tap choice now counts 0.2 ns a 1,000 um, takes no net more than
500 um away, and keeps the target within 0.5 ns of the latest register, so that the lead cannot break the skew limit.

The insertion of 2.3 ns comes from the depth of the gated trees. The tree builder branches in twos, so a gate with
864 flops gets seven levels below it, and each level costs 0.13 to 0.2 ns at the slow corner.

Trials
------

Each trial changed the tree options only (func mode, slow corner, setup WNS from the flow's own report):

.. list-table::
   :header-rows: 1

   * - trial
     - options
     - clk_dsp mean (ns)
     - register skew (ns)
     - all sinks skew (ns)
     - setup WNS (ns)
   * - A
     - buf_8 and buf_16, 200 um between buffers
     - 1.928
     - 0.485
     - 0.485
     - -0.045
   * - B
     - buf_16 only, 200 um, leaves within 100 um
     - 1.948
     - 0.444
     - 0.473
     - +0.039
   * - C
     - B with ``-sink_clustering_levels 2`` and a buf_8 root
     - 1.937
     - 0.366
     - 0.511
     - -0.023
   * - E
     - B with a branch buffer only beyond 300 um
     - 2.208
     - 0.442
     - 0.494
     - -0.050
   * - F
     - B with a branch buffer only beyond 600 um
     - 1.949
     - 0.472
     - 0.564
     - -0.012
   * - H
     - F with buf_8 leaves
     - 1.937
     - 0.458
     - 0.535
     - +0.001

Trial C gave the same tree as the buf_8 root alone, so ``-sink_clustering_levels`` did nothing here. H has the
smallest cell area (515,941 um2 against 524,000 to 534,000 in the others) and SRAM leads near 0.3 ns, and became
run 2.

A buffer at each clock port, placed on the pin, was meant to take the port's long wire off the SDC's driving cell
(0.37 ns at the slow corner). With ``sg13g2_buf_16`` there the tree builder skips both clocks::

   [WARNING CTS-0105] Net "clk_dsp" already has clock buffer clk_dsp_input13425. Skipping...

and the registers were left on the unbuilt nets (skew 6.7 ns). With ``sg13g2_buf_4`` the tree was built, but the
mean rose to 2.479 ns. Neither was kept.

Run 2
-----

Leaves of 8 on ``sg13g2_buf_8``, ``sg13g2_buf_16`` elsewhere, a buffer every 200 um and at branch points beyond
600 um, the root net on the non-default rule (``-apply_ndr root_only``). The three SRAM pins hang on level-3 nets
319 to 365 um from the pins::

   SRAM tap: u_filter.u_history.u_macro/A_CLK on clknet_3_1_0_clk_dsp_regs, 74 flops at mean 1.967 ns, tap at 1.640 ns and 319 um
   SRAM tap: u_corrector.u_table.u_macro/A_CLK on clknet_3_7_0_clk_dsp_regs, 9 flops at mean 1.973 ns, tap at 1.614 ns and 356 um

The clock report (the shift mode gives the same trees under scan_clk and scan_clk_adc)::

   func slow clk_dsp: registers 3127, insertion min 1.727 mean 1.937 max 2.184 ns, skew 0.458 ns
   func slow clk_dsp: SRAM clock pins 3, insertion min 1.649 mean 1.661 max 1.675 ns
   func slow clk_dsp: all sinks 3130, skew 0.535 ns
   func slow clk_dsp: u_corrector.u_table.u_macro/A_CLK at 1.660 ns, 9 driving flops 1.956 to 1.976 ns, lead 0.313 ns over their mean (aim up to 0.4)
   func slow clk_dsp: u_filter.u_history.u_macro/A_CLK at 1.675 ns, 74 driving flops 1.840 to 1.991 ns, lead 0.292 ns over their mean (aim up to 0.4)
   func slow clk_adc: registers 272, insertion min 0.637 mean 0.660 max 0.680 ns, skew 0.043 ns
   func slow clk_adc: ADC capture registers 28, insertion min 0.675 mean 0.677 max 0.680 ns (limit 1.200)
   func fast clk_dsp: registers 3127, insertion min 0.839 mean 0.938 max 1.147 ns, skew 0.308 ns
   func fast clk_dsp: all sinks 3130, skew 0.335 ns
   shift slow scan_clk: registers 3127, insertion min 1.727 mean 1.937 max 2.184 ns, skew 0.458 ns
   shift slow: clock limits met

The table SRAM's B port is fed from the slice pins only, so its lead is not measured against flops. Its pin hangs
on a level-3 net as well (1.649 ns).

The latest register sits behind the CIC comb gate::

      0.372    0.372 ^ clk_dsp (in)
      0.277    0.649 ^ clkbuf_0_clk_dsp/X (sg13g2_buf_16)
      0.141    0.791 ^ clkbuf_1_0__f_clk_dsp/X (sg13g2_buf_16)
      0.256    1.047 ^ u_cic.u_comb_gate.u_cell/GCLK (sg13g2_slgcp_1)
      ...  five levels of sg13g2_buf_16
      0.330    2.184 ^ clkbuf_leaf_11_u_cic.comb_clk/X (sg13g2_buf_8)

By branch, the comb gate's registers arrive at 1.953 to 2.184 ns and the integrator gate's at 1.727 to 1.935 ns,
which makes most of the 0.458 ns of register skew. The late comb leaves stand at the end of long leaf wires.

Run 3
-----

The register skew of run 2 came from two groups. Four CIC integrator registers hung alone on branch nets of their
gate's tree, at 1.727 to 1.748 ns, and ten comb-gate leaves at the end of long leaf wires arrived at 2.056 to
2.184 ns. A trim step after the tree now gives every register more than 0.15 ns before the clk_dsp mean a
``sg13g2_buf_2`` of its own, and moves every leaf buffer more than 0.15 ns late up to the net above its driver, if
that net drives at most four loads. In a first try with up to seven loads, seven leaves went onto one net, and the
latest register moved from 2.184 to 2.264 ns::

   Skew trim: u_cic.integrator[1][20]$_SDFF_PN0_/CLK at 1.727 ns gets a buffer
   Skew trim: clkbuf_leaf_11_u_cic.comb_clk moved up to clknet_4_10_0_u_cic.comb_clk

Four buffers were added and six leaves moved. The clock report::

   func slow clk_dsp: registers 3127, insertion min 1.828 mean 1.935 max 2.120 ns, skew 0.292 ns
   func slow clk_dsp: SRAM clock pins 3, insertion min 1.624 mean 1.641 max 1.675 ns
   func slow clk_dsp: all sinks 3130, skew 0.495 ns
   func slow clk_dsp: u_corrector.u_table.u_macro/A_CLK at 1.625 ns, 9 driving flops 1.956 to 1.976 ns, lead 0.348 ns over their mean (aim up to 0.4)
   func slow clk_dsp: u_filter.u_history.u_macro/A_CLK at 1.675 ns, 74 driving flops 1.840 to 1.991 ns, lead 0.292 ns over their mean (aim up to 0.4)
   func fast clk_dsp: registers 3127, insertion min 0.869 mean 0.937 max 1.128 ns, skew 0.259 ns
   func fast clk_dsp: all sinks 3130, skew 0.336 ns
   shift slow scan_clk: registers 3127, insertion min 1.828 mean 1.935 max 2.120 ns, skew 0.292 ns
   shift fast: clock limits met

clk_adc is unchanged (0.637 to 0.680 ns, skew 0.043 ns). OpenROAD's ``report_clock_skew`` reads 1.49 ns for
clk_dsp, because it counts the clock gates' own CLK pins (0.71 ns) as targets.

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - run 1
     - run 2
     - run 3
   * - setup WNS, slow (ns)
     - +0.075
     - -0.017
     - +0.001
     - +0.055
   * - setup TNS, slow (ns)
     - 0.00
     - -0.02
     - 0.00
     - 0.00
   * - hold WNS, fast (ns)
     - -0.235
     - -0.218
     - -0.248
     - -0.221
   * - cell area (um2)
     - 494,629
     - 517,692
     - 515,941
     - 515,983
   * - clk_dsp insertion mean, slow (ns)
     -
     - 2.304
     - 1.937
     - 1.935
   * - clk_dsp skew, registers / all sinks, slow (ns)
     -
     - 0.400 / 1.002
     - 0.458 / 0.535
     - 0.292 / 0.495

Setup and hold are from the flow's own report. Setup repair after the tree inserted 13 buffers and upsized 37
cells in run 3. For hold the flow's report and a fresh session on ``cts.odb`` differ. Read fresh with the tree
built, run 3 gives setup WNS +0.055 ns and hold WNS -0.270 ns at 80 endpoints (run 2 -0.297 ns at 87, placement
-0.235 ns at 45). We have not found the cause. The worst hold endpoints are the table SRAM's B_DIN pins, fed
straight from the slice pins (-0.27 ns), and are left for the hold stage. The worst setup endpoints are the
demodulator products and the CIC word (+0.06 ns).

Check of the report
-------------------

``scripts/clock_report.tcl`` exits 1 when a limit is missed. On run 2 with the skew limit lowered below the
measured value (``CLOCK_SKEW_LIMIT=0.4``)::

   func slow limit missed: clk_dsp: skew among registers 0.458 ns over 0.400 ns
   func slow limit missed: clk_dsp: skew among all sinks 0.535 ns over 0.400 ns

with ``CAPTURE_INSERTION_LIMIT=0.6``::

   func slow limit missed: clk_adc: ADC capture insertion 0.680 ns over 0.600 ns

on run 3 in shift mode with ``CLOCK_SKEW_LIMIT=0.25``::

   shift slow limit missed: scan_clk: skew among registers 0.292 ns over 0.250 ns

and with a database that does not exist it stops with ORD-0007, also exit 1. Run 1 failed it on its own (above).

Open
----

- The clk_dsp insertion is 1.94 ns mean at the slow corner, not the planned 1.2 ns. For 4.0 ns at the registers the
  top's trunk must give about 2.05 ns, not 2.8 ns. The depth comes from the gated trees, and the options tried moved
  it by less than 0.02 ns.
- Register skew is 0.292 ns, at the 0.3 ns aim. With the SRAM pins it is 0.495 ns, within the 0.6 ns limit.
- The SRAM lead is 0.29 to 0.35 ns at the slow corner and 0.13 to 0.14 ns at the fast corner.
- Hold is not repaired (80 endpoints, worst -0.270 ns in a fresh session). 3,404 scan-enable (SCE) pins break max
  slew, as they did at placement, because the scan_en net is not buffered.
- No global or detailed route was run, so the root net's non-default rule is not yet shown to route clean, and clock
  slew at the typical corner is not checked. The slice's timing views are still written from the placed database.
