# tpc final database, DEF and netlist for the stream and the hand-off
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
global_connect

save_stage 6_final
write_def $build/6_final.def

# The netlist leaves out the cells without logic, fill and taps.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
