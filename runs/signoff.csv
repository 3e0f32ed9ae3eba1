name,figure,value
farrow_tile,bench_samples_per_cycle,48
farrow_tile,bench_workload_from_ns,78.658
farrow_tile,bench_workload_to_ns,3613
farrow_tile,cell_area_um2,7225.78
farrow_tile,core_area_um2,12490.7
farrow_tile,die_area_um2,12665.2
farrow_tile,excepted_endpoints,0
farrow_tile,exceptions,1
farrow_tile,hold_slack_ns,0.006655
farrow_tile,period_ns,0.903
farrow_tile,power_mw,30.5119
farrow_tile,setup_slack_ns,0.004251
farrow_tile,synth_cells,56127
farrow_tile,timed_endpoints,17174
farrow_tile,wire_length_um,196425
farrow_tile_vt,bench_samples_per_cycle,48
farrow_tile_vt,bench_workload_from_ns,78.658
farrow_tile_vt,bench_workload_to_ns,3613
farrow_tile_vt,cell_area_um2,7225.78
farrow_tile_vt,core_area_um2,12490.7
farrow_tile_vt,die_area_um2,12665.2
farrow_tile_vt,excepted_endpoints,0
farrow_tile_vt,exceptions,1
farrow_tile_vt,hold_slack_ns,0.006655
farrow_tile_vt,period_ns,0.903
farrow_tile_vt,power_mw,28.8911
farrow_tile_vt,setup_slack_ns,0.003004
farrow_tile_vt,synth_cells,56127
farrow_tile_vt,timed_endpoints,17174
farrow_tile_vt,wire_length_um,196425
floating_ffe,bench_samples_per_cycle,48
floating_ffe,bench_workload_from_ns,78.658
floating_ffe,bench_workload_to_ns,3613
floating_ffe,cell_area_um2,10063.1
floating_ffe,core_area_um2,125629
floating_ffe,die_area_um2,126058
floating_ffe,excepted_endpoints,11096
floating_ffe,exceptions,19
floating_ffe,hold_slack_ns,-0.037251
floating_ffe,max_delays_ns,0.903
floating_ffe,period_ns,0.903
floating_ffe,power_mw,458.65
floating_ffe,setup_slack_ns,-0.343156
floating_ffe,synth_cells,50790
floating_ffe,timed_endpoints,38013
floating_ffe,wire_length_um,1.6227e+06
