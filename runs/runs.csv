run,date,commit,stage,cells,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,note
flow_try1_scan,2026-12-25,d3f3104+,place,76662,-0.504,-3.183,-0.020,,,886881,scan fixes: reset synchronizers and release tree kept out; tails with reset; heads without; scan-shift and reset-x pass on the placed netlist
flow_try1_cts,2026-12-25,9b44d56+,cts,76221,0.141,0.000,0.100,,,914443,first trunk to the centroid with one tree call: dsp_clk latency 4.79 to 9.27 ns (derated); two calls and a tap in the middle of the sinks: 3.98 to 4.56 ns
flow_try1_grt,2026-12-25,a57b385+,global route,76992,0.380,0.000,0.100,435,,928836,overflow 4841 with the tap in an array channel; 2694 with the tap moved south; 435 with soft blockages between the SRAMs
flow_try2_route,2026-12-25,3398f51+,final,92585,0.105,0.000,0.100,22,0,917401,LANES 40; edge space 20 um: overflow 38 then 22 (free tracks left); router clean; dsp_clk insertion 4.130 then 3.993 ns at ss with the trunk counted back from the tap
flow_46,2026-12-25,3a27795+,final,103291,0.161,0.000,0.090,1222,0,1039155,LANES 46; pass blockage one channel wider: overflow 2166 to 1222 (free tracks left); router clean; dsp_clk insertion 4.891 ns at ss over the 4.0 ns limit
flow_46_signoff,2026-12-25,b66f8a7+,final,105422,0.305,0.000,0.092,1216,0,1053743,design-wide slew limit and shift-mode ADC input timing: sign-off slack and electrical pass (setup 0.369 hold 0.084); trunk nets renamed; SRAM layout in the GDS; dsp_clk insertion 4.649 ns at ss over the 4.0 ns limit
flow_try4_gate_leaves,2026-12-25,21fd276+,cts,,,,,,,,own clkbuf_16 leaf buffers of up to 12 registers behind 147 clock gates with each gate moved to them: dsp_clk insertion 4.788 to 4.256 ns at ss right after the tree (placement wires; no derates); kept
flow_try4_sub_taps,2026-12-25,21fd276+,cts,,,,,,,,trunk carried on to 2 or 3 sub-taps from a weighted k-means of the tap's loads: 4.864 to 5.105 ns and skew 0.710 to 1.593 ns against 4.256 and 0.443; dropped
flow_try4_tree_options,2026-12-25,21fd276+,cts,,,,,,,,tree builder options (buffer distance; cluster size and diameter; buffer list; slew; skew; clones; non-default rule; leaf gates): 4.160 to 6.117 ns with 0.5 to 1.1 ns between neighbouring values; none kept
flow_try5_pass,2026-12-25,21fd276+,global route,,,,,686,,,region adjustments over the SRAM corner passes: overflow 686 to 2635 (adjustment 0) and 4554 (half the layer's); dropped
flow_try6_history_edge,2026-12-25,21fd276+,route,,,,,57,0,,history SRAM flush with the east core edge (MACRO_HISTORY_EDGE_SPACE 0): pass 144 to 164 um wide; overflow 686 to 57 at the first route and 44 after repair (free tracks left); router clean; kept
flow_46_leaves,2026-12-25,21fd276+,final,103570,0.445,0.000,0.104,686,0,1043218,leaf buffers behind the clock gates: dsp_clk insertion 4.176 ns at ss on the final layout (limit 4.0) and skew 0.482 ns; overflow 686 then 661 after repair (free tracks left); sign-off slack electrical parasitics routing antenna placement macros and grid pass (setup 0.539 hold 0.093); hand-off views written
flow_46_east_edge,2026-12-25,21fd276+,final,103354,0.091,0.000,0.092,57,0,1027877,leaf buffers behind the clock gates and the history SRAM at the east core edge: dsp_clk insertion 4.180 ns at ss on the final layout (limit 4.0) and skew 0.470 ns; overflow 57 then 44 after repair (free tracks left); sign-off slack electrical parasitics routing antenna placement macros and grid pass (setup 0.216 hold 0.082); hand-off views written
final_408c76c,2026-12-25,408c76c,signoff,103354,0.216,0.000,0.082,57,12,1027877,whole sign-off in both modes at every corner: every check passes but drc (12 npc.2) and record (written afterwards); dsp_clk insertion 4.180 ns at ss
clock_try1_lift,2026-12-25,46248bd+,cts,,,,,,,,trunk ended before the tap so that the tree's root served as its last repeater and gates with leaf buffers hung higher up the tree: dsp_clk 2.292 to 5.281 ns at ss after the tree (placement wires; no derates) against 4.006 to 4.257; dropped
clock_try2_own_tree,2026-12-25,46248bd+,cts,,,,,,,,own top-down tree of 1792 buffers (halving each group within a 1 mm wire budget) in place of the tree builder's: 3.517 to 7.605 ns; dropped
clock_try3_inverters,2026-12-25,46248bd+,cts,,,,,,,,inverters added to the tree builder's list then as trunk repeaters then as root then alone: 3.859 to 4.098; 3.748 to 3.991; 3.424 to 3.622; 3.174 to 3.407 ns; kept
flow_c5,2026-12-25,4f63554,final,103142,0.084,0.000,0.072,56,,1027012,inverter trunk and trees on the reference floorplan: dsp_clk insertion 3.151 ns at ss and skew 0.364 (project's clock check passes); overflow 56 then 52 after repair (free tracks left); router clean
grt_c6,2026-12-25,4f63554+,global route,,,,,19,,,met2 held back by 0.25 in place of 0.3: overflow 56 to 19 (11 after repair); step
flow_c8,2026-12-25,0759e2f,final,103194,0.127,0.000,0.084,4,,1026857,met2 held back by 0.2: overflow 56 to 4 (8 after repair; free tracks left); router clean; kept
grt_c9,2026-12-25,0759e2f+,global route,,,,,9,,,as flow_c8 with cells beside every SRAM side pin held to 50% density in global placement: overflow 9 (8 after repair) moved to the pass's mouth; dropped
grt_c10,2026-12-25,0759e2f+,global route,,,,,4,,,as flow_c8 with 200 rerouting rounds in place of 50: overflow unchanged at 4; dropped
grt_c11,2026-12-25,0759e2f+,global route,,,,,15,,,as flow_c8 with the history SRAM 30 um nearer the keep-out: overflow 15 (21 after repair); dropped
flow_drc,2026-12-25,ea60be0+,final,104250,0.126,0.000,0.098,43,0,1037183,and2_0 padded one site each side at every legalization like conb_1: npc.2 12 to 0 (sign-off drc; only the pending row fails); overflow 43 then 48 after repair (free tracks left); router clean; slack electrical parasitics routing antenna placement macros grid lvs pass (setup 0.201 hold 0.083)
stops_seed3,2026-12-25,88de252,bench,,,,,,,,stops run on the RTL in the simulator: 50 stop events within limits (acknowledge 11 dsp_clk / 3 cnv_clk cycles; service 37 dsp_clk / 12 cnv_clk cycles); no sample or tap mismatch; runs/stops.rst
mutant_interp,2026-12-25,116e323,proof,,,,,,,,mutant 110 (operand_valid stuck at 1) proved to change no output of tx_interp (control 16 s; datapath 2 s); stuck at 0 fails; equivalence tool undecided in 2 x 300 s; runs/mutant_interp.rst
signoff_98327f9,2026-12-25,98327f9,signoff,103458,0.240,0.000,0.079,4,0,1056839,make signoff from a clean clone: every part passed and the whole sign-off run (coverage and mutants in) gave SIGNOFF PASS with record against the renewed runs/signoff.csv; dsp_clk insertion 3.773 ns at ss and skew 0.365; overflow 4 then 8 after repair (free tracks left); router clean
release_1.0,2026-12-25,8079f86,signoff,103458,0.240,0.000,0.079,4,0,1056839,signoff run --release from a clean clone after make layout and make handoff: SIGNOFF PASS (31 passed); a first release run without the hand-off views failed rebuilt only; runs/release_1.0.rst
eco1,2026-12-25,c8d64c1,eco,103950,0.229,0.000,0.080,2,0,1061441,ECO of release 1.1 on the routed 1.0 database: 364 gates copied after 244 cone nets were proved equal to layout nets; 579 cells added, 87 removed, none moved or resized; whole sign-off of the ECO configuration SIGNOFF PASS (31 passed); runs/eco1.rst
release_1.1,2026-12-26,0c3d9ee,signoff,103950,0.229,0.000,0.080,2,0,1061441,release 1.1: make signoff from a clean clone of c8d64c1 passed every part (SIGNOFF PASS kenora_ec 31 passed and kenora_ec-eco1 32 passed); signoff run --release of the ECO configuration on 0c3d9ee: SIGNOFF PASS (32 passed); runs/release_1.1.rst
lp_one_line_gate,2026-12-26,b3c0865,signoff-power,,0.098,0.000,0.090,4,,,release 1.2 first layout: SRAM port gates and one gate on each lane's 39 delay line flops; power 189.2 mW; dsp_clk insertion 4.415 ns after the tree (sign and flag flops 800 um from the rest of their line); dropped; runs/power_1v2.rst
lp_gate_copies,2026-12-26,b3c0865+,signoff-power,,0.274,0.000,0.091,,,,release 1.2 with the flow copying a gate for each far cluster of its flops (28 copies): power 187.9 mW; insertion 3.757 ns and skew 0.557 ns; equivalence proof undecided (copied gates without a partner); dropped
lp_sign_gate,2026-12-26,2e28c87,signoff-power,,0.343,0.000,0.103,10,,,release 1.2 with a second RTL gate for each lane's sign and flag flops: power 191.2 mW; insertion 3.548 ns, skew 0.477 ns; proof passes; die 1.84 um narrower than release 1.0
lp_final,2026-12-26,198939e,signoff,102530,0.391,0.000,0.031,9,0,1046949,release 1.2 layout with the 1.0 outline held: whole sign-off of signoff/kenora_ec_lp.toml passed every check but record (no rows yet); power 190.5 mW; insertion 3.532 ns, skew 0.478 ns; runs/power_1v2.rst
release_1.2,2026-12-26,1a7a5ee,signoff,102530,0.391,0.000,0.031,9,0,1046949,release 1.2: make signoff-1v2 from a clean clone passed every part (SIGNOFF PASS kenora_ec-lp 31 passed; power 190.51 mW); signoff run --release in that clone: SIGNOFF PASS (31 passed); make signoff from a clean clone rebuilt and signed off 1.0 and 1.1 (0 parts failed); runs/release_1.2.rst
compact_pass,2026-12-26,0e933d3+,global route,,0.409,0.000,0.101,0,,,release 1.3 floorplan A (history SRAM at the west end of the south strip) with a pass kept free at the array's south-east corner; no unit regions: ahb_regs 900 um and cnv_link 1000 um from their pins; runs/area_1v3.rst
compact_regions,2026-12-26,0e933d3+,global route,,0.055,0.000,0.098,90,,,release 1.3 with ahb_regs and all of cnv_link in regions behind their pins: wire length +6%; overflow 19 to 187 over five variants at the converter region's edge and row channel 1's junction with column channel 2; runs/area_1v3.rst
compact_first,2026-12-26,0e933d3,final,,0.426,0.000,0.088,8,0,,release 1.3 first full layout: edge strips and a 70 um east channel free of logic, dsp_regs in the band, converter side of cnv_link and ahb_regs behind their pins; router clean; whole sign-off on a copy passed every check but rebuilt and record (power 186.2 mW)
compact_floorplan_b,2026-12-26,5221c92+,global route,,0.314,0.000,0.105,86,,,release 1.3 floorplan B: history SRAM under the array's column 1; overflow in the band on both sides of it and at column channel 1's mouth; dropped
compact_floorplan_c,2026-12-26,5221c92+,global route,,0.135,0.000,0.105,18,,,release 1.3 floorplan C: floorplan A with column channels 70 um and row channel 1 73.4 um as the wire table of an earlier placement asked; overflow moved to the band and the array's corner; dropped
compact_final,2026-12-26,5221c92,signoff,101850,0.724,0.000,0.051,6,0,1050658,release 1.3 layout: whole sign-off of signoff/kenora_ec_compact.toml with --record: SIGNOFF PASS (30 passed); die 5868986 um2; power 185.13 mW; dsp_clk insertion 3.221 ns skew 0.496 ns; IR 0.93%; runs/area_1v3.rst
spare_layout1,2026-12-26,0a25fa6+,final,,0.201,0.000,0.089,3,0,,release 1.4 first layout: 90 islands 2156 cells on a 200 um grid with clusters; flow dsp_clk slack from lane products whose full adders repair left at drive 1
spare_layout2,2026-12-26,0a25fa6+,final,,0.553,0.000,0.055,15,0,,release 1.4 with a nand2_2 in each cluster: overflow beside the clusters at the dsp_regs and ahb_regs regions' edges
spare_layout3,2026-12-26,0a25fa6+,final,,0.255,0.000,0.080,9,0,,release 1.4 with clusters 25 um further from the regions: overflow beside a grid island at the dsp_regs region's east edge
spare_layout4,2026-12-26,0a25fa6+,final,,0.449,0.000,0.083,12,0,,release 1.4 with islands 40 um clear of every region: 88 islands; overflow in the interpolator's cluster and the pass corner
spare_layout5,2026-12-26,0a25fa6+,final,,0.502,0.000,0.094,6,0,,release 1.4 with grid islands 120 um apart in both directions: 78 islands; sign-off found 50 open spare flop clocks and 2 SRAM input nets over the antenna rule
spare_layout6,2026-12-26,0a25fa6+,final,,0.601,0.000,0.108,13,0,,release 1.4 with the band's grid islands kept out of the interpolator's cluster: overflow at the cluster's middle with no island near; dropped
spare_layout7,2026-12-26,0a25fa6+,final,,0.390,0.000,0.098,5,0,,release 1.4 with spare flop clocks tied and the antenna stage: 1 net routed again below met4
spare_layout8,2026-12-26,0a25fa6+,final,,0.233,0.000,0.114,4,0,,release 1.4 with two islands in each SRAM load strip: 98 islands 2000 cells; spare report passes
spare_layout9,2026-12-26,4880c1e,signoff,102765,0.626,0.000,0.083,5,0,1056746,release 1.4 with region islands for the ID edit, before the margins: 103 islands 2045 cells 12759 um2; whole sign-off of signoff/kenora_ec_spare.toml with --record: SIGNOFF PASS (30 passed); power 186.29 mW; dsp_clk insertion 3.344 ns skew 0.438 ns; IR 0.93%; runs/spare_1v4.rst
spare_final,2026-12-26,5003d1e,signoff,103533,0.670,0.000,0.088,5,0,1039849,release 1.4 layout with repair margins of 0.15 ns setup and 0.12 ns hold from the timing correlation: whole sign-off of signoff/kenora_ec_spare.toml with --record: SIGNOFF PASS (30 passed); power 185.08 mW; dsp_clk insertion 3.345 ns skew 0.433 ns; IR 0.92%; runs/spare_1v4.rst
eco2_layout1,2026-12-27,d0026aa-,final,,-0.155,,,,0,,release 1.5 edit: every bit cleared at D; bit 14 cut with a nor2 into its flop (0.84 ns by the spare report); bit 30 cut with a mux2 on the carry; setup from sign-off parasitics in the flow's timer
eco2_layout3,2026-12-27,d0026aa-,final,,-0.044,,,,0,,release 1.5 edit with buffers after bit 14's nor2 and bit 30's mux2; sign-off slack run
eco2_layout4,2026-12-27,d0026aa-,final,,-0.173,,,,0,,release 1.5 edit with bit 30's carry on the mux2's data inputs
eco2_layout5,2026-12-27,d0026aa-,final,,,,,,0,,release 1.5 edit with bit 30 cleared at D behind a strip buffer; setup met; nine first legs 0.76 to 0.96 ns and net8582 0.764 ns with sign-off parasitics
eco2_layout6,2026-12-27,d0026aa-,final,,,,,,0,,changed nets at twice the layers' spacing: first legs 0.77 to 1.07 ns; dropped
eco2_layout7,2026-12-27,d0026aa-,final,,-4.826,,,,0,,weak bits cleared at their flops with the first carry's enable held off: the answer decode then runs the carry chain; dropped
eco2_layout8,2026-12-27,d0026aa-,final,,,,,,0,,single branch of net8582 and three times the spacing: detours, first legs up to 2.31 ns; dropped
eco2_final,2026-12-27,720d409,final,,0.331,0.000,0.088,,0,,release 1.5 edit as released: 46 spares; 91 nets rerouted; setup met at every corner; 20 pins over the slew limit (worst 0.904 ns) listed; runs/eco2_1v5.rst
repair_trial,2026-12-27,41df18c-,final,86284,0.689,0.000,0.081,3,0,,release 1.4 flow on the release 1.5 sources in build/repair: the 1.6 build's first run
repair_layout1,2026-12-27,d4114a5-,final,,0.502,0.000,0.107,6,0,,first 1.6 RTL with the configuration acknowledge in the hclk handshake reset; dropped for the RTL change below
repair_layout2,2026-12-27,d4114a5,final,85473,0.558,0.000,0.043,24,0,,1.6 RTL with the configuration acknowledge kept; sign-off's gate simulation saw ahb_readyout low at one edge in reset from a random start value
repair_layout3,2026-12-27,3be5dbb,final,85726,0.445,0.000,0.091,14,0,,held-transfer flag cleared by a high ahb_ready in an ERROR response's first cycle; gate simulation passes; sign-off's slew 5 pins over 0.75 ns (worst 0.857 ns) on 1.7 mm nets that the setup repair's inverters drive after the slew repair
repair_layout4,2026-12-27,39c3e5f,final,85726,0.450,0.000,0.090,14,0,,slew repair with a 20% margin after the timing repairs in the same incremental round: sign-off's slew 3 pins over 0.75 ns (worst 0.832 ns); the new nets had no global route yet
repair_layout5,2026-12-27,f0ec1e6,final,85726,0.447,0.000,0.060,14,0,,wires also cut at 1000 um: 18 buffers; sign-off's slew 4 pins over (worst 0.834 ns); the nets span 480 um but route 1.7 mm through the CE array's first column channel
repair_layout6,2026-12-27,f0ec1e6+,final,85726,-2.752,-168.077,0.091,14,0,,wires cut at 400 um: 1978 buffers and setup -2.752 ns; dropped
repair_layout7,2026-12-27,f0ec1e6+,final,85726,0.452,0.000,0.090,1021,0,,slew repair with a 20% margin in a second round on the global routes of the repaired nets: 74 buffers in 46 nets; sign-off's slew and slack pass (+0.534 / +0.096 ns); its incremental route ends 1021 tracks over
repair_final,2026-12-27,575599a,final,85726,0.444,0.000,0.086,201,0,,release 1.6 as released: the second slew round and a full global route after it; 14 tracks before the round and 201 on 200 edges after it; sign-off's slew and slack pass (+0.526 / +0.098 ns); runs/release_1.6.rst
hold_final,2026-12-27,71ca481,final,86856,0.401,0.000,0.104,15,0,,release 1.7 as released: the 1.6 flow on the 1.7 sources; the second slew round inserts 2 buffers and the route ends 15 tracks over; sign-off's slew and slack pass (+0.498 / +0.090 ns); runs/release_1.7.rst
ack_layout1,2026-12-27,a84581a,final,86471,0.554,0.000,0.086,3,0,,first 1.8 layout: the 1.6 flow on the 1.8 sources with the pins placed by the floorplan; 115 pins moved by up to 229 um from their 1.7 places; dropped
ack_layout2,2026-12-27,a84581a+,final,86471,,,,43,324,,the 1.7 pins set by place_pin: centres halfway between database units put the pins off the grid; 324 off-grid router violations on met2 and 143 nets over an antenna rule; dropped
ack_layout3,2026-12-27,8416325,final,86471,0.259,0.000,0.095,18,0,,the 1.7 pins drawn in database units; sign-off's clock check read 155.5 ps of slew at tt on 36 clock pins against 150 ps; dropped
ack_final,2026-12-27,bb29057,final,86471,0.179,0.000,0.059,23,0,,release 1.8: the 1.7 pins drawn and the clock leaves aimed at 0.18 ns; runs/release_1.8.rst
