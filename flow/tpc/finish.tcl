# tpc final database, DEF and netlist for the stream and the hand-off
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
global_connect

save_stage 6_final
write_def $build/6_final.def
write_net_lengths $build/reports/6_final.net_lengths.csv
write_verilog -remove_cells [concat $kit(fill) $kit(tap)] $build/6_final.v
