Turned SRAM DRC trial
=====================

Before the first full layout we placed one RM_IHPSG13_1P_256x64_c2_bm_bist by odb in a small test layout,
turned to R90 as it stands in the slice's west column (pins facing east), streamed it to GDS with KLayout and ran the
kit's deck (run_drc.py, full rule set with density, 4 parts). The same macro in R0 is the control. Both come from
``make drc-trial``, which fails if the turned layout has a marker that the control lacks.

Tool lines
----------

Turned (R90)::

   Number of DRC errors for maximum rule set: 0
   Violated rules are : {'AFil.g', 'TM2.c', 'M4.j', 'M3.j', 'GFil.g', 'M1.j', 'metal1_pin_Offgrid', 'TM1.c', 'M2.j', 'M5.j'}

Marker counts from the two reports (drc_summary.py):

================== ====== =======
rule               R90    R0
================== ====== =======
AFil.g             1      1
GFil.g             1      1
M1.j to M5.j       1 each 1 each
TM1.c, TM2.c       1 each 1 each
metal1_pin_Offgrid 1024   1024
================== ====== =======

What it means
-------------

- Turning the macro adds no marker. Every marker of the turned layout stands in the control as well, so the slice keeps
  both SRAMs turned and its outline stays as planned.
- AFil.g, GFil.g, M1.j to M5.j, TM1.c and TM2.c are global minimum density rules. The test layout holds one macro on an
  empty die without fill, so they say nothing about the turn. They come back at the full layout, which needs fill.
- metal1_pin_Offgrid comes from the macro's own GDS. Reading the kit's GDS directly, 667 of the 19,361 Metal1 pin shapes
  (layer 8/2) lie off the 5 nm grid, for example in cell RM_IHPSG13_1P_BLDRV. The deck reports them per instance of the
  driver cell, 1,024 markers. They are the same in both orientations. Sign-off's DRC allows no marker and no waiver on
  IHP, so these will stand against every layout that holds this macro. Whether sign-off's deck runs the off-grid
  table is to be seen at the first full run.

Check of the check
------------------

We shifted the turned instance by 1 nm in a copy of the GDS and ran the deck on it (without density). drc_summary.py
then reported new off-grid markers on 19 layers (via2_drw_Offgrid 236,952 among them) and exited with 1.

Not checked
-----------

The 2P table macro turned to R270 was not streamed in this trial. Antenna rules were not run.
