Clock-domain crossings
======================

Each slice has two unrelated clocks, clk_adc and clk_dsp, joined by the capture FIFO and by the slice's reset
synchronizers. The top adds clk_fab, which is divided from clk_dsp's source and edge-aligned with it, so the two are
declared related and the register bridge between them is left to timing. Every reset pin is asynchronous. The
sign-off check ``crossings`` searches the final netlist in each mode for paths between domains and holds each one to
the scheme that its ``[[crossing]]`` entry names. The entries stand under ``# CROSSINGS`` in
``signoff/phase_slice.toml`` and ``signoff/phase_detector.toml``.

Run
---

No routed database existed yet, so we ran the check on uncommitted copies of both configurations in
``build/xing_work``, whose ``[files] odb`` pointed at copies of the slice after hold repair (``hold.odb`` of
23:25) and of the placed top (``place.odb`` of 23:22, with the four-row south strip). The entries name registers by
their names from synthesis, which routing keeps, so we expect them to hold on ``final.odb`` too::

   signoff run build/xing_work/phase_slice.toml --only crossings -j 4 --out build/xing_work/slice
   signoff run build/xing_work/phase_detector.toml --only crossings -j 4 --out build/xing_work/top

With no entries the slice gave::

   fail unlisted/func: 239 crossings with no [[crossing]] entry: rst_adc_n (asynchronous) to
     u_reset.u_adc_release.stage2 (clk_adc), rst_adc_n (asynchronous) to u_reset.u_dsp_hold.stage1 (clk_dsp),
     rst_dsp_n (clk_dsp) to u_reset.u_adc_release.stage2 (clk_adc) and 6 more

and the top::

   fail unlisted/func: 10 crossings with no [[crossing]] entry: rst_adc0_n (asynchronous) to u_slice0.rst_adc_n
     (clk_adc0+clk_dsp), ...
   note: crossings inside phase_slice, which takes unrelated clocks, are not seen

With the entries both pass::

   PASS  crossings    9 of 9 items passed, 10 s     (slice, figure crossings=239)
   PASS  crossings    6 of 6 items passed, 11 s     (top, figure crossings=10)
   note: mode shift only shifts scan chains, and was not searched

Once the flow had written the routed slice (``build/phase_slice/final.odb`` of 01:25), the committed slice
configuration ran on a copy of it with the same result::

   PASS  crossings    9 of 9 items passed, 15 s     (slice final.odb, figure crossings=239)

Slice entries
-------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
   * - ``u_fifo.write_gray`` (clk_adc)
     - ``u_fifo.u_write_pointer_sync`` (clk_dsp)
     - synchroniser
     - 4
   * - ``u_fifo.read_gray``, ``u_fifo.read_binary[3]`` (clk_dsp)
     - ``u_fifo.u_read_pointer_sync`` (clk_adc)
     - synchroniser
     - 4
   * - ``u_fifo.write_error`` (clk_adc)
     - ``u_fifo.u_error_sync`` (clk_dsp)
     - synchroniser
     - 1
   * - ``u_fifo.memory`` (clk_adc)
     - ``u_fifo.read_data`` (clk_dsp)
     - qualified
     - 224
   * - ``rst_adc_n``, ``rst_dsp_n``
     - clear pins of ``u_reset.u_adc_release`` (clk_adc)
     - reset, func only
     - 4
   * - ``rst_adc_n``
     - ``u_reset.u_dsp_hold.stage1`` (clk_dsp)
     - reset, func only
     - 1
   * - ``u_fifo.reader_running`` (clk_dsp)
     - ``u_fifo.u_running_sync`` (clk_adc)
     - reset, func only
     - 1

Synthesis keeps one flop for the top bit of the read pointer's Gray and binary counts, which are equal, so
``u_fifo.read_binary[3]`` feeds the read pointer's synchronizer in place of ``read_gray[3]``. The FIFO words are
qualified because the read register's enable (not empty) comes from the synchronized write pointer.
``reader_running`` is set by the first clk_dsp edge after the clk_dsp side leaves reset, and the check counts it
as a reset, since its only input is the reset. ``rst_dsp_n`` is a clk_dsp input of the slice, and its entry names
the clk_adc stages as ``to``, so that the slice's other rst_dsp_n paths stay timed as synchronous.

Top entries
-----------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
   * - ``rst_dsp_n``
     - ``u_reset_dsp.u_synchronizer.stage1``
     - reset, func only
     - 1
   * - ``rst_fab_n``
     - ``u_reset_fab.u_synchronizer.stage1``
     - reset, func only
     - 1
   * - ``rst_adc0_n`` to ``rst_adc3_n``
     - ``u_slice*.rst_adc_n``
     - other
     - 4
   * - ``u_reset_dsp.u_synchronizer.stage2``
     - ``u_slice*.rst_dsp_n``
     - other
     - 4

At the top the slice is a macro whose Liberty clocks ``rst_adc_n`` and ``rst_dsp_n`` by both clk_adcN and clk_dsp.
The synchronizers behind those pins are inside the slice, where the slice's own run holds them as reset chains, but
the top's check sees a macro pin and no flip-flop, so no verified scheme fits. Both entries are of the scheme
``other``, which the check takes on its reason and prints as not verified.

Test modes
----------

Every reset entry is limited to func mode, because ``test_mode`` bypasses each reset synchronizer so that the
tester holds the resets. Shift mode holds every reset pin at 1 and scan_en at 1, and the check does not search a
mode that only shifts, so no entry of its own is needed there.

Bad inputs
----------

Two edited copies of the slice configuration show that the entries are judged on the netlist's structure::

   stages = 3 on the write pointer entry:
   fail synchroniser/u_fifo.write_gray: ... stage 2 of 3 (u_fifo.u_write_pointer_sync.stage2[0]) must feed one
     flip-flop of its own clock and nothing else, and feeds u_fifo.read_binary[0], ...

   write pointer entry changed to the scheme other:
   fail qualified/u_fifo.memory: u_fifo.read_data[0] takes u_fifo.memory with no select, enable or clock gate
     that follows from a listed synchroniser out of clk_adc ...

Not checked
-----------

- The check reads structure only. Gray coding, pulse widths and the stability of the FIFO words are covered by the
  testbench's reset and FIFO runs, not here.
- The two ``other`` entries at the top rest on the slice's own run.
- The top was checked on its placed database only. It is to be repeated on the top's ``final.odb``.
