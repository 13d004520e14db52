name,figure,value
kenora_ec,bench_samples_per_cnv_cycle,1
kenora_ec,cell_area_um2,1.05684e+06
kenora_ec,core_area_um2,7.10396e+06
kenora_ec,die_area_um2,7.33258e+06
kenora_ec,excepted_endpoints,856
kenora_ec,exceptions,28
kenora_ec,hold_slack_ns,0.079413
kenora_ec,max_delays_ns,49.435
kenora_ec,period_ns,9.435
kenora_ec,power_mw,255.088
kenora_ec,setup_slack_ns,0.239654
kenora_ec,synth_cells,86002
kenora_ec,timed_endpoints,65155
kenora_ec,wire_length_um,4.84403e+06
