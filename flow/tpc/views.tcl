# Hand-off views of the final layout for one corner (CORNER = slow, typical
# or fast): abstract, extracted parasitics and a timing model. Each corner
# runs in a session of its own, because with several corners loaded a fast
# model takes the slow clock-to-output and would hide hold misses above.
source $::env(KIT_DIR)/kit.tcl
source [file dirname [info script]]/../lib/kit.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_kit_lefs
set libs(slow) [concat $kit(lib,SS,LVT) $kit(lib,SS,SLVT) $kit(macro_libs)]
set libs(typical) [concat $kit(lib,TT,LVT) $kit(lib,TT,SLVT) $kit(macro_libs)]
set libs(fast) [concat $kit(lib,FF,LVT) $kit(lib,FF,SLVT) $kit(macro_libs,fast)]
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build/6_final.odb

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tpc.lef
}

# parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $views/tpc_$corner.spef
read_spef $views/tpc_$corner.spef

# The model is written without the SDC's driving cells, which would add the
# driver's delay to every arc that starts at a clock port.
set ::clock_tree_built 1
set sdc [open constraints/tpc_func.sdc]
set text [read $sdc]
close $sdc
set plain [open $views/tpc_func_model.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $plain $line
    }
}
close $plain
read_sdc $views/tpc_func_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tpc_$corner -cell_name tpc $views/tpc_$corner.lib
