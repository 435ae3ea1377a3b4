name,figure,value
wga_tile,cell_area_um2,4347.77
wga_tile,core_area_um2,7511.69
wga_tile,die_area_um2,7890.77
wga_tile,die_aspect,1
wga_tile,excepted_endpoints,0
wga_tile,exceptions,2
wga_tile,hold_slack_ns,0.002027
wga_tile,period_ns,0.943
wga_tile,power_mw,8.89929
wga_tile,setup_slack_ns,0.002345
wga_tile,synth_cells,26583
wga_tile,timed_endpoints,15680
wga_tile,wire_length_um,202577
