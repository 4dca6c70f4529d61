Slice hold repair
=================

Hold repair on the slice is a stage of its own, ``make slice-hold``, after the clock tree. It was run in
``build/hold_work`` (``make slice-hold BUILD=build/hold_work THREADS=4``), which rebuilt synthesis, floorplan, grid,
placement and tree from the current sources first. ``flow/phase_slice/hold.tcl`` reads ``cts.odb`` with the tree
built, buffers scan_en, repairs hold at the fast and slow corners, legalizes, joins the supply pins and writes
``hold.odb`` and ``hold.timing.rpt``. Figures are from placement parasitics with 5% OCV.

Run 1
-----

The stage starts from the same figures as a fresh session on run slice_cts_3::

   cts, func: hold WNS -0.270 ns (fast) at 80 endpoints, setup WNS 0.055 ns TNS 0.00 ns (slow)

Scan enable
~~~~~~~~~~~

The func constraints hold scan_en at 0 by case analysis, and repair_design leaves a constant net alone, so the
3,404 SCE pins had stayed on one unbuffered net since placement (79.6 ns of slew against a limit of 2.51 ns). The
stage lifts the case on scan_en, runs repair_design and leaves the case lifted through hold repair, so that the
shift paths into SCD are padded as well::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0038] Inserted 608 buffers in 2 nets.
   scan_enable_: 608 cells, sg13g2_buf_1 607 sg13g2_buf_4 1

The new cells get the prefix ``scan_enable_``. 607 of them form the scan_en tree. One (``scan_enable_608``) went on
another net, driven by the placement buffer ``place8631``, and carries the same prefix. A fresh session on
``hold.odb`` in func mode reports no slew, capacitance or fanout violation.

Hold cells
~~~~~~~~~~

Hold is repaired with a margin of 0.05 ns and a setup margin of 0.02 ns. The hold cells are limited to
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and
``sg13g2_buf_2``. ``repair_timing -libraries`` does not take a list of cells. In a trial with
``-libraries [get_lib_cells sg13g2_buf_1]`` the tool still inserted 161 ``sg13g2_dlygate4sd3_1``. The other
buffers (``sg13g2_buf_4``, ``_8``, ``_16``) are therefore set dont_use for the repair and freed after it. With
``sg13g2_buf_1`` alone on that list, a trial inserted 363 ``sg13g2_buf_1`` and nothing else, so the list holds::

   [INFO RSZ-0046] Found 155 endpoints with hold violations.
       final |       0 |     161 |            0 |    +0.4% |   0.050 |   0.000 | u_corrector.table_rdata[13]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 161 hold buffers.
   hold_: 161 cells, sg13g2_dlygate4sd3_1 161
   hold cells: 161, 2629 um2 of 523032 um2 standard-cell area (0.50%)

The stage renames every cell made by the repair to ``hold_1`` to ``hold_161``, so that a later script can find them
by name. Legalization moved no cell more than 19.8 um. The worst endpoints of the tree stage,
the table SRAM's B_DIN pins fed straight from the slice pins (-0.27 ns), now meet hold.

A first count by the first load behind each hold cell (a throwaway query on ``hold.odb``, not the hold table) gives
90 cells in front of SCD pins, 22 in front of SRAM pins and 49 in front of logic inputs. At 16.3 um2 a cell, that is
0.28%, 0.07% and 0.15% of the standard-cell area.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - cts (fresh session)
     - hold run 1
   * - setup WNS, slow (ns)
     - +0.055
     - +0.055
   * - setup TNS, slow (ns)
     - 0.00
     - 0.00
   * - hold WNS, fast (ns)
     - -0.270
     - +0.050
   * - hold WNS, slow (ns)
     -
     - +0.054
   * - hold violations, func
     - 80
     - 0
   * - SCE max slew violations
     - 3,404
     - 0
   * - standard-cell area (um2)
     - 515,983
     - 523,032
   * - hold cells
     -
     - 161 (2,629 um2, 0.50%)
   * - scan_en buffers
     -
     - 608 (about 4,420 um2)

The stage fails when the hold cells reach 8% of the standard-cell area. On run slice_cts_3's database with
``HOLD_AREA_LIMIT=0.3`` it stopped before writing ``hold.odb``::

   hold cells over budget: 0.50% against 0.30%

Shift mode
~~~~~~~~~~

A fresh session on ``hold.odb`` with the shift constraints still misses hold at 17 endpoints (78 on ``cts.odb``)::

   fresh constraints/phase_slice.shift.sdc: setup WNS -13.895 TNS -381.24 (slow), hold WNS -0.230 (fast) -0.562 (slow), hold violations 17

The worst are the D pins of the FIFO's synchronizer first stages, fed from clk_adc flops. The func constraints
declare no hold check between clk_adc and clk_dsp (``set_false_path -hold``), so the func session cannot see these
paths. In shift mode scan_clk_adc and scan_clk are related, and the clk_adc tree (0.24 ns at the fast corner)
reaches the launching flop well before the clk_dsp tree (0.97 ns) reaches the capturing one. The shift setup WNS
of -13.895 ns is the same on ``cts.odb``, so it is not caused by this stage.

Open
----

- Hold in shift mode is not repaired (17 endpoints, -0.230 ns fast, -0.562 ns slow). It needs a repair pass with the
  shift constraints, in a session of its own, since one session cannot drop the func clocks.
- The shift-mode setup miss of -13.9 ns predates this stage and is not diagnosed here.
- The hold table by cause is not built. The count above is from the first load only.
- No global or detailed route was run. The hold margin of 0.05 ns has not been checked against extracted parasitics
  or sign-off.
