name,figure,value
kenora_ec,bench_samples_per_cnv_cycle,1
kenora_ec,cell_area_um2,1.02788e+06
kenora_ec,core_area_um2,7.10396e+06
kenora_ec,die_area_um2,7.33258e+06
kenora_ec,excepted_endpoints,844
kenora_ec,exceptions,28
kenora_ec,hold_slack_ns,0.081793
kenora_ec,max_delays_ns,49.435
kenora_ec,period_ns,9.435
kenora_ec,power_mw,249.899
kenora_ec,setup_slack_ns,0.216259
kenora_ec,synth_cells,86002
kenora_ec,timed_endpoints,65149
kenora_ec,wire_length_um,4.71616e+06
