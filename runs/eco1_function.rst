ECO 1 configuration on the patched sources
==========================================

``signoff/phase_detector_eco1.toml`` copies the top's coverage exclusions, its unread input, its inserted scan
and its crossings. We checked each against the patched RTL and a netlist of it before the ECO's layout exists. The
entries needed no change. ``signoff validate`` reads the configuration and its limits without a complaint.

Coverage exclusions
-------------------

The ECO's bench fails at ``test=stopped_lane`` and ``test=table_mixed`` until its testbench patch exists, and
coverage does not run while a run fails. We therefore ran the coverage check once from a copy of the design
description that held the ten other runs, with the configuration otherwise as committed::

   signoff run build/trial/eco1_coverage.toml --only coverage -j 4 --out build/trial/coverage_eco1

It passed with lines at 98.82% and branches at 98.72%. Every exclusion matched the same number of points as on
release 1.4's RTL in CI, now out of 948 points where release 1.4 has 943:

.. list-table::
   :header-rows: 1

   * - module
     - excluded text
     - points left out
   * - ``cordic``
     - ``if (pulse_x < 21'sd0) begin``
     - 1
   * - ``slice_registers``
     - ``end else if (tap_selected) begin``
     - 2
   * - ``register_station``
     - ``end else if (settings_write) begin``
     - 2
   * - ``register_station``
     - ``default: begin``
     - 3
   * - ``register_centre``
     - ``default: begin``
     - 1
   * - ``engine_sequencer``
     - ``default: begin``
     - 5
   * - ``engine_arithmetic``
     - ``end else if (value_wide[16]) begin``
     - 2

The patch adds no state code and no case item, so the reasons still hold. The flag's own arm
``end else if (pass_end && chunk_written) begin`` was not reached by these ten runs and is the ECO bench's to
cover.

Unread input, scan and crossings
--------------------------------

These checks read a netlist from a database, so we placed the patched top's synthesized netlist as CI places the
top (floorplan, grid and placement scripts of the top, with the slice's placed views), in a scratch clone, and
pointed a copy of the configuration's ``odb`` at it. Release 1.4's top, placed by the same CI run, was checked
alongside with its own configuration.

.. list-table::
   :header-rows: 1

   * - check
     - patched top, placed
     - release 1.4's top, placed
   * - structure
     - PASS, 7 of 7, one listed unread input (``ahb_htrans[0]``)
     - PASS, 7 of 7, the same
   * - crossings
     - PASS, 6 of 6, clk_dsp and clk_fab left to timing as related clocks
     - PASS, 6 of 6, the same notes
   * - equiv, placed netlist against the patched synthesized one
     - PASS, 6 of 6, compared with ``scan_en`` and ``test_mode`` at 0 and the twenty ``scan_out`` bits left out
     - not run

The flag takes its clock and reset from the sequencer that already holds the pass count, so the ECO adds no
crossing. These runs are on a placed database. The ECO's final database will be checked by its own sign-off run.
