Stricter antenna deck on release 1.2
====================================

Sign-off's antenna check and the flow's ``check_antennas`` count a driver's diffusion as protection for a gate even
where only a higher metal joins the two, so a gate that the lower metals reach first can be charged without
protection while they are etched. We ran the kit's antenna deck, edited at run time into a stricter copy that
counts a driver's diffusion or a diode only on the metals that join it to the gate so far (the substitutions in the
stricter antenna section of ``runs/top_route.rst``), on the GDS of both levels of release 1.2 (layout
top_lanes_route_24 and the slice of slice_route_2). The copy is not part
of the flow or of ``make``. The ratio that may stand against the rule's 200 is 220 (the deck's cumulative ratio
over Metal1 to the given layer).

.. code-block:: text

   klayout -b -r strict.drc -rd input=build/phase_detector/final.gds -rd topcell=phase_detector -rd report=...
   phase_slice      7 min, 2.1 GB, 28 markers on 3 gates
   phase_detector  20 min, 3.5 GB, 106 markers on 11 gates (22 gate polygons, each marker once for each layer)

Gates over the rule, each with its largest cumulative ratio, and the pin behind it. A gate inside an SRAM is matched
to the SRAM pin nearest to it in x, which is a guess (the deck's report names no net):

.. list-table::
   :header-rows: 1

   * - gate
     - ratio
     - cell
     - pin and net
   * - x 475.25, y 1717.6 um
     - 279.7
     - lane 0's capture SRAM
     - ``A_ADDR[2]`` (nearest pin, 0.04 um off)
   * - x 3487.85, y 1455.9 um
     - 271.7
     - ``sg13g2_inv_1`` beside slice 3's north edge
     - ``A`` on ``result_phase[55]``, driven by slice 3's ``result_phase[7]``
   * - x 3204.05, y 1713.4 um
     - 262.3
     - lane 3's capture SRAM
     - ``A_ADDR[2]`` (nearest pin, 0.04 um off)
   * - x 1360.88, y 1713.4 um
     - 256.0
     - lane 1's capture SRAM
     - ``A_ADDR[5]`` (nearest pin, 2.5 um off)
   * - x 451.28, y 1713.4 um
     - 242.4
     - lane 0's capture SRAM
     - ``A_ADDR[5]`` (nearest pin, 2.5 um off)
   * - x 3192.83, y 1696.6 um
     - 239.7
     - lane 3's capture SRAM
     - ``A_CLK`` or ``A_BIST_MEN`` (0.5 um off either way)
   * - x 1081.61, y 1459.8 um
     - 224.3
     - lane 0's station register ``bus_wdata[17]``, placed in lane 1
     - ``D`` or ``SCD`` (``bus_wdata[49]``, ``bus_wdata[28]``)
   * - slice, x 90.5, y 688.5 um
     - 212.0
     - inside the history SRAM
     - 
   * - slice, x 115.7, y 653.8 um
     - 209.1
     - inside the history SRAM
     - 
   * - slice, x 115.7, y 870.3 um
     - 204.9
     - inside the history SRAM
     - 
   * - x 1326.78, y 1433.4 um
     - 204.7
     - inside slice 1, behind a north pin
     - 

The slice's three gates stand within 220 in its own GDS and in the top's. Seven gates of the top are over 220, five
of them behind capture SRAM pins on port A's address and control, one behind a slice output and one at a lane
register that stands in the next lane. Against the routed tops of the first plan (155 gates over 200, 121 over 220,
the worst at 3,191 on run top_eco_5) the slice LEF's antenna areas and the repeaters at placement have removed most
of them, but not these.

Diodes on the routed top, two trials
------------------------------------

Each trial read release 1.2's ``final.odb`` in a scratch build, put one ``sg13g2_antennanp`` on the net of each
listed pin, legalized the diodes alone (every other cell locked), destroyed the wires of their nets, and routed
them again (incremental global route, then ``detailed_route`` with 19 passes at most, 4 threads, 8 minutes). The
deck then ran on the new GDS.

.. list-table::
   :header-rows: 1

   * - gate (ratio)
     - trial 1
     - trial 2
     - after
   * - slice 3 output into ``sg13g2_inv_1`` (271.7)
     - ``A``
     - ``A``
     - cleared
   * - lane 0's station register (224.3)
     - ``D`` and ``SCD``
     - ``D`` and ``SCD``
     - cleared
   * - lane 0's SRAM at x 451.28 (242.4)
     - ``A_ADDR[5]``
     - ``A_ADDR[5]``
     - cleared
   * - lane 1's SRAM at x 1360.88 (256.0)
     - ``A_ADDR[5]``
     - ``A_ADDR[5]``
     - cleared
   * - lane 0's SRAM at x 475.25 (279.7)
     - ``A_ADDR[2]``
     - ``A_ADDR[7]``
     - unchanged
   * - lane 3's SRAM at x 3204.05 (262.3)
     - ``A_ADDR[2]``
     - ``A_ADDR[7]``
     - unchanged
   * - lane 3's SRAM at x 3192.83 (239.7)
     - ``A_CLK``, ``A_MEN``
     - ``A_ADDR[0]``, ``A_ADDR[1]``
     - unchanged

The routed top's own check found no antenna violation after either trial, and the first trial's extraction read
setup +0.021 ns and hold +0.021 ns against +0.022 and +0.021 ns on the release layout.

To name the SRAM gates, the kit's SRAM layout was extracted in KLayout from GatPoly to Metal3 and each gate probed:
the gate at x 376.85 um from the macro's origin belongs to ``A_ADDR<7>``, the one at 352.94 um to ``A_ADDR<5>`` and
the one at 365.70 um to ``A_ADDR<0>``, each over 9 to 16 um2 of the macro's own Metal2. So trial 2 had the right
pins for all three, and its diodes still did not clear them. The deck's ratios show why. Up to Metal3 the lane 0
gate reads 96.9 on Metal2 and 181.9 on Metal3, and nothing above, since its driver joins the net once Metal4 is
made. The pin's net reaches the gate over the macro's Metal2 and about 220 um of the top's Metal3. A diode cannot
stand within the SRAM's halo, so it landed 50 to 100 um south of the pin. On these three nets the ratios stayed
exactly as before, so their diodes joined the gate only from Metal4 up, as the driver does. 
A third trial kept the five diodes that had cleared a gate and gave each of lane 0's ``A_ADDR[7]``, lane 3's
``A_ADDR[7]`` and lane 3's ``A_ADDR[0]`` a ``sg13g2_buf_2`` of its own, which takes the pin onto a short net (the
remedy that the ECO already uses for SRAM pins that OpenROAD's check lists). The buffers landed 70 to 86 um south
of the pins, the routed top's check found no violation, and the deck left one gate over 220: lane 3's at x
3204.05 um, unchanged at 262.3. Its position inside the macro differs from lane 0's gate by 4 um in y, and the
SRAM layout puts it on ``A_ADDR<6>``, which had no buffer. The three gates inside SRAMs therefore need a repeater
on lane 0's ``A_ADDR[7]`` and lane 3's ``A_ADDR[0]`` (both cleared in trial 3) and on lane 3's ``A_ADDR[6]`` (not
tried). The timing of trial 3's layout was not extracted.

.. list-table::
   :header-rows: 1

   * - gates over 220 in the top's GDS
     - count
     - worst
   * - release 1.2
     - 7
     - 279.7
   * - trial 1 (nine diodes)
     - 3
     - 279.7
   * - trial 2 (nine diodes)
     - 3
     - 279.7
   * - trial 3 (five diodes, three repeaters)
     - 1
     - 262.3
   * - trial 4 (five diodes, three repeaters on the traced pins)
     - 0
     - 212.0 (within 220)

Trial 4 ran the top's new last stage, ``flow/phase_detector/antenna_repair.tcl``, on release 1.2's routed layout
(4 threads): diodes on the five pins that had cleared a gate, and repeaters in front of lane 0's ``A_ADDR[7]`` and
lane 3's ``A_ADDR[0]`` and ``A_ADDR[6]``. The routed top's check found no violation, our extraction read setup
+0.021 ns and hold +0.021 ns, and the deck found no gate over 220 in the top. What it still lists stands within
220: the slice's three gates inside its history SRAM (212.0, 209.1, 204.9) and one gate inside slice 1 behind a
north pin (204.7).

.. list-table::
   :header-rows: 1

   * - trial 4
     - count
     - worst
   * - gates over 220 in the top's GDS
     - 0
     -
   * - gates over 200, all within 220
     - 4
     - 212.0

Release 1.5
-----------

Release 1.5's top is a new layout (``runs/top15_route.rst``), so the deck ran again, on the GDS of runs
top15_route_5 and top15_route_6 (``klayout -b -r strict.drc``, 31 min and 3.6 GB each). The gates are listed by
``scripts/antenna_gates.py``, which merges the polygons of one gate, keeps the largest cumulative ratio, and names
the pin behind a gate inside a capture SRAM by probing the kit's SRAM layout in KLayout, connected from GatPoly to
Metal3. The same probe, at the positions of release 1.2's gates given above (its report is not kept), gave the pins
found then: lane 0's ``A_ADDR[7]`` at x 475.25 um and ``A_ADDR[5]`` at 451.28 um, lane 3's ``A_ADDR[6]`` at
3204.05, 1713.4 um.

Run 5 still carried the antenna stage's lists of release 1.4's layout, and five gates stood over 220:

.. code-block:: text

   gate x 448.22 y 1713.38 ratio 265.1 u_lane0.u_capture_buffer.u_sram.u_macro pin B_ADDR[5]
   gate x 3204.05 y 1717.62 ratio 261.0 u_lane3.u_capture_buffer.u_sram.u_macro pin A_ADDR[7]
   gate x 3192.83 y 1704.98 ratio 255.7 u_lane3.u_capture_buffer.u_sram.u_macro pin A_ADDR[1]
   gate x 435.47 y 1704.98 ratio 240.1 u_lane0.u_capture_buffer.u_sram.u_macro pin B_ADDR[1]
   gate x 1315.74 y 1338.72 ratio 221.9 outside every SRAM
   ...
   14 gates, 5 over 220

The fifth stands inside slice 1, at the ``sg13g2_buf_1`` (``fanout2494`` in the slice) behind the slice input
``cfg_address[5]``, found in the slice's database at the gate's position less the slice's origin. Release 1.5's
antenna settings (``flow/phase_detector/antenna_release15.tcl``) give each of the five pins a repeater and a short
net. In run 6 the deck found none over 220:

.. list-table::
   :header-rows: 1

   * - release 1.5's top
     - gates over 220
     - gates over 200
     - worst
   * - run top15_route_5 (release 1.4's lists)
     - 5
     - 14
     - 265.1
   * - run top15_route_6 (its own lists)
     - 0
     - 9
     - 213.5 (inside slice 1, behind a north pin)

