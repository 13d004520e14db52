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
