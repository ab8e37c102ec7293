name,figure,value
senna_lane,bench_ctx_bins_per_cycle,3.647
senna_lane,bench_cycles,23567
senna_lane,bench_passthrough_cycles,2
senna_lane,cell_area_um2,5726.11
senna_lane,core_area_um2,18206.3
senna_lane,die_area_um2,18256.5
senna_lane,excepted_endpoints,0
senna_lane,exceptions,1
senna_lane,hold_slack_ns,0.008539
senna_lane,period_ns,0.943
senna_lane,power_mw,74.7451
senna_lane,setup_slack_ns,0.004893
senna_lane,synth_cells,38556
senna_lane,timed_endpoints,27872
senna_lane,wire_length_um,329400
senna_re,bench_ctx_bins_per_cycle,3.647
senna_re,bench_cycles,23567
senna_re,bench_passthrough_cycles,2
senna_re,cell_area_um2,3293.27
senna_re,core_area_um2,96132.2
senna_re,die_area_um2,96369.3
senna_re,die_aspect,2
senna_re,excepted_endpoints,212
senna_re,exceptions,5
senna_re,hold_slack_ns,0.001688
senna_re,max_delays_ns,0.943
senna_re,period_ns,0.943
senna_re,power_mw,325.563
senna_re,setup_slack_ns,0.000615
senna_re,synth_cells,16341
senna_re,timed_endpoints,21996
senna_re,wire_length_um,622516
