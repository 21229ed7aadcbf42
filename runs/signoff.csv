name,figure,value
mcor,bench_latency_cycles,6686
mcor,bench_tile_cycles,5859
mcor,bench_tile_cycles_worst,5957
mcor,cell_area_um2,593241
mcor,core_area_um2,6.21485e+06
mcor,die_area_um2,6.32139e+06
mcor,excepted_endpoints,1580
mcor,exceptions,28
mcor,hold_slack_ns,0.028203
mcor,max_delays_ns,62.82
mcor,period_ns,12.82
mcor,power_mw,140.074
mcor,setup_slack_ns,0.280801
mcor,synth_cells,40500
mcor,timed_endpoints,38154
mcor,wire_length_um,2.72227e+06
mcor_compact,bench_latency_cycles,6686
mcor_compact,bench_tile_cycles,5859
mcor_compact,bench_tile_cycles_worst,5957
mcor_compact,cell_area_um2,594498
mcor_compact,core_area_um2,4.41006e+06
mcor_compact,die_area_um2,4.49991e+06
mcor_compact,die_aspect,1.30003
mcor_compact,excepted_endpoints,1546
mcor_compact,exceptions,28
mcor_compact,hold_slack_ns,0.028425
mcor_compact,max_delays_ns,62.82
mcor_compact,period_ns,12.82
mcor_compact,power_mw,143.695
mcor_compact,setup_slack_ns,0.400703
mcor_compact,synth_cells,43530
mcor_compact,timed_endpoints,38335
mcor_compact,wire_length_um,2.75994e+06
mcor_compact_eco,bench_latency_cycles,6686
mcor_compact_eco,bench_tile_cycles,5859
mcor_compact_eco,bench_tile_cycles_worst,5957
mcor_compact_eco,cell_area_um2,594498
mcor_compact_eco,core_area_um2,4.41006e+06
mcor_compact_eco,die_area_um2,4.49991e+06
mcor_compact_eco,die_aspect,1.30003
mcor_compact_eco,excepted_endpoints,1554
mcor_compact_eco,exceptions,28
mcor_compact_eco,hold_slack_ns,0.028388
mcor_compact_eco,max_delays_ns,62.82
mcor_compact_eco,period_ns,12.82
mcor_compact_eco,power_mw,143.72
mcor_compact_eco,setup_slack_ns,0.400703
mcor_compact_eco,synth_cells,43499
mcor_compact_eco,timed_endpoints,38359
mcor_compact_eco,wire_length_um,2.76402e+06
mcor_eco,bench_latency_cycles,6686
mcor_eco,bench_tile_cycles,5859
mcor_eco,bench_tile_cycles_worst,5957
mcor_eco,cell_area_um2,592149
mcor_eco,core_area_um2,6.21485e+06
mcor_eco,die_area_um2,6.32139e+06
mcor_eco,excepted_endpoints,1580
mcor_eco,exceptions,28
mcor_eco,hold_slack_ns,0.050253
mcor_eco,max_delays_ns,62.82
mcor_eco,period_ns,12.82
mcor_eco,power_mw,141.616
mcor_eco,setup_slack_ns,0.245043
mcor_eco,synth_cells,40500
mcor_eco,timed_endpoints,38154
mcor_eco,wire_length_um,2.73344e+06
