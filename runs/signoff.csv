name,figure,value
ufd_tile,bench_round_cycles,468
ufd_tile,cell_area_um2,3842.4
ufd_tile,core_area_um2,6951.2
ufd_tile,die_area_um2,7337.52
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,4
ufd_tile,hold_slack_ns,0.012603
ufd_tile,period_ns,1
ufd_tile,power_mw,1.85586
ufd_tile,setup_slack_ns,0.009633
ufd_tile,synth_cells,28561
ufd_tile,timed_endpoints,14060
ufd_tile,wire_length_um,223183
ufd_top,bench_round_cycles,468
ufd_top,cell_area_um2,6640.71
ufd_top,core_area_um2,100137
ufd_top,die_area_um2,103341
ufd_top,excepted_endpoints,7764
ufd_top,exceptions,22
ufd_top,hold_slack_ns,0.007025
ufd_top,max_delays_ns,1
ufd_top,period_ns,1
ufd_top,power_mw,26.7518
ufd_top,setup_slack_ns,0.030044
ufd_top,synth_cells,32265
ufd_top,timed_endpoints,73986
ufd_top,wire_length_um,821657
