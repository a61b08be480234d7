# Stage reports

proc report_stage {name} {
    global build
    set file $build/reports/$name.rpt
    set block [ord::get_db_block]

    set cell_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set cell_area [expr {$cell_area / $dbu / $dbu}]

    set out [open $file w]
    puts $out "stage $name"
    puts $out [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
    foreach corner $::kit_corners {
        puts $out [format "%s setup WNS %.1f ps, TNS %.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
        puts $out [format "%s hold WNS %.1f ps, TNS %.1f ps" $corner \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    close $out

    report_checks -path_delay max -corner [lindex $::kit_corners 0] -format full_clock_expanded \
        -fields {slew cap fanout} > $build/reports/$name.setup.rpt
    report_checks -path_delay min -corner [lindex $::kit_corners end] > $build/reports/$name.hold.rpt
    puts [exec cat $file]
}

# Unit of a pin or instance name: the first level of the hierarchy
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] /]
    if {[llength $parts] < 2} {
        return top
    }
    return [lindex $parts 0]
}

# Worst setup paths at the slow corner, one per endpoint, with the logic
# depth and the split of the data delay into cells and wires. The paths are
# read back from report_checks because the Tcl path objects give no arcs.
# The launch flop's clock-to-output counts as a cell delay, not as a level.
proc report_worst_paths {name count} {
    global build
    utl::redirectStringBegin
    report_checks -path_delay max -corner slow -group_path_count [expr {50 * $count}] -endpoint_path_count 1 \
        -unique_paths_to_endpoint -fields {input_pins fanout} -digits 1
    set text [utl::redirectStringEnd]

    set rows {}
    set points {}
    foreach line [split $text \n] {
        if {[string match Startpoint:* $line]} {
            set points {}
            set fanout 0
        } elseif {[regexp {^\s*(\d+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> pin_fanout delay time pin cell]} {
            if {$pin_fanout ne "" && $pin_fanout > $fanout} {
                set fanout $pin_fanout
            }
            lappend points [list $pin $delay]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && [llength $points] > 1} {
            lappend rows [path_row $slack $points $fanout]
            set points {}
        }
    }
    set rows [lsort -real -index 0 $rows]

    # the worst path ending in each unit, then the worst paths overall
    set units {}
    set unit_rows {}
    foreach row $rows {
        set unit [lindex $row 2]
        if {$unit ni $units} {
            lappend units $unit
            lappend unit_rows $row
        }
    }
    set header [format "%8s  %-22s %-22s %5s %7s %7s %6s  %s" slack_ps start_unit end_unit depth cell_ps wire_ps fanout path]
    set file [open $build/reports/$name.paths.rpt w]
    puts $file "worst path into each unit"
    puts $file $header
    foreach row $unit_rows {
        puts $file [format "%8.1f  %-22s %-22s %5d %7.1f %7.1f %6d  %s" {*}$row]
    }
    puts $file "\n$count worst paths"
    puts $file $header
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        puts $file [format "%8.1f  %-22s %-22s %5d %7.1f %7.1f %6d  %s" {*}$row]
    }
    close $file
}

proc instance_of {pin} {
    return [join [lrange [split $pin /] 0 end-1] /]
}

proc path_row {slack points fanout} {
    # The capture clock's points follow the data arrival and begin again at
    # a CLK pin, so the data path ends ahead of the second CLK pin.
    set data {}
    set seen_data 0
    foreach point $points {
        lassign $point pin delay
        if {$seen_data && [string match */CLK $pin]} break
        lappend data $point
        set seen_data 1
    }
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous [lindex $data 0 0]
    foreach point [lrange $data 1 end] {
        lassign $point pin delay
        if {[instance_of $pin] eq [instance_of $previous]} {
            set cell [expr {$cell + $delay}]
            incr depth
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
    }
    set start [lindex $data 0 0]
    set end [lindex $data end 0]
    if {[string match */* $start]} {
        incr depth -1
        set start [instance_of $start]
    }
    return [list $slack [unit_of $start] [unit_of $end] $depth $cell $wire $fanout "$start -> $end"]
}

# Violating setup endpoints at the slow corner, counted by unit
proc report_failing_units {name} {
    global build
    set worst [dict create]
    set count [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set unit [unit_of [get_full_name [$path_end pin]]]
        set slack [expr {[$path_end slack] * 1e12}]
        dict incr count $unit
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
    }
    set file [open $build/reports/$name.units.rpt w]
    puts $file [format "%-30s %10s %12s" unit endpoints worst_ps]
    foreach unit [lsort [dict keys $count]] {
        puts $file [format "%-30s %10d %12.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
    }
    close $file
}

# Wire and pin capacitance of every signal and clock net at the slow corner,
# for the correlation with extraction
proc write_net_caps {file_name} {
    set scene [sta::cmd_scene]
    set file [open $file_name w]
    puts $file "net,wire_ff,pin_ff"
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
        set pins [expr {[$net pin_capacitance $scene max] * 1e15}]
        puts $file [format "%s,%.4f,%.4f" [get_full_name $net] $wire $pins]
    }
    close $file
}

# Setup slack of every endpoint at the slow corner and whether it meets the
# stage margin (ps)
proc write_endpoint_slacks {file_name margin} {
    set file [open $file_name w]
    puts $file "endpoint,slack_ps,meets_margin"
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 \
            -endpoint_path_count 1 -slack_max 1e9] {
        set slack [expr {[$path_end slack] * 1e12}]
        puts $file [format "%s,%.1f,%d" [get_full_name [$path_end pin]] $slack [expr {$slack >= $margin}]]
    }
    close $file
}

# Worst setup and hold slack of the port paths by interface and corner, for
# the correlation with sign-off. Groups pair a name with port patterns, and a
# group of inputs is timed from its ports, a group of outputs to them.
proc report_port_paths {name groups} {
    global build
    set out [open $build/reports/$name.ports.rpt w]
    puts $out "group\tcorner\tsetup_ps\thold_ps\tendpoint"
    foreach {group patterns} $groups {
        set ports [get_ports $patterns]
        foreach corner {slow fast} {
            set row [list $group $corner]
            set where ""
            foreach side {max min} {
                if {[get_property [lindex $ports 0] direction] eq "input"} {
                    set ends [find_timing_paths -from $ports -path_delay $side -corner $corner]
                } else {
                    set ends [find_timing_paths -to $ports -path_delay $side -corner $corner]
                }
                if {![llength $ends]} {
                    lappend row n/a
                    continue
                }
                # one path for each path group, so the worst is picked here
                set end [lindex $ends 0]
                foreach other $ends {
                    if {[$other slack] < [$end slack]} {
                        set end $other
                    }
                }
                lappend row [format %.1f [expr {[$end slack] * 1e12}]]
                if {$side eq "max"} {
                    set where [get_full_name [$end pin]]
                }
            }
            lappend row $where
            puts $out [join $row \t]
        }
    }
    close $out
}
