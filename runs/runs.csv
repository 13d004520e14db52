run,date,commit,stage,cells,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,note
flow_try1_scan,2026-12-25,d3f3104+,place,76662,-0.504,-3.183,-0.020,,,886881,scan fixes: reset synchronizers and release tree kept out; tails with reset; heads without; scan-shift and reset-x pass on the placed netlist
flow_try1_cts,2026-12-25,9b44d56+,cts,76221,0.141,0.000,0.100,,,914443,first trunk to the centroid with one tree call: dsp_clk latency 4.79 to 9.27 ns (derated); two calls and a tap in the middle of the sinks: 3.98 to 4.56 ns
flow_try1_grt,2026-12-25,a57b385+,global route,76992,0.380,0.000,0.100,435,,928836,overflow 4841 with the tap in an array channel; 2694 with the tap moved south; 435 with soft blockages between the SRAMs
flow_try2_route,2026-12-25,3398f51+,final,92585,0.105,0.000,0.100,22,0,917401,LANES 40; edge space 20 um: overflow 38 then 22 (free tracks left); router clean; dsp_clk insertion 4.130 then 3.993 ns at ss with the trunk counted back from the tap
flow_46,2026-12-25,3a27795+,final,103291,0.161,0.000,0.090,1222,0,1039155,LANES 46; pass blockage one channel wider: overflow 2166 to 1222 (free tracks left); router clean; dsp_clk insertion 4.891 ns at ss over the 4.0 ns limit
flow_46_signoff,2026-12-25,b66f8a7+,final,105422,0.305,0.000,0.092,1216,0,1053743,design-wide slew limit and shift-mode ADC input timing: sign-off slack and electrical pass (setup 0.369 hold 0.084); trunk nets renamed; SRAM layout in the GDS; dsp_clk insertion 4.649 ns at ss over the 4.0 ns limit
