name,figure,value
comber_afc,bench_block_cycles,6859
comber_afc,bench_latency_cycles,828
comber_afc,bench_latency_register_cycles,750
comber_afc,bench_spi_read_margin_cycles,38
comber_afc,cell_area_um2,1.04341e+06
comber_afc,core_area_um2,3.23222e+06
comber_afc,die_area_um2,6.39114e+06
comber_afc,excepted_endpoints,16748
comber_afc,exceptions,17
comber_afc,hold_slack_ns,0.124814
comber_afc,max_delays_ns,13.02
comber_afc,period_ns,8.68
comber_afc,power_mw,3.06629
comber_afc,setup_slack_ns,0.98952
comber_afc,synth_cells,49722
comber_afc,timed_endpoints,44860
comber_afc,wire_length_um,4.55304e+06
