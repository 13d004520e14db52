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
kenora_ec-ack,bench_samples_per_cnv_cycle,1
kenora_ec-ack,cell_area_um2,1.04373e+06
kenora_ec-ack,core_area_um2,5.66452e+06
kenora_ec-ack,die_area_um2,5.86899e+06
kenora_ec-ack,excepted_endpoints,860
kenora_ec-ack,exceptions,28
kenora_ec-ack,hold_slack_ns,0.066795
kenora_ec-ack,max_delays_ns,49.435
kenora_ec-ack,period_ns,9.435
kenora_ec-ack,power_mw,184.381
kenora_ec-ack,setup_slack_ns,0.303987
kenora_ec-ack,synth_cells,86461
kenora_ec-ack,timed_endpoints,65689
kenora_ec-ack,wire_length_um,4.53055e+06
kenora_ec-compact,bench_samples_per_cnv_cycle,1
kenora_ec-compact,cell_area_um2,1.05066e+06
kenora_ec-compact,core_area_um2,5.66452e+06
kenora_ec-compact,die_area_um2,5.86899e+06
kenora_ec-compact,excepted_endpoints,844
kenora_ec-compact,exceptions,28
kenora_ec-compact,hold_slack_ns,0.051262
kenora_ec-compact,max_delays_ns,49.435
kenora_ec-compact,period_ns,9.435
kenora_ec-compact,power_mw,185.129
kenora_ec-compact,setup_slack_ns,0.724306
kenora_ec-compact,synth_cells,85464
kenora_ec-compact,timed_endpoints,65667
kenora_ec-compact,wire_length_um,4.43691e+06
kenora_ec-eco1,bench_samples_per_cnv_cycle,1
kenora_ec-eco1,cell_area_um2,1.06144e+06
kenora_ec-eco1,core_area_um2,7.10396e+06
kenora_ec-eco1,die_area_um2,7.33258e+06
kenora_ec-eco1,excepted_endpoints,856
kenora_ec-eco1,exceptions,28
kenora_ec-eco1,hold_slack_ns,0.080121
kenora_ec-eco1,max_delays_ns,49.435
kenora_ec-eco1,period_ns,9.435
kenora_ec-eco1,power_mw,255.503
kenora_ec-eco1,setup_slack_ns,0.228654
kenora_ec-eco1,synth_cells,87167
kenora_ec-eco1,timed_endpoints,65449
kenora_ec-eco1,wire_length_um,4.89525e+06
kenora_ec-eco2,bench_samples_per_cnv_cycle,1
kenora_ec-eco2,cell_area_um2,1.03985e+06
kenora_ec-eco2,core_area_um2,5.66452e+06
kenora_ec-eco2,die_area_um2,5.86899e+06
kenora_ec-eco2,excepted_endpoints,844
kenora_ec-eco2,exceptions,28
kenora_ec-eco2,hold_slack_ns,0.088445
kenora_ec-eco2,max_delays_ns,49.435
kenora_ec-eco2,period_ns,9.435
kenora_ec-eco2,power_mw,185.096
kenora_ec-eco2,setup_slack_ns,0.331164
kenora_ec-eco2,synth_cells,86274
kenora_ec-eco2,timed_endpoints,65667
kenora_ec-eco2,wire_length_um,4.40311e+06
kenora_ec-hold,bench_samples_per_cnv_cycle,1
kenora_ec-hold,cell_area_um2,1.06187e+06
kenora_ec-hold,core_area_um2,5.66452e+06
kenora_ec-hold,die_area_um2,5.86899e+06
kenora_ec-hold,excepted_endpoints,852
kenora_ec-hold,exceptions,28
kenora_ec-hold,hold_slack_ns,0.090165
kenora_ec-hold,max_delays_ns,49.435
kenora_ec-hold,period_ns,9.435
kenora_ec-hold,power_mw,185.836
kenora_ec-hold,setup_slack_ns,0.498482
kenora_ec-hold,synth_cells,86846
kenora_ec-hold,timed_endpoints,65670
kenora_ec-hold,wire_length_um,4.53285e+06
kenora_ec-lp,bench_samples_per_cnv_cycle,1
kenora_ec-lp,cell_area_um2,1.04695e+06
kenora_ec-lp,core_area_um2,7.10396e+06
kenora_ec-lp,die_area_um2,7.33258e+06
kenora_ec-lp,excepted_endpoints,844
kenora_ec-lp,exceptions,28
kenora_ec-lp,hold_slack_ns,0.030788
kenora_ec-lp,max_delays_ns,49.435
kenora_ec-lp,period_ns,9.435
kenora_ec-lp,power_mw,190.51
kenora_ec-lp,setup_slack_ns,0.391123
kenora_ec-lp,synth_cells,85464
kenora_ec-lp,timed_endpoints,65667
kenora_ec-lp,wire_length_um,4.71209e+06
kenora_ec-repair,bench_samples_per_cnv_cycle,1
kenora_ec-repair,cell_area_um2,1.05447e+06
kenora_ec-repair,core_area_um2,5.66452e+06
kenora_ec-repair,die_area_um2,5.86899e+06
kenora_ec-repair,excepted_endpoints,852
kenora_ec-repair,exceptions,28
kenora_ec-repair,hold_slack_ns,0.09769
kenora_ec-repair,max_delays_ns,49.435
kenora_ec-repair,period_ns,9.435
kenora_ec-repair,power_mw,189.028
kenora_ec-repair,setup_slack_ns,0.525763
kenora_ec-repair,synth_cells,85716
kenora_ec-repair,timed_endpoints,65660
kenora_ec-repair,wire_length_um,4.51339e+06
kenora_ec-spare,bench_samples_per_cnv_cycle,1
kenora_ec-spare,cell_area_um2,1.03985e+06
kenora_ec-spare,core_area_um2,5.66452e+06
kenora_ec-spare,die_area_um2,5.86899e+06
kenora_ec-spare,excepted_endpoints,844
kenora_ec-spare,exceptions,28
kenora_ec-spare,hold_slack_ns,0.088213
kenora_ec-spare,max_delays_ns,49.435
kenora_ec-spare,period_ns,9.435
kenora_ec-spare,power_mw,185.08
kenora_ec-spare,setup_slack_ns,0.669821
kenora_ec-spare,synth_cells,85464
kenora_ec-spare,timed_endpoints,65667
kenora_ec-spare,wire_length_um,4.39446e+06
