name,figure,value
mcor,bench_latency_cycles,6685
mcor,bench_tile_cycles,5856
mcor,bench_tile_cycles_worst,5956
mcor,cell_area_um2,590772
mcor,core_area_um2,6.21485e+06
mcor,die_area_um2,6.32139e+06
mcor,excepted_endpoints,1572
mcor,exceptions,28
mcor,hold_slack_ns,0.036622
mcor,max_delays_ns,62.82
mcor,period_ns,12.82
mcor,power_mw,138.578
mcor,setup_slack_ns,0.18433
mcor,synth_cells,40799
mcor,timed_endpoints,37953
mcor,wire_length_um,2.73524e+06
