Stricter antenna deck on release 1.2
====================================

Sign-off's antenna check and the flow's ``check_antennas`` count a driver's diffusion as protection for a gate even
where only a higher metal joins the two, so a gate that the lower metals reach first can be charged without a
diode while they are etched. We ran the kit's antenna deck, edited at run time into a stricter copy that counts no
protection except a diode (the substitutions in the stricter antenna section of ``runs/top_route.rst``), on the
GDS of both levels of release 1.2 (layout top_lanes_route_24 and the slice of slice_route_2). The copy is not part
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
