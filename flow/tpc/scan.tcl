# Scan insertion by database edits
#
# The flow's own scan_replace fails on this kit, so flops are swapped and
# stitched here. SDFH has only QN, so every chain inverts from stage to stage.

# Instance paths of a wrapper module, read from the hierarchical netlist,
# whose module names carry the path of their single instance.
proc wrapper_instances {module} {
    global build
    set file [open $build/1_synth.v]
    set text [read $file]
    close $file
    set paths {}
    foreach {match path} [regexp -all -inline "\nmodule \\\\${module}\\\$tpc\\.(\\S+) " $text] {
        lappend paths [string map {. /} $path]
    }
    return [lsort $paths]
}

proc under_any {name paths} {
    foreach path $paths {
        if {[string match $path/* $name]} {
            return 1
        }
    }
    return 0
}

proc swap_scan_flops {} {
    global kit
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan: no scan_en net"
    }

    # The reset synchronizers are non-scan by design.
    set keep [wrapper_instances tpc_reset_sync]
    if {![llength $keep]} {
        error "scan: no tpc_reset_sync instance in the netlist"
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![dict exists $kit(scan_twin) $master_name]} continue
        if {[under_any $name $keep]} {
            incr kept
            continue
        }
        set twin [$db findMaster [dict get $kit(scan_twin) $master_name]]
        set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan twins, $kept kept in [join $keep {, }]"
}

proc stitch_scan_chains {chains report} {
    set block [ord::get_db_block]
    set first_stages {}
    foreach sync [wrapper_instances tpc_sync] {
        lappend first_stages {*}[first_stage_of $block $sync]
    }

    # Scan flops by clock branch, so that neighbours in a chain share a clock
    # gate and shift without the skew between branches, which would need
    # hold buffers on the scan inputs. Branches go west to east by their
    # centre, and each is walked in vertical bands of 10 um, up one band and
    # down the next.
    set dbu [$block getDbUnitsPerMicron]
    set band_width [expr {10 * $dbu}]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        lassign [$inst getLocation] x y
        dict lappend branches [$clock getName] [list $inst $x $y]
    }
    set order {}
    dict for {clock members} $branches {
        set centre [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
        lappend order [list $clock $centre]
    }
    set flops {}
    foreach entry [lsort -integer -index 1 $order] {
        set members [dict get $branches [lindex $entry 0]]
        set bands [dict create]
        foreach member $members {
            dict lappend bands [expr {[lindex $member 1] / $band_width}] $member
        }
        set up 1
        foreach band [lsort -integer [dict keys $bands]] {
            set members [lsort -integer -index 2 [dict get $bands $band]]
            if {!$up} {
                set members [lreverse $members]
            }
            lappend flops {*}$members
            set up [expr {!$up}]
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan: only $count scan flops for $chains chains"
    }

    set out [open $report w]
    puts $out "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
        set length [expr {$count / $chains + ($k < $count % $chains ? 1 : 0)}]
        set chain [lmap entry [lrange $flops $start [expr {$start + $length - 1}]] {lindex $entry 0}]
        incr start $length

        # A chain must not end on a synchronizer's first stage, whose output
        # would then also reach a port.
        set last [lindex $chain end]
        if {[$last getName] in $first_stages} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$k\]"]
        set scan_out [$block findBTerm "scan_out\[$k\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: no port scan_in\[$k\] or scan_out\[$k\]"
        }
        set previous [$scan_in getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]__qn]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties scan_out low until stitching: drop the tie and hand
        # the port to the last flop.
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} {
            drop_dead_tie $old
        }
        $scan_out connect $previous

        puts $out "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
        foreach inst $chain {
            puts $out "  [$inst getName]"
        }
    }
    close $out
    puts "scan: $count flops in $chains chains, listed in $report"
}

# The flop of a synchronizer whose D comes from outside it.
proc first_stage_of {block sync} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $sync/* $name]} continue
        set d [$inst findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
        set inside 0
        foreach iterm [[$d getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match $sync/* [[$iterm getInst] getName]]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend found $name
        }
    }
    return $found
}

# Remove a net that only a tie cell still drives.
proc drop_dead_tie {net} {
    if {[llength [$net getBTerms]]} return

    # Synthesis may have put a buffer between the tie and the port, so the
    # dead driver is followed back through buffers to the tie.
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            drop_dead_tie $input
        }
    }
}
