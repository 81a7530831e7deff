name,figure,value
potoo_corr,bench_mbist_cycles,10256
potoo_corr,bench_pass_cycles,1055
potoo_corr,bench_tlm_cycles,6
potoo_corr,cell_area_um2,364985
potoo_corr,core_area_um2,1.51576e+06
potoo_corr,die_area_um2,1.56981e+06
potoo_corr,excepted_endpoints,0
potoo_corr,exceptions,7
potoo_corr,hold_slack_ns,0.06576
potoo_corr,period_ns,8.695
potoo_corr,power_mw,12.6154
potoo_corr,setup_slack_ns,1.1498
potoo_corr,synth_cells,17627
potoo_corr,timed_endpoints,20670
potoo_corr,wire_length_um,984031
