name,figure,value
repeater_pcs,bench_latency_ns,543.3
repeater_pcs,bench_throughput_pct,100
repeater_pcs,cell_area_um2,17870.6
repeater_pcs,core_area_um2,50409.5
repeater_pcs,die_area_um2,52485.7
repeater_pcs,excepted_endpoints,520
repeater_pcs,exceptions,25
repeater_pcs,hold_slack_ns,0.005961
repeater_pcs,max_delays_ns,1
repeater_pcs,period_ns,1
repeater_pcs,power_mw,77.4524
repeater_pcs,setup_slack_ns,0.011043
repeater_pcs,synth_cells,117258
repeater_pcs,timed_endpoints,75164
repeater_pcs,wire_length_um,699678
