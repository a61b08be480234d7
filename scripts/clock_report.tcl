# Clock insertion delay and skew of the final layout at one corner, overall
# and at the port registers, from the extracted parasitics
# (openroad -no_init -exit scripts/clock_report.tcl, with BUILD, KIT_DIR,
# CORNER = slow or fast, SPEF and REPORT)

source $::env(KIT_DIR)/kit.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report $::env(REPORT)
foreach file [list $build/6_final.odb $spef] {
    if {![file exists $file]} {
        puts "CLOCK FAIL missing $file"
        exit 1
    }
}

# one corner, as sign-off times it
set libs(slow) [concat $kit(lib,SS,LVT) $kit(lib,SS,SLVT) $kit(macro_libs)]
set libs(fast) [concat $kit(lib,FF,LVT) $kit(lib,FF,SLVT) $kit(macro_libs,fast)]
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/tpc_func.sdc
set_propagated_clock [all_clocks]

# Registers at the ports: the ends of paths from the inputs and the starts
# of paths to the outputs, because every data port is registered at its pin.
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    dict set port_registers [get_full_name [[$path_end pin] instance]]/CLK 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set start [[$path_end path] start_path]
    dict set port_registers [get_full_name [[$start pin] instance]]/CLK 1
}

# early and late arrival of a clock's rising edge at a register clock pin
# (ps). A path's tag names its corner, clock and edge.
proc arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] && $name eq $clock} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return $times
}

# Arrivals are kept only once timing has been updated.
sta::worst_slack_cmd max

# count, minimum, mean, maximum and spread
proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# The SRAM clock pins are kept apart, because the tree clocks them ahead of
# their writers on purpose. Their lead is taken from the registers' mean.
set file [open $report w]
puts $file "clock insertion delay and skew, $corner corner, extracted parasitics"
puts $file [format "%-10s %-14s %8s %9s %9s %9s %9s %9s" clock pins count min_ps mean_ps max_ps skew_ps lead_ps]
set failures 0
foreach clock {clk_core ring_clk} {
    set groups [dict create registers {} ports {} sram {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set times [arrival $pin $clock]
        if {![llength $times]} continue
        set late [tcl::mathfunc::max {*}$times]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict lappend groups sram $late
            continue
        }
        dict lappend groups registers $late
        if {[dict exists $port_registers [get_full_name $pin]]} {
            dict lappend groups ports $late
        }
    }
    foreach group {registers ports} {
        if {![llength [dict get $groups $group]]} {
            puts "CLOCK FAIL no $group clock pins of $clock"
            incr failures
            continue
        }
        lassign [summary [dict get $groups $group]] count low mean high skew
        if {$group eq "registers"} {
            set register_mean $mean
        }
        puts $file [format "%-10s %-14s %8d %9.1f %9.1f %9.1f %9.1f %9s" $clock $group $count $low $mean $high $skew ""]
    }
    set sram [dict get $groups sram]
    if {$clock eq "clk_core" && ![llength $sram]} {
        puts "CLOCK FAIL no SRAM clock pins of $clock"
        incr failures
    }
    if {[llength $sram] && [info exists register_mean]} {
        lassign [summary $sram] count low mean high skew
        puts $file [format "%-10s %-14s %8d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock sram $count $low $mean $high $skew [expr {$register_mean - $mean}]]
    }
    unset -nocomplain register_mean
}
close $file
puts [exec cat $report]
if {$failures} {
    exit 1
}
