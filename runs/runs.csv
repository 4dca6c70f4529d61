run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
sram_trial_r90,sram_trial,drc,,,,,1033,93181
sram_trial_r0,sram_trial,drc,,,,,1033,93181
slice_place_1,phase_slice,place,-0.518,-71.41,-0.160,7.83%,,508036
slice_place_2,phase_slice,place,-0.448,-1.46,-0.283,7.47%,,500455
top_place_1,phase_detector,pdn (PDN-0179),,,,,,
top_place_2,phase_detector,pdn (PSM-0069),,,,,,
top_place_3,phase_detector,global placement (DPL-0036),,,,80.95%,,
top_place_4,phase_detector,global placement (DPL-0036),,,,,,
top_place_5,phase_detector,place,-4.447,-455.35,-3.530,,,471047
top_place_6,phase_detector,place,-5.552,-386.89,-0.186,,,470744
top_place_7,phase_detector,place,-2.941,-88.14,-0.179,,,
slice_place_3,phase_slice,place,0.075,0.00,-0.235,,,494629
top_place_8,phase_detector,place,-3.172,-73.88,-0.189,,,438798
slice_place_4,phase_slice,place,-0.925,-18.27,-0.238,,,493934
top_place_9,phase_detector,place,-1.867,-41.41,-0.185,,,419821
top_place_10,phase_detector,detailed placement (DPL-0036),,,,,,
top_place_11,phase_detector,detailed placement (DPL-0036),,,,,,
top_place_12,phase_detector,place,-0.150,-0.15,-0.177,,,421596
slice_cts_1,phase_slice,cts (clock limits missed),-0.017,-0.02,-0.218,,,517692
slice_cts_2,phase_slice,cts,0.001,0.00,-0.248,,,515941
slice_cts_3,phase_slice,cts,0.055,0.00,-0.221,,,515983
slice_hold_1,phase_slice,hold,0.055,0.00,0.050,,,523032
slice_route_1,phase_slice,route,0.366,0.00,0.039,0,0,528660
handoff_views_1,phase_slice,views,0.434,0.00,0.029,,,
top_cts_1,phase_detector,cts,-0.593,-1.45,-0.275,,,444381
top_cts_2,phase_detector,cts,-0.499,-1.38,-0.379,,,450584
top_hold_1,phase_detector,hold,-0.480,-1.45,0.050,,,464641
slice_route_2,phase_slice,eco and sign-off PASS,0.326,0.00,0.038,0,0,531888
top_hold_2,phase_detector,hold (rebuilt in build/),-0.209,-0.65,0.050,,,460879
top_route_1,phase_detector,global route (overflow after 20 of 50 passes; stopped),,,,,,
top_route_2,phase_detector,global route (overflow 12010 after 10 passes; repair stopped),-2.951,-178.48,-0.946,12010,,460879
top_place_rd,phase_detector,place (routability-driven trial),-2.876,-39.72,-0.561,9954,,451492
top_route_3,phase_detector,detailed route (four passes a call; one antenna round),-3.608,-391.72,-0.182,12010,3875,
top_eco_3,phase_detector,ECO and GDS; sign-off run,-8.357,-846.79,0.017,,1392,463971
top_cts_3,phase_detector,cts (clock limits met in both modes),-0.209,-0.37,-0.470,,,447667
top_route_4,phase_detector,detailed route (first call 13 violations; call after the antenna round at 93 after 12 passes; not finished),-3.045,-95.03,-0.613,12034,,466939
top_route_5,phase_detector,detailed route (CUGR guides; 15 passes; no antenna round; routed extraction),-2.780,-393.33,-0.282,4995,4,466939
top_eco_5,phase_detector,ECO (diodes and sizing) and GDS; sign-off run,-1.279,-31.86,0.005,,89,481100
top_route_6,phase_detector,detailed route (obstructions beside wide slice shapes; CUGR; 15 passes; routed extraction),-3.323,-472.55,-0.005,7664,5,466939
top_eco_6,phase_detector,ECO (diodes and sizing) and GDS; sign-off run (routing DRC LVS pass),-1.731,-177.6,0.007,,0,481140
sdc_scope_2,phase_slice,sign-off timing group on a copy of the routed slice (crossing exceptions at their capturing pins),0.326,,0.038,,,
sdc_scope_3,phase_slice,place (CI flow; placed again with the new SDC),0.090,0.00,-0.202,,,496404
sdc_scope_3,phase_detector,place (CI flow on the slice of sdc_scope_3),0.110,0.00,-0.145,,,420977
handoff_views_2,phase_slice,views (antenna values; tables measured on the routed netlist) and hand-off read-back,0.151,0.00,0.014,,,
top_cts_4,phase_detector,cts (present RTL and floorplan; placed slice views),-0.215,-0.21,-0.304,,,449443
top_pad_1,phase_detector,loop padding sized from both corners (output window: hold +0.045 ns; setup -0.020 ns at 3 outputs),-0.215,-0.65,-0.304,,,456899
top_hold_3,phase_detector,hold after top_pad_1 (make loop-window-placed: 3 outputs short at the setup end),-0.301,-1.30,0.049,,,466515
top_pad_2,phase_detector,loop padding on held sites (output window: hold +0.031 ns; setup +0.007 ns),-0.489,-2.15,-0.304,,,457142
top_hold_4,phase_detector,hold after top_pad_2 (make loop-window-placed passes),-0.514,-6.22,0.049,,,466782
top_lanes_synth,phase_detector,synth,,,,,,504610
top_lanes_place_1,phase_detector,place (RTL a83561d; flow before the lanes; crossing check fails),0.110,0.00,-0.145,,,420977
top_lanes_place_2,phase_detector,place (first lanes RTL; flow before the lanes),-4.832,-451.73,-0.143,,,643880
top_lanes_place_3,phase_detector,place (first lanes RTL; register strips fenced),-6.513,-1064.30,-0.142,,,688398
top_lanes_place_4,phase_detector,global placement (GPL-0307) then legalization (DPL-0036),,,,,,
top_lanes_place_5,phase_detector,place (lanes RTL; whole lanes fenced with gaps),-7.738,-4748.21,-0.147,,,612890
top_lanes_place_6,phase_detector,place (lanes RTL; flow before the lanes),-1.843,-78.95,-0.134,,,580104
top_lanes_place_7,phase_detector,place (lanes RTL; whole lanes fenced and abutting),-7.501,-4086.37,-0.146,,,611063
top_lanes_place_8,phase_detector,place (lanes RTL; centre and loop port fenced),-2.478,-342.56,-0.145,,,608700
top_lanes_place_9,phase_detector,place (lanes RTL; centre and loop port fenced; timing-driven repair cells kept),-2.371,-139.26,-0.143,,,613015
top_lanes_cts_1,phase_detector,cts (lane RTL and floorplan; placed slice views),-9.190,-6992.66,-0.269,,,667574
top_lanes_pad_1,phase_detector,loop padding on held sites (output window: hold +0.037 ns; setup -0.006 ns at 2 outputs),-12.075,-7225.10,-0.269,,,675135
top_lanes_hold_1,phase_detector,hold after top_lanes_pad_1 (make loop-window-placed: 2 outputs short at the setup end),-11.770,-7809.29,0.028,,,682512
top_lanes_route_1,phase_detector,clock tree (lane RTL before pipelining; stopped in loop-port padding),-7.731,-504.08,-0.334,,,656292
top_lanes_route_2,phase_detector,global route (CUGR overflow; detailed route stopped by hand),-5.278,-536.83,-0.291,12277,,658985
top_lanes_route_3,phase_detector,global route (CUGR overflow; stage stopped before detailed routing),-3.545,-274.26,-1.106,12837,,664738
top_lanes_route_4,phase_detector,global route (station fences trial; CUGR overflow; not adopted),-2.586,-450.74,-0.571,12862,,663428
top_lanes_route_5,phase_detector,global route (stations' bus copies kept apart; ties shared; scan_en tree; pins ordered after placement; CUGR overflow),-0.693,-24.79,-0.227,862,,621292
top_lanes_route_6,phase_detector,global route (as 5; pins ordered again in the padding stage; CUGR overflow),-0.466,-10.83,-0.250,477,,621345
top_lanes_route_7,phase_detector,global route (stock engine; no overflow; rebuffer chain after the clock tree),-1.472,-11.17,-0.222,0,,622009
top_lanes_route_8,phase_detector,final (first routed lane top; ECO router left 77 violations),-1.016,-8.79,0.019,0,77,621740
top_lanes_route_9,phase_detector,final (margin 0.7 ns; ECO router clean in 10 passes),-1.207,-17.33,0.020,0,0,622793
top_lanes_route_10,phase_detector,final (engines mapped apart; ECO antenna rounds),0.031,0.00,0.009,0,0,619229
top_lanes_route_11,phase_detector,final (as 10; skew trim keeps the fanout limit),-0.100,-0.10,0.008,0,0,619182
top_lanes_route_12,phase_detector,final (sequencer registers gated),-0.501,-1.39,0.014,0,0,605001
top_lanes_route_13,phase_detector,groute (differences mapped apart; stopped below -0.375 ns),-0.785,-11.51,-0.170,0,,605803
top_lanes_route_14,phase_detector,final (run 12 repeated; ECO with swaps and buffers),-0.322,-2.04,0.013,0,0,605173
top_lanes_route_15,phase_detector,final (ECO of 14 freeing fewer cells),-0.274,-1.09,0.018,0,0,605173
top_lanes_route_17,phase_detector,final (ECO of 14; SRAM antenna repeaters),-0.232,-0.88,0.018,0,0,605173
top_lanes_route_18,phase_detector,final (ECO of 14; useful skew bounded by both hold inputs),-0.220,-0.37,0.021,0,0,605173
top_lanes_route_19,phase_detector,final (ECO of 14; useful skew; SRAM drivers sized),-0.337,-0.63,0.022,0,0,605173
top_lanes_route_20,phase_detector,final (ECO of 14; useful skew; SRAM-net cells locked),-0.152,-0.15,0.020,0,0,605173
release_1_0,phase_detector,final (clean clone; c14f5bc then 7758371; equals run 20),-0.152,-0.15,0.020,0,0,605173
top_lanes_route_21,phase_detector,final (ECO of 14 in two rounds; padding sized again),0.045,0.00,0.021,0,0,607851
top_lanes_route_22,phase_detector,final (ECO of 14 in three rounds; padding swaps by measured cell delays),0.058,0.00,0.021,0,0,607813
release_1_1,phase_detector,final (clone of release 1.0; 775cd0d failed in the ECO then 1a4ccde; equals run 22),0.058,0.00,0.021,0,0,607813
handoff_views_3,both,views of release 1.1's final databases (constraints read without wrapped commands),,,,,,
top_lanes_route_23,phase_detector,final (ECO of 14 in three rounds; padding swaps timed on the extracted wires; our extraction),0.034,0.00,0.021,0,0,
top_lanes_route_24,phase_detector,final (as 23 and one padding cell moved up to 40 um; our extraction),0.022,0.00,0.021,0,0,
release_1_2,phase_detector,final (clone of release 1.1; top from floorplan at b5babba then ECO at 77e32e9; equals run 24),0.022,0.00,0.022,0,0,607996
top_utilization_1,phase_detector,place (top mapped for area; release 1.2 slice views),-4.110,-224.73,-0.632,,,534686
release_1_2_clean,both,final (one make signoff from an empty build folder at b2c02c6; equals release 1.2 byte for byte),0.022,0.00,0.022,0,0,607996
antenna_trial_4,phase_detector,final (release 1.2 layout and the antenna_repair stage; our extraction; stricter antenna deck 0 gates over 220),0.021,0.00,0.021,0,0,
release_1_3,both,final (one make signoff from an empty build folder at f8c8b8f; top_lanes_route_24 and the antenna_repair stage),0.021,0.00,0.022,0,0,608050
handoff_sdc_1,both,hand-off SDCs resolved per mode and corner; each within 1 ps of the committed SDC at every corner,,,,,,
clock_routed_1,both,clock reports on the final routed layouts of release 1.3 with extraction (slice skew 0.236 / 0.335 ns routed alone; 0.242 to 0.391 / 0.341 to 0.489 ns per slice instance flat; block 0.762 ns over all sinks; capture SRAM lead 0.398 ns),,,,,,
targets_1,both,block utilization at the floorplan 52.5% against 52% +- 2 (top region 65.0% as the plan's figure) on release 1.3,,,,,,
release_1_4,both,final (one make signoff from an empty build folder at 23dc1c4; release 1.3's layouts byte for byte; block utilization 52.5%; routed clock reports and hand-off SDC read-back pass),0.021,0.00,0.022,0,0,608050
eco1_route_1,phase_detector,ECO detailed route with every net's guides kept: the router began on the whole top; stopped,,,,,,
eco1_route_2,phase_detector,ECO detailed route with guides on the touched nets alone: 117 violations after eleven passes; stopped,,,,,,
eco1_route_3,phase_detector,ECO route with old nets across new cells released: 15 violations against held clock wires,,,,,,
eco1_route_4,phase_detector,ECO route with new cells off held wires: routed clean; extracted setup -2.669 ns from one reset net reused in every lane,-2.669,-881.47,0.013,,0,
eco1_route_7,phase_detector,ECO route with nearest copies and diodes on filler: 3 violations left on nets with loads 500 to 710 um away,,,,,3,
eco1_route_8,phase_detector,ECO route with gates aimed at their copies: clean but 52 untouched nets lost their wires to the incremental global route,,,,,0,
eco1_route_10,phase_detector,ECO route with diode nets in their own guides: held nets kept; every new net unrouted (incremental global route gave no guides),,,,,0,
eco1_route_12,phase_detector,ECO final (full global route for guides; isolation buffers): SIGNOFF FAIL on setup/fanout/site/NW.b/nets goal; equiv gatesim frozen LVS pass,-1.806,-2.974,0.050,0,1,609970
eco1_route_13,phase_detector,ECO route with copies under the fanout limit and site-aligned spans: one Metal2 short left; held nets kept; not signed off,-1.779,-4.16,0.019,,1,
top15_route_1,phase_detector,final (release 1.5 top: new run of the top's flow on the patched netlist); sign-off passes but for stale pending rows; SRAM lead 0.455 ns and flat loop-port arrival 3.653 ns miss,0.259,0.00,0.050,0,0,614560
top15_route_2,phase_detector,stopped in hold repair (SRAM taps aimed at their driving flops only),,,,,,
top15_route_3,phase_detector,final (SRAM taps at their driving flops; loop-port clock floor 4.08 ns); SIGNOFF PASS; flat loop-port arrival 3.649 ns at one register,0.235,0.00,0.052,0,0,615909
top15_route_4,phase_detector,stopped at the first global route (loop-port clock floor 4.20 ns: 237 clock buffers),-2.565,-38.04,-0.391,,,614370
top15_route_5,phase_detector,final (run 3 through routing; first ECO round moves 67 loop-port registers under 3.75 ns behind 14 clock buffers); SIGNOFF PASS; flat loop-port arrival 3.771 to 3.918 ns,0.182,0.00,0.052,0,0,616063
top15_route_6,phase_detector,final (run 5 through the ECO rounds; antenna stage with release 1.5's own pin lists: 4 diodes and 8 repeaters); SIGNOFF PASS; stricter antenna deck 0 gates over 220,0.185,0.00,0.052,0,0,616103
