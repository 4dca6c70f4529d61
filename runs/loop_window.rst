Loop-port window
================

Sign-off times the loop port against the mean clock arrival at our registers. The controller's budgets are quoted
from its own registers at 4.0 ns, and ours may see clk_dsp anywhere from 3.7 to 4.3 ns, so ``make loop-window``
checks both ends of that window, as the specification's loop-port timing window asks:

.. list-table::
   :header-rows: 1

   * - check
     - loop-port registers
     - corner
   * - output setup
     - late, 4.3 ns
     - slow
   * - input setup
     - early, 3.7 ns
     - slow
   * - output hold
     - early, 3.7 ns
     - fast
   * - input hold
     - late, 4.3 ns
     - fast

``scripts/loop_window.tcl`` runs in OpenROAD on the top's database, one corner a session, with the func
constraints and propagated clocks. The database defaults to ``$(TOP)/final.odb`` and its SPEF to sign-off's
``parasitics/CORNER.spef`` of the top. ``LOOP_WINDOW_PARASITICS=`` (empty) estimates from placement instead.

Method
------

A clock shift on the loop-port registers alone cannot be set on a propagated tree, so each path's reported slack is
moved. The SDC counts the port delays from a reference register R near the mean arrival (``at_mean_arrival``).
With A the clock arrival at the path's loop-port register, the reported slack holds the real offset A - R, and the
window replaces it by the worst offset of 0.3 ns:

- output setup and input hold: window slack = slack - 0.3 + (A - R),
- output hold and input setup: window slack = slack - 0.3 - (A - R).

A is taken from the launching register's clock pin for outputs and from the path's capture clock for inputs, and R
from the output delay's clock arrival or from the reference register, each on the side that the path used. The two
cancel against the reported slack, so the window slack rests on the data path alone (with its OCV). For a database
without a tree, ``LOOP_WINDOW_IDEAL_LATENCY`` leaves the clocks ideal with that latency, and
``LOOP_WINDOW_REGISTER_LATENCY`` sets another latency on the 152 loop-port registers alone.

The script fails on a database or SPEF it cannot read, a check without timed paths, an output not driven by one
register, and any path whose window slack is negative. Every such path is printed.

Runs
----

The top has no clock tree or hold stage yet, so we ran on ``build/phase_detector/place.odb`` (copied to
``build/checks_work/dev``) with ideal clocks at 4.0 ns and placement parasitics::

   make loop-window BUILD=build/checks_work SLICE_VIEWS=build/phase_slice/views \
     LOOP_WINDOW_DB=build/checks_work/dev/phase_detector_place.odb LOOP_WINDOW_PARASITICS= LOOP_WINDOW_IDEAL_LATENCY=4.0

   loop window slow output setup: 133 paths, worst -0.100 ns at loop_phase[12] (reported 0.200 ns, ...)
   loop window slow input setup: 19 paths, worst 1.292 ns at u_loop_port.transfer_phase[3]$_SDFF_PN0_/D (reported 1.592 ns, ...)
   loop window fast output hold: 133 paths, worst -0.486 ns at loop_valid[1] (reported -0.186 ns, ...)
   loop window fast input hold: 19 paths, worst 0.097 ns at u_loop_port.transfer_phase[5]$_SDFF_PN0_/D (reported 0.397 ns, ...)

Six outputs fail output setup and 69 fail output hold, so the make fails. The hold result is the case of design
review finding R9: the placed top has no output padding yet. The setup result is new. The output path of
``loop_phase[5]`` at the slow corner takes 0.40 ns from clock to Q and 1.68 ns through the four buffers that
placement repair put between the register and the pin (``place17527``, ``place17526``, ``place17525``,
``wire2668``). That uses up the 2.075 ns that the floorplan note leaves for output setup with the registers late,
before any padding.

The same run with ``LOOP_WINDOW_REGISTER_LATENCY=4.2`` moves every reported slack by 0.2 ns (output setup 0.200 to
0.000 ns, output hold -0.186 to +0.014 ns, input setup 1.592 to 1.792 ns, input hold 0.397 to 0.197 ns) and leaves
every window slack as it was, which checks the arithmetic.

On the trial top of the hold table record (one ``sg13g2_dlygate4sd3_1`` in front of each output, then hold repair
with ideal clocks):

.. list-table::
   :header-rows: 1

   * - check
     - placed top (ns)
     - trial with one delay cell per output (ns)
   * - output setup, slow
     - -0.100
     - -0.844
   * - input setup, slow
     - +1.292
     - +1.292
   * - output hold, fast
     - -0.486
     - -0.240
   * - input hold, fast
     - +0.097
     - +0.097

A session with propagated clocks on the placed top (no tree, so the figures mean nothing) ran through and found the
reference register that the SDC chose. A run on the default ``final.odb``, which does not exist yet, failed with
``loop window slow: cannot read database build/checks_work/phase_detector/final.odb`` and the same at the fast corner.

Open
----

- This section was written before any routed top existed; the routed runs follow below.
- On the placed top the output path already misses the late end by 0.1 ns with no padding. One
  ``sg13g2_dlygate4sd3_1`` per output costs about 0.74 ns of setup at the slow corner and gains 0.25 ns of hold at
  the fast corner. Padding and output setup cannot both be met with the present output path.

Routed top (run top_eco_5)
--------------------------

``make loop-window`` on the third routed top, with sign-off's SPEF of each corner::

   loop window slow output setup: 133 paths, worst -0.343 ns at loop_phase[0] (reported 0.029 ns, register
        u_loop_port.loop_phase[0]$_SDFFE_PN0P_ -0.072 ns from the reference)
   loop window slow input setup: 19 paths, worst 0.841 ns at u_loop_port.transfer_phase[9]$_SDFF_PN0_/D
   loop window fast output hold: 133 paths, worst -0.246 ns at loop_phase[12] (reported 0.077 ns, register
        u_loop_port.loop_phase[12]$_SDFFE_PN0P_ +0.023 ns from the reference)
   loop window fast input hold: 19 paths, worst 0.152 ns at u_loop_port.transfer_phase[2]$_SDFF_PN0_/D

16 of the 133 outputs miss the late end (by up to 0.343 ns) and 80 miss the early end (by up to 0.246 ns). On the
first routed top (top_eco_3) the figures were 59 outputs by up to 2.273 ns and 49 by up to 0.109 ns. The late end
improved with the top's setup; the early end is worse, and the paths behind its misses were not read. The delay
cells' trade of setup for hold (above) still bars meeting both ends for every output.

Routed top (run top_eco_6)
--------------------------

On the fourth routed top 14 outputs miss the late end, by up to 0.354 ns (``loop_amplitude[11]``), and 81 the
early end, by up to 0.229 ns (``loop_amplitude[25]``); the inputs meet both ends (0.707 ns and 0.153 ns).
