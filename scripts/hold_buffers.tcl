# Hold buffers of a tpc database: where they sit, which registers and clock
# branches they serve, and the clock skew behind them
# (openroad -no_init -exit scripts/hold_buffers.tcl, with BUILD, KIT_DIR,
# THREADS, FLOW_SDC, HOLD_ODB, and SPEF_DIR for a routed database)

foreach variable {BUILD KIT_DIR THREADS FLOW_SDC HOLD_ODB} {
    if {![info exists ::env($variable)]} {
        puts "HOLD FAIL $variable is not set"
        exit 1
    }
}
set odb_file $::env(HOLD_ODB)
set stage [file rootname [file tail $odb_file]]
set stage_dir [file dirname $odb_file]
set routed [expr {$stage in {5_route 5_eco 6_final}}]

# stage databases in flow order
set stage_names {3_place 4_cts 4_2_shift 5_1_grt}
if {$routed} {
    lappend stage_names 5_route
}
if {$stage in {5_eco 6_final}} {
    lappend stage_names 5_eco
}
set stage_files {}
foreach name $stage_names {
    lappend stage_files $name $stage_dir/$name.odb
}
set inputs [list $odb_file $::env(FLOW_SDC) $::env(KIT_DIR)/kit.tcl {*}[dict values $stage_files]]

# A shift run takes the port registers of the functional run (see below).
set mode [string map {tpc_ {}} [file rootname [file tail $::env(FLOW_SDC)]]]
set port_file $::env(BUILD)/reports/hold_buffers.$stage.port_registers.txt
if {$mode ne "func"} {
    lappend inputs $port_file
}

# Routed databases are timed with sign-off's extraction, one SPEF a corner.
if {$routed} {
    if {![info exists ::env(SPEF_DIR)]} {
        puts "HOLD FAIL SPEF_DIR is not set for the routed database $stage"
        exit 1
    }
    lappend inputs $::env(SPEF_DIR)/SS.spef $::env(SPEF_DIR)/FF.spef
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "HOLD FAIL missing $file"
        exit 1
    }
}

source [file dirname [info script]]/../flow/tpc/setup.tcl
set report $build/reports/hold_buffers.$stage.$mode.rpt
set table $build/reports/hold_buffers.$stage.$mode.csv

# The resizer names its hold buffers hold<n>, in the hierarchy of the pin
# it repairs. The ECO's shift buffers are eco_shift_hold<n>.
proc is_hold_buffer {name} {
    return [regexp {(^|/)(eco_shift_)?hold[0-9]+$} $name]
}

# Stage of each hold buffer: the first stage database that holds it
proc hold_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[is_hold_buffer [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

set stage_margin [dict create 3_place $margin(place,hold) 4_cts $margin(cts,hold) \
    4_2_shift $margin(shift,hold) 5_1_grt $margin(route,hold) 5_eco $margin(eco,hold)]
set stage_holds [dict create]
set stage_added [dict create]
set previous [dict create]
dict for {name file} $stage_files {
    set names [hold_names $file]
    dict set stage_holds $name $names
    set added 0
    foreach buffer [dict keys $names] {
        if {![dict exists $previous $buffer]} {
            incr added
        }
    }
    dict set stage_added $name $added
    set previous $names
}

proc stage_of {buffer} {
    global stage_holds
    dict for {name names} $stage_holds {
        if {[dict exists $names $buffer]} {
            return $name
        }
    }
    return later
}

set columns {buffer master stage launch launch_unit launch_leaf launch_gate launch_arrival endpoint capture
    capture_unit capture_leaf capture_gate capture_arrival skew slack chain setup_capture setup_launch cause}

# the database under study
read_db $odb_file
apply_dont_use
set_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

set holds {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
        lappend holds $inst
        dict incr masters [[$inst getMaster] getName]
    }
}

set out [open $report w]
puts $out "hold buffers of $stage ($odb_file), $mode constraints"
puts $out ""
puts $out [format "%-14s %10s %10s" stage added holds_now]
dict for {name added} $stage_added {
    set now [llength [lmap inst $holds {expr {[stage_of [$inst getName]] eq $name ? 1 : [continue]}}]]
    puts $out [format "%-14s %10d %10d" $name $added $now]
}
puts $out [format "%-14s %10s %10d" later - \
    [llength [lmap inst $holds {expr {[stage_of [$inst getName]] eq "later" ? 1 : [continue]}}]]]
puts $out "masters: $masters"

# Units: the first level of the hierarchy, with their registers and macros
set unit_registers [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        dict incr unit_registers [unit_of [$inst getName]]
    }
}
puts $out ""
puts $out [format "%-26s %10s" unit registers]
foreach unit [lsort [dict keys $unit_registers]] {
    puts $out [format "%-26s %10d" $unit [dict get $unit_registers $unit]]
}

if {![llength $holds]} {
    puts $out ""
    puts $out "0 hold buffers"
    close $out
    set file [open $table w]
    puts $file [join $columns ,]
    close $file
    puts [exec cat $report]
    exit 0
}

# parasitics as the stage had them
if {$routed} {
    read_spef -corner slow $::env(SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(SPEF_DIR)/FF.spef
    set parasitics "sign-off SPEF per corner"
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so they are read again on these
# parasitics as the flow's stages do.
read_constraints
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min
puts $out "parasitics: $parasitics"

# Worst fast-corner hold path through a pin
proc fast_min_path {pin} {
    set worst ""
    set worst_slack ""
    foreach edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne "fast"} continue
            set slack [$path slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst $path
                set worst_slack $slack
            }
        }
        $paths finish
    }
    return $worst
}

proc clock_pin_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Clock arrival at the fast corner (ps), leaf net, first clock gate above
# it, and the flow's own cells on the way up to the root
set clock_cache [dict create]
proc clock_info {inst} {
    global clock_cache
    set iterm [clock_pin_of $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return [dict create leaf none gate none marks {} arrival ""]
    }
    set leaf [$iterm getNet]
    set key [$leaf getName]
    if {![dict exists $clock_cache $key]} {
        set gate none
        set marks {}
        set net $leaf
        for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL"} break
            set name [$driver getName]
            set master [[$driver getMaster] getName]
            if {[string match *_skew_* $name]} {
                lappend marks lane_skew
            } elseif {[string match *_clock_delay_* $name]} {
                lappend marks port_delay
            }
            if {[string match ICG* $master]} {
                if {$gate eq "none"} {
                    set gate [string map {\\ {}} $name]
                }
                set input [$driver findITerm CLK]
            } elseif {$name eq "u_ring_clock_mux/u_mux"} {
                lappend marks ring_mux
                break
            } else {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set clock_cache $key [dict create leaf [string map {\\ {}} $key] gate $gate marks [lsort -unique $marks]]
    }
    set info [dict get $clock_cache $key]
    dict set info arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    return $info
}

proc clock_arrival {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner eq "fast"} {
            set found [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $found
}

proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# Endpoint fed by a hold buffer: follow the load with the worst hold slack
# until a register, a macro or an output port.
proc endpoint_of {inst} {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set path {}
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        set best ""
        set best_slack ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slack [slack_of [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] min]
            if {$slack ne "" && ($best_slack eq "" || $slack < $best_slack)} {
                set best $iterm
                set best_slack $slack
            }
        }
        foreach bterm [$net getBTerms] {
            set slack [slack_of [get_ports [$bterm getName]] min]
            if {$slack ne "" && ($best_slack eq "" || $slack < $best_slack)} {
                set best $bterm
                set best_slack $slack
            }
        }
        if {$best eq ""} {
            return [list NULL $path]
        }
        if {[string match *dbBTerm* $best]} {
            return [list $best $path]
        }
        set next [$best getInst]
        if {[clock_pin_of $next] ne "NULL" || [[$next getMaster] isBlock]} {
            return [list $best $path]
        }
        lappend path [$next getName]
        set net NULL
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list NULL $path]
}

# The port budgets count from the mean clock arrival of the registers, so
# that mean stands in for the clock arrival at a port.
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set time [clock_arrival $pin]
    if {$time ne ""} {
        lappend arrivals $time
    }
}
if {![llength $arrivals]} {
    puts "HOLD FAIL no fast-corner clock arrival at the clk_core registers"
    exit 1
}
set port_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out [format "clk_core mean arrival at the fast corner %.1f ps over %d registers" $port_arrival [llength $arrivals]]

# Port registers, as the tree stage balances them
# The tree stage finds them with the functional constraints. With the shift
# constraints the same search from the inputs had not ended after 40 minutes
# on R18's global route, so a shift run reads the list of the functional run
# on the same database.
set port_registers [dict create]
if {$mode eq "func"} {
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9] {
        dict set port_registers [get_full_name [[$path_end pin] instance]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9] {
        dict set port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]] 1
    }
    set file [open $port_file w]
    puts $file [join [dict keys $port_registers] \n]
    close $file
} else {
    set file [open $port_file]
    foreach name [split [string trim [read $file]] \n] {
        dict set port_registers $name 1
    }
    close $file
}
puts $out "port registers: [dict size $port_registers]"

# Worst setup slack at the slow corner between units, from the worst path
# of each endpoint
set pair_setup [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 1e9] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set key [list [expr {[string match */* $start] ? [unit_of $start] : "port"}] \
        [expr {[string match */* $end] ? [unit_of $end] : "port"}]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $pair_setup $key] || $slack < [dict get $pair_setup $key]} {
        dict set pair_setup $key $slack
    }
}

# Own delay of every hold buffer on its worst fast-corner path
set own_delay [dict create]
foreach inst $holds {
    set name [$inst getName]
    set input [fast_min_path [get_pins $name/A]]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set output [fast_min_path [get_pins $name/[[$output getMTerm] getName]]]
    if {$input ne "" && $output ne ""} {
        dict set own_delay $name [expr {([$output arrival] - [$input arrival]) * 1e12}]
    }
}

proc end_name {end} {
    if {[string match *dbBTerm* $end]} {
        return [$end getName]
    }
    return [string map {\\ {}} [[$end getInst] getName]/[[$end getMTerm] getName]]
}

# One row a hold buffer
set rows {}
set untimed 0
foreach inst $holds {
    set name [$inst getName]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set path [fast_min_path [get_pins $name/[[$output getMTerm] getName]]]
    lassign [endpoint_of $inst] end downstream
    if {$path eq "" || $end eq "NULL"} {
        incr untimed
        lappend rows [dict create buffer [string map {\\ {}} $name] master [[$inst getMaster] getName] \
            stage [stage_of $name] cause untimed]
        continue
    }
    set row [dict create buffer [string map {\\ {}} $name] master [[$inst getMaster] getName] stage [stage_of $name]]
    dict set row slack [expr {[$path slack] * 1e12}]

    # hold buffers of the same chain, upstream on the path and downstream
    set chain 0.0
    foreach pin [$path pins] {
        set full [get_full_name $pin]
        if {![string match */* $full]} continue
        set cell_name [join [lrange [split $full /] 0 end-1] /]
        if {![is_hold_buffer $cell_name] || [lindex [split $full /] end] eq "A"} continue
        set db_name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $own_delay $db_name]} {
            set chain [expr {$chain + [dict get $own_delay $db_name]}]
        }
    }
    foreach cell $downstream {
        if {[is_hold_buffer $cell] && [dict exists $own_delay $cell]} {
            set chain [expr {$chain + [dict get $own_delay $cell]}]
        }
    }
    dict set row chain $chain

    # launch
    set start [[$path start_path] pin]
    set start_name [get_full_name $start]
    if {[string match */* $start_name]} {
        set launch [sta::sta_to_db_inst [$start instance]]
        dict set row launch [string map {\\ {}} [$launch getName]]
        dict set row launch_unit [unit_of [$launch getName]]
        set info [clock_info $launch]
        dict set row launch_port [dict exists $port_registers [dict get $row launch]]
        dict set row launch_macro [[$launch getMaster] isBlock]
        dict set row setup_launch [slack_of $start max]
    } else {
        dict set row launch $start_name
        dict set row launch_unit port
        set info [dict create leaf port gate none marks {} arrival $port_arrival]
        dict set row launch_port 0
        dict set row launch_macro 0
        dict set row setup_launch ""
    }
    foreach key {leaf gate marks arrival} {
        dict set row launch_$key [dict get $info $key]
    }

    # capture
    dict set row endpoint [end_name $end]
    if {[string match *dbBTerm* $end]} {
        dict set row capture [$end getName]
        dict set row capture_unit port
        set info [dict create leaf port gate none marks {} arrival $port_arrival]
        dict set row capture_port 0
        dict set row capture_macro 0
        dict set row setup_capture [slack_of [get_ports [$end getName]] max]
    } else {
        set capture [$end getInst]
        dict set row capture [string map {\\ {}} [$capture getName]]
        dict set row capture_unit [unit_of [$capture getName]]
        set info [clock_info $capture]
        dict set row capture_port [dict exists $port_registers [dict get $row capture]]
        dict set row capture_macro [[$capture getMaster] isBlock]
        dict set row setup_capture [slack_of [get_pins [$capture getName]/[[$end getMTerm] getName]] max]
    }
    foreach key {leaf gate marks arrival} {
        dict set row capture_$key [dict get $info $key]
    }
    set skew ""
    if {[dict get $row launch_arrival] ne "" && [dict get $row capture_arrival] ne ""} {
        set skew [expr {[dict get $row capture_arrival] - [dict get $row launch_arrival]}]
    }
    dict set row skew $skew

    # Cause in the tree, first match in this order
    set marks [concat [dict get $row launch_marks] [dict get $row capture_marks]]
    set lane_launch [expr {"lane_skew" in [dict get $row launch_marks]}]
    set lane_capture [expr {"lane_skew" in [dict get $row capture_marks]}]
    if {[dict get $row launch_macro] || [dict get $row capture_macro]} {
        set cause {SRAM leaf}
    } elseif {"ring_mux" in $marks} {
        set cause {ring clock mux}
    } elseif {$lane_launch != $lane_capture} {
        set cause {lane useful skew}
    } elseif {[dict get $row launch_unit] eq "port" || [dict get $row capture_unit] eq "port"} {
        set cause {I/O port}
    } elseif {"port_delay" in $marks || [dict get $row launch_port] || [dict get $row capture_port]} {
        set cause {port register}
    } elseif {[dict get $row launch_gate] ne [dict get $row capture_gate]} {
        set cause {gate branch}
    } else {
        set cause {register tree}
    }
    dict set row cause $cause
    lappend rows $row
}

# per-buffer table
set file [open $table w]
puts $file [join $columns ,]
foreach row $rows {
    set values {}
    foreach column $columns {
        set value [expr {[dict exists $row $column] ? [dict get $row $column] : ""}]
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.1f $value]
        }
        lappend values $value
    }
    puts $file [join $values ,]
}
close $file

proc median {values} {
    set values [lsort -real [lmap value $values {expr {$value eq "" ? [continue] : $value}}]]
    if {![llength $values]} {
        return ""
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc minimum {values} {
    set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc ps {value} {
    if {$value eq ""} {
        return n/a
    }
    return [format %.1f $value]
}

# A buffer is put down to skew when its path, without the hold buffers on
# it, would meet its stage's hold margin at zero skew.
proc skew_explains {row} {
    global stage_margin margin
    if {![dict exists $row skew] || [dict get $row skew] eq "" || [dict get $row skew] <= 0} {
        return 0
    }
    set stage [dict get $row stage]
    set target [expr {[dict exists $stage_margin $stage] ? [dict get $stage_margin $stage] : $margin(route,hold)}]
    set bare [expr {[dict get $row slack] - [dict get $row chain]}]
    return [expr {$bare + [dict get $row skew] >= $target}]
}

# Share of a buffer that the skew accounts for: a chain needs that much less
# delay at zero skew.
proc skew_share {row} {
    if {![dict exists $row skew] || [dict get $row skew] eq "" || [dict get $row skew] <= 0} {
        return 0.0
    }
    set chain [dict get $row chain]
    if {$chain <= 0} {
        return 0.0
    }
    return [expr {min(1.0, [dict get $row skew] / $chain)}]
}

proc shares {group} {
    set total 0.0
    set whole 0
    foreach row $group {
        set total [expr {$total + [skew_share $row]}]
        incr whole [skew_explains $row]
    }
    return [list [expr {round($total)}] $whole]
}

# stage columns of the tables
set stages {4_cts 4_2_shift 5_1_grt}
if {"5_eco" in $stage_names} {
    lappend stages 5_eco
}
set stage_labels [dict create 4_cts tree 4_2_shift shift 5_1_grt grt 5_eco eco]
set stage_header [join [lmap name $stages {format %6s [dict get $stage_labels $name]}]]
proc stage_columns {group} {
    global stages
    set counts {}
    foreach name $stages {
        lappend counts [format %6d [llength [lmap row $group {expr {[dict get $row stage] eq $name ? 1 : [continue]}}]]]
    }
    return [join $counts]
}

proc group_rows {rows key} {
    set groups [dict create]
    foreach row $rows {
        dict lappend groups [dict get $row $key] $row
    }
    return $groups
}

proc by_size {groups} {
    set sizes {}
    dict for {key group} $groups {
        lappend sizes [list $key [llength $group]]
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
}

set timed [lmap row $rows {expr {[dict get $row cause] eq "untimed" ? [continue] : $row}}]
puts $out ""
puts $out "[llength $holds] hold buffers, [llength $timed] timed, $untimed without a fast-corner path or endpoint"
puts $out "skew: capture clock arrival minus launch clock arrival at the fast corner (ps)"
puts $out "share: buffers that the skew accounts for, whole: buffers whose path meets its stage margin at zero skew with none"
puts $out "setup: worst slow-corner slack at the capture pins and at the launch outputs (ps)"

puts $out ""
puts $out "by stage"
puts $out "(untimed: without a path in this run, scan_in: timed buffers whose path ends on a scan input)"
puts $out [format "%-14s %8s %8s %8s %10s %10s %7s %7s %10s %10s" stage buffers untimed scan_in skew_med skew_gt20 share whole \
    setup_capt setup_launch]
foreach name [concat $stages [lmap other $stage_names {expr {$other in $stages ? [continue] : $other}}] later] {
    set group [lmap row $timed {expr {[dict get $row stage] eq $name ? $row : [continue]}}]
    set missing [llength [lmap row $rows {expr {[dict get $row stage] eq $name && [dict get $row cause] eq "untimed" ? 1 : [continue]}}]]
    if {![llength $group] && !$missing} continue
    set wide [llength [lmap row $group {expr {[dict get $row skew] ne "" && [dict get $row skew] > 20 ? 1 : [continue]}}]]
    set scan [llength [lmap row $group {expr {[string match */SI [dict get $row endpoint]] ? 1 : [continue]}}]]
    puts $out [format "%-14s %8d %8d %8d %10s %10d %7d %7d %10s %10s" $name [llength $group] $missing $scan \
        [ps [median [lmap row $group {dict get $row skew}]]] $wide {*}[shares $group] \
        [ps [minimum [lmap row $group {dict get $row setup_capture}]]] [ps [minimum [lmap row $group {dict get $row setup_launch}]]]]
}

puts $out ""
puts $out "by cause"
puts $out [format "%-18s %8s %s %10s %7s %7s %10s %10s" cause buffers $stage_header skew_med share whole setup_capt setup_launch]
set groups [group_rows $timed cause]
foreach cause [by_size $groups] {
    set group [dict get $groups $cause]
    puts $out [format "%-18s %8d %s %10s %7d %7d %10s %10s" $cause [llength $group] [stage_columns $group] \
        [ps [median [lmap row $group {dict get $row skew}]]] {*}[shares $group] \
        [ps [minimum [lmap row $group {dict get $row setup_capture}]]] [ps [minimum [lmap row $group {dict get $row setup_launch}]]]]
}

puts $out ""
puts $out "by unit pair (setup_fwd: worst path launch unit to capture unit, setup_back: the opposite way)"
puts $out [format "%-24s %-24s %8s %s %10s %7s %10s %10s" launch capture buffers $stage_header skew_med share setup_fwd setup_back]
set paired {}
foreach row $timed {
    dict set row pair [list [dict get $row launch_unit] [dict get $row capture_unit]]
    lappend paired $row
}
set groups [group_rows $paired pair]
foreach pair [by_size $groups] {
    set group [dict get $groups $pair]
    lassign $pair launch capture
    set forward [expr {[dict exists $pair_setup $pair] ? [dict get $pair_setup $pair] : ""}]
    set back [list $capture $launch]
    set back [expr {[dict exists $pair_setup $back] ? [dict get $pair_setup $back] : ""}]
    puts $out [format "%-24s %-24s %8d %s %10s %7d %10s %10s" $launch $capture [llength $group] [stage_columns $group] \
        [ps [median [lmap row $group {dict get $row skew}]]] [lindex [shares $group] 0] [ps $forward] [ps $back]]
}

puts $out ""
puts $out "by skew bin"
puts $out [format "%-14s %8s %s %7s %7s" skew_ps buffers $stage_header share whole]
set edges {-40 -20 0 20 40 60 80 100}
set bins [dict create]
foreach row $timed {
    set skew [dict get $row skew]
    if {$skew eq ""} {
        set bin "no clock"
    } elseif {$skew < [lindex $edges 0]} {
        set bin "< [lindex $edges 0]"
    } elseif {$skew >= [lindex $edges end]} {
        set bin ">= [lindex $edges end]"
    } else {
        foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
            if {$skew >= $low && $skew < $high} {
                set bin "$low to $high"
            }
        }
    }
    dict lappend bins $bin $row
}
set order [list "no clock" "< [lindex $edges 0]"]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend order "$low to $high"
}
lappend order ">= [lindex $edges end]"
foreach bin $order {
    if {![dict exists $bins $bin]} continue
    set group [dict get $bins $bin]
    puts $out [format "%-14s %8d %s %7d %7d" $bin [llength $group] [stage_columns $group] {*}[shares $group]]
}

puts $out ""
puts $out "by clock gate pair (none: the ungated register tree)"
puts $out [format "%-34s %-34s %8s %10s %7s %7s" launch_gate capture_gate buffers skew_med share whole]
set paired {}
foreach row $timed {
    dict set row gates [list [dict get $row launch_gate] [dict get $row capture_gate]]
    lappend paired $row
}
set groups [group_rows $paired gates]
foreach gates [by_size $groups] {
    set group [dict get $groups $gates]
    puts $out [format "%-34s %-34s %8d %10s %7d %7d" {*}$gates [llength $group] \
        [ps [median [lmap row $group {dict get $row skew}]]] {*}[shares $group]]
}

foreach side {capture launch} {
    puts $out ""
    puts $out "$side leaves with the most buffers"
    puts $out [format "%-46s %-32s %8s %9s %9s %9s %7s" leaf gate buffers arrival other skew_med share]
    set other [expr {$side eq "capture" ? "launch" : "capture"}]
    set groups [group_rows $timed ${side}_leaf]
    foreach leaf [lrange [by_size $groups] 0 24] {
        set group [dict get $groups $leaf]
        puts $out [format "%-46s %-32s %8d %9s %9s %9s %7d" $leaf [dict get [lindex $group 0] ${side}_gate] [llength $group] \
            [ps [median [lmap row $group {dict get $row ${side}_arrival}]]] \
            [ps [median [lmap row $group {dict get $row ${other}_arrival}]]] \
            [ps [median [lmap row $group {dict get $row skew}]]] [lindex [shares $group] 0]]
    }
}
# SRAM clock pins against the registers that write them. Moving a macro's
# clock by some ps takes that much from the setup slack at its inputs and
# from the hold slack at its outputs.
puts $out ""
puts $out "SRAMs (setup at the slow corner, hold at the fast corner)"
puts $out [format "%-40s %8s %9s %9s %10s %10s %10s" macro buffers clock_ps launch_ps setup_in setup_out hold_out]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set group [lmap row $timed {expr {[dict get $row capture] eq $name ? $row : [continue]}}]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend inputs [slack_of $pin max]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    puts $out [format "%-40s %8d %9s %9s %10s %10s %10s" $name [llength $group] [ps [dict get [clock_info $inst] arrival]] \
        [ps [median [lmap row $group {dict get $row launch_arrival}]]] [ps [minimum $inputs]] \
        [ps [minimum [lmap pin $outputs {slack_of $pin max}]]] [ps [minimum [lmap pin $outputs {slack_of $pin min}]]]]
}

close $out
puts [exec cat $report]
puts "table: $table"
