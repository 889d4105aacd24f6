name,figure,value
cae_tile,bench_drain_cycles,11
cae_tile,bench_drain_spread_cycles,0
cae_tile,bench_projection_cycles,4096
cae_tile,cell_area_um2,5445.97
cae_tile,core_area_um2,8679.77
cae_tile,die_area_um2,9112.5
cae_tile,excepted_endpoints,0
cae_tile,exceptions,6
cae_tile,hold_slack_ns,0.007615
cae_tile,period_ns,0.941
cae_tile,power_mw,16.1483
cae_tile,setup_slack_ns,0.016008
cae_tile,synth_cells,37985
cae_tile,timed_endpoints,29571
cae_tile,wire_length_um,198428
cae_top,bench_drain_cycles,11
cae_top,bench_drain_spread_cycles,0
cae_top,bench_projection_cycles,4096
cae_top,cell_area_um2,12613.5
cae_top,core_area_um2,289318
cae_top,die_area_um2,293592
cae_top,excepted_endpoints,2156
cae_top,exceptions,8
cae_top,hold_slack_ns,-0.026583
cae_top,max_delays_ns,6.882
cae_top,period_ns,0.941
cae_top,power_mw,351.645
cae_top,setup_slack_ns,4.6e-05
cae_top,synth_cells,35999
cae_top,timed_endpoints,95364
cae_top,wire_length_um,2.21244e+06
