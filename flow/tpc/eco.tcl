# tpc timing ECO on the routed database: threshold-voltage swaps on the
# paths that still fail with extracted parasitics. A swap keeps the cell's
# footprint and pins, so no wire changes and the routing stays clean.
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# parasitics from the kit's extraction rules, as sign-off extracts them
# The extraction reaches the timer only through a SPEF, read for each
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_eco.spef
}
report_stage 5_eco_before

# The ECO sees the parasitics that sign-off extracts, so it repairs to only
# 5 ps past zero.
# The router's database callbacks crash on a swap (signal 11 in
# GlobalRouter::addDirtyNet) unless an incremental route has been opened.
# It is never closed, since this session writes no routing.
allow_slvt
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -max_passes 5 \
    -repair_tns 100
report_stage 5_eco
report_worst_paths 5_eco 20
report_failing_units 5_eco

# Extraction drops the router's patches, so the swaps are made again on a
# fresh copy of the routed database, which is then saved.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_route.odb
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict get $masters $name] eq [$master getName]} continue
    set copy [$routed_block findInst $name]
    set old [$copy getMaster]
    if {[$old getWidth] != [$master getWidth] || [regsub {_ASAP7_75t_\w+$} [$old getName] {}] ne [regsub {_ASAP7_75t_\w+$} [$master getName] {}]} {
        error "eco: $name went from [$old getName] to [$master getName], which is no threshold swap"
    }
    $copy swapMaster [$routed findMaster [$master getName]]
    incr swaps
}
puts "eco: $swaps threshold swaps"
odb::write_db $routed $build/5_eco.odb.tmp
file rename -force $build/5_eco.odb.tmp $build/5_eco.odb
