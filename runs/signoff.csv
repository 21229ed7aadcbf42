name,figure,value
mcor,bench_latency_cycles,6686
mcor,bench_tile_cycles,5859
mcor,bench_tile_cycles_worst,5957
mcor,cell_area_um2,595016
mcor,core_area_um2,6.21485e+06
mcor,die_area_um2,6.32139e+06
mcor,excepted_endpoints,1580
mcor,exceptions,28
mcor,hold_slack_ns,0.035054
mcor,max_delays_ns,62.82
mcor,period_ns,12.82
mcor,power_mw,140.251
mcor,setup_slack_ns,0.405525
mcor,synth_cells,40500
mcor,timed_endpoints,38284
mcor,wire_length_um,2.73551e+06
mcor_compact,bench_latency_cycles,6685
mcor_compact,bench_tile_cycles,5856
mcor_compact,bench_tile_cycles_worst,5956
mcor_compact,cell_area_um2,587063
mcor_compact,core_area_um2,4.41006e+06
mcor_compact,die_area_um2,4.49991e+06
mcor_compact,die_aspect,1.30003
mcor_compact,excepted_endpoints,1548
mcor_compact,exceptions,28
mcor_compact,hold_slack_ns,0.038497
mcor_compact,max_delays_ns,62.82
mcor_compact,period_ns,12.82
mcor_compact,power_mw,143.523
mcor_compact,setup_slack_ns,0.3989
mcor_compact,synth_cells,43618
mcor_compact,timed_endpoints,38317
mcor_compact,wire_length_um,2.85879e+06
mcor_eco,bench_latency_cycles,6685
mcor_eco,bench_tile_cycles,5856
mcor_eco,bench_tile_cycles_worst,5956
mcor_eco,cell_area_um2,589544
mcor_eco,core_area_um2,6.21485e+06
mcor_eco,die_area_um2,6.32139e+06
mcor_eco,excepted_endpoints,1572
mcor_eco,exceptions,28
mcor_eco,hold_slack_ns,0.040961
mcor_eco,max_delays_ns,62.82
mcor_eco,period_ns,12.82
mcor_eco,power_mw,140.124
mcor_eco,setup_slack_ns,0.062465
mcor_eco,synth_cells,40799
mcor_eco,timed_endpoints,37953
mcor_eco,wire_length_um,2.75148e+06
