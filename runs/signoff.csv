name,figure,value
wga_tile,bench_load_end_ns,2570.1
wga_tile,bench_load_start_ns,6.1
wga_tile,cell_area_um2,4387.65
wga_tile,core_area_um2,7511.69
wga_tile,die_area_um2,7890.77
wga_tile,die_aspect,1
wga_tile,excepted_endpoints,0
wga_tile,exceptions,2
wga_tile,hold_slack_ns,0.002912
wga_tile,period_ns,0.943
wga_tile,power_mw,26.2111
wga_tile,setup_slack_ns,0.002314
wga_tile,synth_cells,26583
wga_tile,timed_endpoints,15753
wga_tile,wire_length_um,206348
wga_top,bench_latency_cycles,17
wga_top,bench_macs_per_cycle,384
wga_top,cell_area_um2,6015.75
wga_top,core_area_um2,154786
wga_top,die_area_um2,155570
wga_top,die_aspect,1.3025
wga_top,excepted_endpoints,0
wga_top,exceptions,2
wga_top,hold_slack_ns,0.003585
wga_top,period_ns,0.943
wga_top,power_mw,366.053
wga_top,setup_slack_ns,0.013048
wga_top,synth_cells,14869
wga_top,timed_endpoints,32339
wga_top,wire_length_um,1.04097e+06
