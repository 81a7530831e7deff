name,figure,value
potoo_corr,cell_area_um2,373275
potoo_corr,core_area_um2,1.51524e+06
potoo_corr,die_area_um2,1.56928e+06
potoo_corr,excepted_endpoints,0
potoo_corr,exceptions,6
potoo_corr,hold_slack_ns,0.060336
potoo_corr,period_ns,8.695
potoo_corr,power_mw,17.7488
potoo_corr,setup_slack_ns,1.10151
potoo_corr,synth_cells,17570
potoo_corr,timed_endpoints,23812
potoo_corr,wire_length_um,1.02097e+06
potoo_corr_130,cell_area_um2,372006
potoo_corr_130,core_area_um2,1.51524e+06
potoo_corr_130,die_area_um2,1.56928e+06
potoo_corr_130,excepted_endpoints,0
potoo_corr_130,exceptions,6
potoo_corr_130,hold_slack_ns,0.012939
potoo_corr_130,period_ns,7.692
potoo_corr_130,power_mw,20.0141
potoo_corr_130,setup_slack_ns,0.812744
potoo_corr_130,synth_cells,17572
potoo_corr_130,timed_endpoints,23812
potoo_corr_130,wire_length_um,1.03884e+06
potoo_corr_130lp,cell_area_um2,367568
potoo_corr_130lp,core_area_um2,1.51524e+06
potoo_corr_130lp,die_area_um2,1.56928e+06
potoo_corr_130lp,excepted_endpoints,0
potoo_corr_130lp,exceptions,6
potoo_corr_130lp,hold_slack_ns,0.073741
potoo_corr_130lp,period_ns,7.692
potoo_corr_130lp,power_mw,15.8505
potoo_corr_130lp,setup_slack_ns,0.717377
potoo_corr_130lp,synth_cells,16869
potoo_corr_130lp,timed_endpoints,23839
potoo_corr_130lp,wire_length_um,1.02696e+06
potoo_rng,bench_mbist_cycles,10256
potoo_rng,bench_pass_cycles,1055
potoo_rng,bench_tlm_cycles,6
potoo_rng,cell_area_um2,269237
potoo_rng,core_area_um2,8.61962e+06
potoo_rng,die_area_um2,8.78294e+06
potoo_rng,excepted_endpoints,2346
potoo_rng,exceptions,12
potoo_rng,hold_slack_ns,0.218394
potoo_rng,max_delays_ns,8.695
potoo_rng,period_ns,8.695
potoo_rng,power_mw,84.3113
potoo_rng,setup_slack_ns,0.564084
potoo_rng,synth_cells,9524
potoo_rng,timed_endpoints,17412
potoo_rng,wire_length_um,1.97274e+06
potoo_rng_130,bench_mbist_cycles,10256
potoo_rng_130,bench_pass_cycles,1055
potoo_rng_130,bench_tlm_cycles,6
potoo_rng_130,cell_area_um2,267450
potoo_rng_130,core_area_um2,8.61962e+06
potoo_rng_130,die_area_um2,8.78294e+06
potoo_rng_130,excepted_endpoints,2346
potoo_rng_130,exceptions,12
potoo_rng_130,hold_slack_ns,0.180199
potoo_rng_130,max_delays_ns,7.692
potoo_rng_130,period_ns,7.692
potoo_rng_130,power_mw,94.9452
potoo_rng_130,setup_slack_ns,0.514868
potoo_rng_130,synth_cells,9535
potoo_rng_130,timed_endpoints,17419
potoo_rng_130,wire_length_um,2.07054e+06
potoo_rng_130lp,bench_mbist_cycles,10256
potoo_rng_130lp,bench_pass_cycles,1055
potoo_rng_130lp,bench_tlm_cycles,6
potoo_rng_130lp,cell_area_um2,296812
potoo_rng_130lp,core_area_um2,8.61962e+06
potoo_rng_130lp,die_area_um2,8.78294e+06
potoo_rng_130lp,excepted_endpoints,2430
potoo_rng_130lp,exceptions,12
potoo_rng_130lp,hold_slack_ns,0.169873
potoo_rng_130lp,max_delays_ns,7.692
potoo_rng_130lp,period_ns,7.692
potoo_rng_130lp,power_mw,73.7628
potoo_rng_130lp,setup_slack_ns,0.802124
potoo_rng_130lp,synth_cells,8534
potoo_rng_130lp,timed_endpoints,17568
potoo_rng_130lp,wire_length_um,2.13255e+06
potoo_rng_eco1,bench_mbist_cycles,10256
potoo_rng_eco1,bench_pass_cycles,1055
potoo_rng_eco1,bench_tlm_cycles,6
potoo_rng_eco1,cell_area_um2,269237
potoo_rng_eco1,core_area_um2,8.61962e+06
potoo_rng_eco1,die_area_um2,8.78294e+06
potoo_rng_eco1,excepted_endpoints,2346
potoo_rng_eco1,exceptions,12
potoo_rng_eco1,hold_slack_ns,0.2186
potoo_rng_eco1,max_delays_ns,8.695
potoo_rng_eco1,period_ns,8.695
potoo_rng_eco1,power_mw,84.3072
potoo_rng_eco1,setup_slack_ns,0.564084
potoo_rng_eco1,synth_cells,9541
potoo_rng_eco1,timed_endpoints,17419
potoo_rng_eco1,wire_length_um,1.97421e+06
