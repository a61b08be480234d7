name,figure,value
tpc,bench_symbol_cycles,11405
tpc,cell_area_um2,12197
tpc,core_area_um2,74019.9
tpc,die_area_um2,76409.4
tpc,excepted_endpoints,2113
tpc,exceptions,15
tpc,hold_slack_ns,0.006505
tpc,max_delays_ns,10.909
tpc,period_ns,0.909
tpc,power_mw,82.3258
tpc,setup_slack_ns,0.013599
tpc,synth_cells,84725
tpc,timed_endpoints,38168
tpc,wire_length_um,502285
