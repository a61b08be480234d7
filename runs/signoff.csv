name,figure,value
tpc,bench_symbol_cycles,11405
tpc,cell_area_um2,12425.8
tpc,core_area_um2,73936.2
tpc,die_area_um2,76324.5
tpc,excepted_endpoints,1215
tpc,exceptions,13
tpc,hold_slack_ns,-0.449912
tpc,max_delays_ns,10.909
tpc,period_ns,0.909
tpc,power_mw,93.302
tpc,setup_slack_ns,0.004484
tpc,synth_cells,84596
tpc,timed_endpoints,38184
tpc,wire_length_um,500744
