# Timed probes of the shift stage's search from the ring registers
#
# The environment is the shift stage's (BUILD, KIT_DIR, THREADS, FLOW_SDC,
# FLOW_SCAN_ENABLE_FREE, FLOW_CORNERS), with SEARCH_STEPS, SEARCH_OUT and
# optionally SEARCH_LOAD=once.
source [file dirname [info script]]/../flow/tpc/setup.tcl

set probe_out $::env(SEARCH_OUT)
file mkdir $probe_out
set probe_clock [clock milliseconds]

proc probe_rss {} {
    set status [open /proc/[pid]/status]
    set text [read $status]
    close $status
    regexp {VmRSS:\s+(\d+)} $text -> rss
    regexp {VmHWM:\s+(\d+)} $text -> peak
    return [format "rss %.2f GB, peak %.2f GB" [expr {$rss / 1048576.0}] [expr {$peak / 1048576.0}]]
}

proc probe_note {step started text} {
    set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "probe %-28s %9.1f s  %s  (%s)" $step $elapsed $text [probe_rss]]
    flush stdout
}

proc probe_write {file_name pins} {
    global probe_out
    set out [open $probe_out/$file_name w]
    foreach pin_name [lsort -unique [lmap pin $pins {get_full_name $pin}]] {
        puts $out $pin_name
    }
    close $out
}

proc probe_counts {} {
    set found {}
    foreach command {tag_count tag_group_count clk_info_count path_count} {
        if {[llength [info commands ::sta::$command]]} {
            lappend found $command [::sta::$command]
        }
    }
    return $found
}

# session as in the shift stage
set ::clock_tree_built 1
if {[info exists ::env(SEARCH_LOAD)] && $::env(SEARCH_LOAD) eq "once"} {
    # The constraints are read once, after the parasitics, so that the SDC
    # chooses one reference register only.
    read_db $build/4_cts.odb
    apply_dont_use
    set_parasitics
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
    estimate_parasitics -placement
    read_constraints
    set_propagated_clock [all_clocks]
} else {
    load_stage 4_cts
    set_propagated_clock [all_clocks]
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
    update_parasitics placement
}
set block [ord::get_db_block]
probe_note load $probe_clock "corners $::kit_corners, scan enable [expr {[info exists ::flow_scan_enable_free] ? {free} : {held}}]"

# ring registers, as the shift stage finds them
set mux_output [[[$block findInst u_ring_clock_mux/u_mux] findITerm Y] getNet]
set pending [list $mux_output]
set ring_registers {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend ring_registers [$inst getName]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}
set ring_names [dict create]
foreach register $ring_registers {
    dict set ring_names [string map {\\ {}} $register] 1
}
set ring_outputs {}
foreach register $ring_registers {
    foreach output_pin {QN Q} {
        set found [get_pins -quiet $register/$output_pin]
        if {[llength $found]} {
            lappend ring_outputs {*}$found
        }
    }
}
puts "probe ring registers [llength $ring_registers], output pins [llength $ring_outputs]"
puts "probe data pins of all registers [llength [all_registers -data_pins]]"

# probes
set probe_from $ring_outputs
foreach step $::env(SEARCH_STEPS) {
    set fields [split $step :]
    set kind [lindex $fields 0]
    set started [clock milliseconds]
    switch $kind {
        fanout {
            # every endpoint that the ring outputs reach, timed or not
            set reached [get_fanout -from $probe_from -endpoints_only -flat -trace_arcs enabled]
            set register_pins 0
            set port_pins 0
            foreach pin $reached {
                if {![string match */* [get_full_name $pin]]} {
                    incr port_pins
                } else {
                    incr register_pins
                }
            }
            probe_write fanout_[llength $probe_from].txt $reached
            probe_note $step $started "[llength $reached] endpoints ($register_pins cell pins, $port_pins ports)"
        }
        fanout_slack {
            # worst min slack of each reached endpoint, whatever its startpoint
            set reached [get_fanout -from $probe_from -endpoints_only -flat -trace_arcs enabled]
            set timed {}
            foreach pin $reached {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < 1e20} {
                    lappend timed $pin
                }
            }
            probe_write fanout_timed_[llength $probe_from].txt $timed
            probe_note $step $started "[llength $reached] endpoints, [llength $timed] with a min slack"
        }
        paths {
            # the shift stage's search, with its path count and slack limit
            lassign $fields kind count slack_limit
            if {$slack_limit eq ""} {
                set slack_limit 1e9
            }
            set path_ends [find_timing_paths -from $probe_from -path_delay min -group_path_count $count \
                -endpoint_path_count 1 -slack_max $slack_limit]
            set ends [lmap path_end $path_ends {$path_end pin}]
            probe_write paths_${count}_[llength $probe_from].txt $ends
            probe_note $step $started "[llength $path_ends] path ends, [llength [lsort -unique $ends]] endpoints, [probe_counts]"
        }
        from {
            # every n-th ring output, to see how the search grows with its startpoints
            set wanted [lindex $fields 1]
            if {$wanted eq "all"} {
                set probe_from $ring_outputs
            } else {
                set stride [expr {max(1, [llength $ring_outputs] / $wanted)}]
                set probe_from {}
                for {set index 0} {$index < [llength $ring_outputs] && [llength $probe_from] < $wanted} {incr index $stride} {
                    lappend probe_from [lindex $ring_outputs $index]
                }
            }
            probe_note $step $started "[llength $probe_from] startpoints"
        }
        latches {
            set latch_pins [all_registers -level_sensitive -clock_pins]
            set icg [lindex [get_lib_cells */ICGx2_ASAP7_75t_L] 0]
            set arcs {}
            foreach arc_set [$icg timing_arc_sets] {
                lappend arcs "[[$arc_set from] name]->[[$arc_set to] name] [$arc_set role]"
            }
            probe_note $step $started "[llength [all_registers -level_sensitive]] latches, [llength $latch_pins] enable pins, ICGx2 arcs: [join $arcs {, }]"
        }
        reference {
            # the port delays' reference register, which the SDC leaves in its variable outside
            set reference_pin [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]
            set on_ring [dict exists $ring_names [get_full_name [$reference_pin instance]]]
            set chosen {}
            foreach key [lsort [array names ::clock_arrival::chosen]] {
                set chosen_name [lindex [split $key ,] 1]
                lappend chosen "$chosen_name (ring [dict exists $ring_names [file dirname $chosen_name]])"
            }
            probe_note $step $started "reference [get_full_name $reference_pin], ring register $on_ring, chosen over the session: [join $chosen {, }]"
        }
        debug {
            sta::set_debug search [expr {[llength $fields] > 1 ? [lindex $fields 1] : 1}]
            probe_note $step $started "search debug on"
        }
        counts {
            report_worst_slack -min
            probe_note $step $started [probe_counts]
        }
        default {
            error "probe: unknown step $step"
        }
    }
}
probe_note total $probe_clock done
