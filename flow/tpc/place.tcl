# tpc placement: global placement and scan stitching, then repair and
# detailed placement (PLACE_STEP = global or detail)
source [file dirname [info script]]/setup.tcl

set step $::env(PLACE_STEP)

if {$step eq "global"} {
    load_stage 2_2_pdn
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

    # global placement
    global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

    # scan chains by location
    stitch_scan_chains 8 $build/reports/scan_chains.txt
    write_verilog $build/3_1_scan.v

    estimate_parasitics -placement
    report_stage 3_1_global
    report_worst_paths 3_1_global 20
    report_failing_units 3_1_global
    save_stage 3_1_global.unchecked

    # Flow gates of the CI: every endpoint constrained, every cell on its
    # supplies. Constraints that match nothing already stopped read_sdc.
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set unconstrained {}
    foreach line [split [utl::teeStringEnd] \n] {
        set endpoint [string trim $line]
        if {$endpoint eq "" || [string match Warning:* $endpoint]} continue
        lappend unconstrained $endpoint
    }
    if {[llength $unconstrained]} {
        error "place: unconstrained endpoints [join $unconstrained {, }]"
    }
    global_connect
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                error "place: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }

    file rename -force $build/3_1_global.unchecked.odb $build/3_1_global.odb
} else {
    load_stage 3_1_global
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
    estimate_parasitics -placement

    # port buffers and electrical repair
    # The scan enable and test mode are constant in the functional mode, so
    # the port buffers and repair would leave out their nets, one with a pin
    # on every flop. Their case analysis is lifted while the nets are repaired.
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    buffer_ports -inputs -outputs -buffer_cell [lindex $kit(buffer) 0]
    repair_design
    set_case_analysis 0 $test_ports
    repair_tie_fanout -separation 2 [lindex $kit(tie_lo) 0]/[lindex $kit(tie_lo) 1]
    repair_tie_fanout -separation 2 [lindex $kit(tie_hi) 0]/[lindex $kit(tie_hi) 1]

    # legalization
    detailed_placement
    estimate_parasitics -placement

    # setup repair to the placement margin, with SLVT on the failing paths
    # The pass keeps to Vt swaps, sizing and pin swaps to stay short. It is
    # bounded by the share of endpoints, not by -max_iterations, because
    # repair_timing then stopped on an assertion in the ECO journal
    # (odb::dbDatabase::commitEco).
    allow_slvt
    repair_timing -setup -setup_margin $margin(place,setup) -sequence unbuffer,vt_swap,sizeup,swap \
        -skip_last_gasp -max_passes 3 -repair_tns $repair_tns
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # supplies
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }

    estimate_parasitics -placement
    report_stage 3_place
    report_worst_paths 3_place 20
    report_failing_units 3_place
    write_verilog $build/3_place.v
    save_stage 3_place
}
