Hold table
==========

``make hold-table`` gives the hold-fixing cell area of each level by cause, as a share of that level's standard-cell
area, against the budget of 8% a level. ``scripts/hold_table.tcl`` runs once a level in OpenROAD on the level's
database with its func constraints at the slow corner, and the make joins both levels into
``$(BUILD)/checks/hold_table.csv`` and ``hold_table.txt`` and prints the text table. The databases default to each
level's ``final.odb`` and are set by ``HOLD_TABLE_SLICE_DB`` and ``HOLD_TABLE_TOP_DB``.

Method
------

Hold-fixing cells are found by name: ``hold_`` (the hold stage, including its ``hold_shift_`` and ``hold_route_``
cells) and ``loop_pad_`` (the top's loop-port output padding). The ``scan_enable_`` buffers of the scan_en tree are
not hold cells. Each cell is traced forward with ``get_fanout -endpoints_only`` through further hold cells and logic
to the timing endpoints it pads, and back with ``get_fanin -startpoints_only`` to the clocks that launch into it.
Each endpoint takes the first cause it matches, in this order:

.. list-table::
   :header-rows: 1

   * - cause
     - endpoint
   * - clk_fab crossings
     - a register on clk_dsp fed through the cell from a clk_fab register, or the other way round
   * - SRAM pins
     - an SRAM macro pin, or a slice's ``table_*`` input at the top (the slice's table port drives its table SRAM's
       port B with no register between)
   * - scan
     - an SCD pin, a ``scan_*`` output port or a slice's ``scan_in`` pin
   * - loop port
     - a ``loop_*`` output port or a register of ``u_loop_port``; every ``loop_pad_`` cell is counted here whole
   * - ADC capture
     - a register on a clk_adc clock, a register fed from an ``adc*`` port through the cell, or a slice's ``adc_*``
       pin
   * - other
     - any other endpoint

A cell's area is split equally among the endpoints it reaches, so a cell in front of both an SRAM pin and a
register counts half to each cause. The standard-cell area leaves out macros (SRAMs, slices) and the physical cells
by their LEF class: fill and decap (``CORE SPACER``), well taps, end caps and antenna diodes. The ``cells`` column
counts every cell with a share in the cause, so its rows can add up to more than the total.

The script fails on a database it cannot read or load, a level without any hold cell, a cell whose trace reaches no
endpoint, or a level at or over the budget (``HOLD_BUDGET``, 8 by default).

Runs
----

Slice after the hold stage (``build/phase_slice/hold.odb`` as it stood at 00:07 UTC, with 161 hold cells) and a
trial top. ``make hold-table BUILD=build/checks_work SLICE_VIEWS=build/phase_slice/views
HOLD_TABLE_SLICE_DB=build/phase_slice/hold.odb HOLD_TABLE_TOP_DB=build/checks_work/trial_top_hold.odb``::

   level           cause               cells endpoints   area um2  share % planned %
   phase_slice     SRAM pins              54        48      628.7    0.120       1.5
   phase_slice     scan                   90        90     1469.7    0.281       1.5
   phase_slice     other                  48        71      530.7    0.101       1.0
   phase_slice     total                 161       209     2629.1    0.503       8.0
   phase_slice     standard cells      37035             523031.6  100.000
   phase_detector  SRAM pins              94        94     1129.2    0.238       1.5
   phase_detector  loop port             141       141     2226.3    0.469       2.5
   phase_detector  other                  40        54      351.4    0.074       1.0
   phase_detector  total                 227       289     3706.8    0.781       8.0

The slice total (161 cells, 2,629 um2 of 523,032 um2) is the hold stage's own count in run slice_hold_1. The first
count there, by the first load behind each cell, gave 22 cells to the SRAM pins. Traced to the endpoints, 54 cells
reach an SRAM pin, since many stand in chains of two or three in front of the table SRAM's ``B_DIN`` pins, and some
of them also reach registers beside the SRAM pins.

No top database with hold cells exists yet. The trial top was made in ``build/checks_work`` by a throwaway script
from ``build/phase_detector/place.odb``: one ``sg13g2_dlygate4sd3_1`` named ``loop_pad_N`` in front of each of the
133 loop-port outputs, then ``repair_timing -hold`` with ideal clocks, its 94 cells renamed ``hold_N``. It serves
only to run the top's branches of the script (slice pins, capture SRAMs, loop port).

The routed slice (``build/phase_slice/final.odb`` of 00:27 UTC, copied to ``build/checks_work/dev/slice_final``)::

   phase_slice     SRAM pins              58        53      657.5    0.125       1.5
   phase_slice     scan                   90        90     1469.7    0.278       1.5
   phase_slice     ADC capture            71        33     1159.4    0.220       0.5
   phase_slice     other                  99       101     1351.0    0.256       1.0
   phase_slice     total                 284       277     4637.6    0.878       8.0
   phase_slice     standard cells      37377             528023.1  100.000

Its 284 cells are 161 ``hold_``, 119 ``hold_shift_`` and 4 ``hold_route_``. Of the 71 cells with an ADC capture
share, 56 are ``hold_shift_`` cells in front of the ``u_capture`` registers fed from the ``adc_*`` ports. In 34
cells an SRAM pin shares the cell with a register (for example the table SRAM's ``A_ADDR[7]`` with
``u_cordic.amplitude[15]``). No level has a clk_fab crossing
cell yet. The crossing rule was checked by hand on the trial top, where the D pins of ``u_register_bridge`` registers
on clk_dsp show both clk_dsp and clk_fab startpoints.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - default databases, which do not exist yet
     - ``hold table phase_slice: cannot read database build/checks_work/phase_slice/final.odb``, the same for the
       top, make fails
   * - copy of the slice's ``hold.odb`` with ``hold_7``'s output disconnected
     - first passed, see below; after the fix ``hold table phase_slice: hold_7 reaches no timing endpoint``, exit 1
   * - slice ``hold.odb`` with ``HOLD_BUDGET=0.4``
     - ``hold table phase_slice: hold cells 0.503% of standard-cell area, budget 0.4%``, exit 1

The disconnected cell first passed because the timer takes an output that drives nothing as its own endpoint, so
``get_fanout`` returned ``hold_7/X``. The script now counts only input pins and ports as endpoints.

Routed levels
-------------

``make hold-table`` on the final slice (slice_route_2) and the first routed top (top_eco_3)::

   phase_slice     total                 374       376     6107.3    1.149       8.0
   phase_detector  clk_fab crossings       7       343      105.3    0.023       1.0
   phase_detector  SRAM pins             140       140     1715.7    0.370       1.5
   phase_detector  scan                  178       147     2811.8    0.606       1.0
   phase_detector  loop port             310       144     3859.1    0.832       2.5
   phase_detector  other                 112       462     1407.6    0.303       1.0
   phase_detector  total                 672      1229     9899.4    2.134       8.0
   phase_detector  standard cells      31472             463971.1  100.000

Both levels stay under 8%. The top's hold was repaired against the slice's Liberty views. Flat timing of the
routed levels misses hold by up to 17 ps in both modes (``runs/flat_timing.rst``), so a few more cells may follow.

On the third routed top (top_eco_5), from its ``final.odb``::

   phase_detector  clk_fab crossings       5       343       71.9    0.015       1.0
   phase_detector  SRAM pins             141       135     1673.4    0.355       1.5
   phase_detector  scan                  166       133     2567.3    0.544       1.0
   phase_detector  loop port             311       146     3681.4    0.780       2.5
   phase_detector  ADC capture             0         0        0.0    0.000
   phase_detector  other                 132       446     1678.4    0.356       1.0
   phase_detector  total                 671      1198     9672.6    2.049       8.0
   phase_detector  standard cells      31858             471950.8  100.000

Flat timing of these levels misses hold by up to 69 ps at the fast corner in both modes.

On the fourth routed top (top_eco_6) the top's total is 636 cells and 9,130.1 um2, 1.933% of its standard-cell
area (loop port 0.783%, scan 0.499%, SRAM pins 0.360%, other 0.275%, clk_fab crossings 0.017%). Flat timing of
those levels misses hold by up to 55 ps.

On the routed lane top (run top_lanes_route_9, commit fe1a5ee with the ECO of the commit after it), from its
``final.odb``, beside the routed slice (slice_route_2)::

   phase_slice     clk_fab crossings       0         0        0.0    0.000          
   phase_slice     SRAM pins             105        93     1049.2    0.197       1.5
   phase_slice     scan                  107       107     1681.9    0.316       1.5
   phase_slice     loop port               0         0        0.0    0.000          
   phase_slice     ADC capture            71        33     1159.4    0.218       0.5
   phase_slice     other                 176       143     2216.7    0.417       1.0
   phase_slice     total                 374       376     6107.3    1.149       8.0
   phase_slice     standard cells      37734             531648.2  100.000          
   phase_detector  clk_fab crossings      98        54     1600.3    0.256       1.0
   phase_detector  SRAM pins             143       143     2272.1    0.364       1.5
   phase_detector  scan                  365       353     5621.7    0.900       1.0
   phase_detector  loop port             606       138     6858.4    1.098       2.5
   phase_detector  ADC capture             0         0        0.0    0.000          
   phase_detector  other                 153       178     2263.2    0.362       1.0
   phase_detector  total                1323       866    18615.7    2.980       8.0
   phase_detector  standard cells      41160             624730.6  100.000          

The lane top's total is 2.980% of its standard-cell area against 8%, every cause under its planned share. Its loop
port's share (1.098%) holds the padding of both window ends. The causes of the scan share (0.900% against 1.0%)
were not traced further.

Open
----

- The split rule and the cause order are our own choice. A cell in front of logic that fans out to many registers
  is shared among all of them, although only some may have needed the delay.
- Tracing uses the func constraints. Hold cells that pad only shift paths are traced through the same netlist, so
  their endpoints are found, but the clocks of their startpoints are the func clocks.

On run top_lanes_route_17 (commit 6684b0d), ``make hold-table`` gave 2.763% at the top (1,251 cells, 16,776 um2:
loop port 1.159%, scan 0.872%, SRAM pins 0.381%, clk_fab crossings 0.267%, other 0.084%) and 1.149% in the slice.
