name,figure,value
senna_lane,bench_ctx_bins_per_cycle,3.647
senna_lane,bench_cycles,23567
senna_lane,bench_passthrough_cycles,2
senna_lane,cell_area_um2,5607.95
senna_lane,core_area_um2,18037
senna_lane,die_area_um2,18086.7
senna_lane,excepted_endpoints,0
senna_lane,exceptions,1
senna_lane,hold_slack_ns,0.005686
senna_lane,period_ns,0.943
senna_lane,power_mw,74.0789
senna_lane,setup_slack_ns,-0.088338
senna_lane,synth_cells,37921
senna_lane,timed_endpoints,27272
senna_lane,wire_length_um,334405
