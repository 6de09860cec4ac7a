name,figure,value
ufd_tile,bench_round_cycles,407
ufd_tile,cell_area_um2,3950.25
ufd_tile,core_area_um2,6951.2
ufd_tile,die_area_um2,7337.52
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,4
ufd_tile,hold_slack_ns,0.008827
ufd_tile,period_ns,1
ufd_tile,power_mw,1.81422
ufd_tile,setup_slack_ns,0.025963
ufd_tile,synth_cells,29303
ufd_tile,timed_endpoints,14080
ufd_tile,wire_length_um,234052
ufd_top,bench_round_cycles,407
ufd_top,cell_area_um2,7213.73
ufd_top,core_area_um2,100137
ufd_top,die_area_um2,103341
ufd_top,excepted_endpoints,12156
ufd_top,exceptions,22
ufd_top,hold_slack_ns,0.006446
ufd_top,max_delays_ns,1
ufd_top,period_ns,1
ufd_top,power_mw,29.0535
ufd_top,setup_slack_ns,0.008456
ufd_top,synth_cells,37551
ufd_top,timed_endpoints,83306
ufd_top,wire_length_um,877382
