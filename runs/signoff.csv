name,figure,value
comber_afc,bench_block_cycles,6859
comber_afc,bench_latency_cycles,750
comber_afc,cell_area_um2,971999
comber_afc,core_area_um2,3.23222e+06
comber_afc,die_area_um2,6.39114e+06
comber_afc,excepted_endpoints,15178
comber_afc,exceptions,14
comber_afc,hold_slack_ns,0.152219
comber_afc,max_delays_ns,8.68
comber_afc,period_ns,8.68
comber_afc,power_mw,15.7693
comber_afc,setup_slack_ns,0.231813
comber_afc,synth_cells,55396
comber_afc,timed_endpoints,40884
comber_afc,wire_length_um,7.37847e+06
