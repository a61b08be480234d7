# clk_core tree of the final layout by clock-gate branch at one corner
# (openroad -no_init -exit scripts/clock_branches.tcl, with BUILD, KIT_DIR,
# CORNER = slow, fast or typical, SPEF and REPORT; ODB for another database
# than 6_final.odb, and at typical POWER_TABLE for sign-off's
# power/instances.tsv)

foreach variable {BUILD KIT_DIR CORNER SPEF REPORT} {
    if {![info exists ::env($variable)]} {
        puts "BRANCHES FAIL $variable is not set"
        exit 1
    }
}
source $::env(KIT_DIR)/kit.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report $::env(REPORT)
set database $build/6_final.odb
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
}
set power_table ""
if {$corner eq "typical" && [info exists ::env(POWER_TABLE)]} {
    set power_table $::env(POWER_TABLE)
}
set constraints constraints/tpc_func.sdc
foreach input [concat $database $spef $constraints $power_table] {
    if {![file exists $input]} {
        puts "BRANCHES FAIL missing $input"
        exit 1
    }
}

# one corner, as sign-off times it
set libs(slow) [concat $kit(lib,SS,LVT) $kit(lib,SS,SLVT) $kit(macro_libs)]
set libs(fast) [concat $kit(lib,FF,LVT) $kit(lib,FF,SLVT) $kit(macro_libs,fast)]
set libs(typical) [concat $kit(lib,TT,LVT) $kit(lib,TT,SLVT) $kit(macro_libs)]
if {![info exists libs($corner)]} {
    puts "BRANCHES FAIL CORNER is $corner, not slow, fast or typical"
    exit 1
}
suppress_message STA 1212
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $database

read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# tree
# Every net below the clk_core pin is walked through the tree's buffers and
# inverters. A clock gate opens a branch named after its tpc_clock_gate
# instance. Each net records its branch ("" above the gates) and what it
# reaches below: gates, "ungated", "sram" and "tap" (any other load).
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
    puts "BRANCHES FAIL no clk_core pin in $database"
    exit 1
}
set net_branch [dict create]
set net_reach [dict create]
set buffers [dict create]
set gates [dict create]
set sinks [dict create]
set taps {}
set idle {}

proc walk {net branch} {
    global net_branch net_reach buffers gates sinks taps idle
    set reach {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set sinks $name [list sram $branch]
            lappend reach sram
        } elseif {[string match ICG* $master]} {
            set gate [string map {\\ {} /u_icg {}} $name]
            dict set gates $name $gate
            walk [[$inst findITerm GCLK] getNet] $gate
            lappend reach $gate
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            # The tree's dummy loads (clkload*) have no output net. A buffer
            # whose net drives nothing, such as one left behind when the
            # ring clock mux was moved up the tree, is counted with them.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
                dict set buffers $name [list dummy [$net getName]]
                if {$output ne "NULL"} {
                    lappend idle "$name ($master)"
                }
            } else {
                dict set buffers $name [list $master [$output getName]]
                lappend reach {*}[walk $output $branch]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set group [expr {$branch eq "" ? "ungated" : $branch}]
            dict set sinks $name [list $group $branch]
            lappend reach $group
        } else {
            lappend taps "$name/[[$iterm getMTerm] getName] on [$net getName]"
            lappend reach tap
        }
    }
    set reach [lsort -unique $reach]
    dict set net_branch [$net getName] $branch
    dict set net_reach [$net getName] $reach
    return $reach
}
walk [$port getNet] ""

# A net that reaches no load at all is idle, and one that clocks SRAM pins
# alone belongs to the SRAM group. Below a gate every other net belongs to
# that gate. Above the gates a net belongs to the one group it clocks (the
# lanes' skew buffers to their gate), and a net that clocks several, or
# only the ring clock mux, is shared trunk.
proc owner {net_name} {
    global net_branch net_reach
    set reach [dict get $net_reach $net_name]
    if {![llength $reach]} {
        return idle
    }
    if {$reach eq "sram"} {
        return sram
    }
    set branch [dict get $net_branch $net_name]
    if {$branch ne ""} {
        return $branch
    }
    set groups [lsearch -all -inline -not -regexp $reach {^(sram|tap)$}]
    if {[llength $groups] == 1} {
        return [lindex $groups 0]
    }
    return trunk
}

set groups [concat [lsort [dict values $gates]] ungated sram trunk idle]
foreach group $groups {
    set members($group) {}
    set nets($group) {}
}
dict for {name entry} $buffers {
    lappend members([owner [lindex $entry 1]]) $name
}
dict for {name gate} $gates {
    lappend members($gate) $name
}
dict for {net_name branch} $net_branch {
    lappend nets([owner $net_name]) $net_name
}

# routed wire
# Lengths are the centre lines of the routed segments, taken from the
# wire's path points, so that every layer is seen. dbWire getLength returns
# a pointer in Tcl.
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                lappend segments $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $segments
}

# Segments under 2 um are counted apart, because they are mostly the drops
# to the pins and the short jogs beside them.
set dbu [$block getDbUnitsPerMicron]
set unrouted {}
foreach group $groups {
    set wire_length($group) 0.0
    foreach net_name $nets($group) {
        set wire [[$block findNet $net_name] getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $net_name
            continue
        }
        foreach {layer length} [wire_segments $wire] {
            set length [expr {double($length) / $dbu}]
            if {![info exists layer_length($layer)]} {
                set layer_length($layer) 0.0
                set short_length($layer) 0.0
            }
            set layer_length($layer) [expr {$layer_length($layer) + $length}]
            if {$length < 2.0} {
                set short_length($layer) [expr {$short_length($layer) + $length}]
            }
            set wire_length($group) [expr {$wire_length($group) + $length}]
        }
    }
}

# capacitance from the SPEF
set unannotated {}
foreach group $groups {
    set wire_cap($group) 0.0
    set pin_cap($group) 0.0
    foreach net_name $nets($group) {
        set net [get_nets [string map {\\ {}} $net_name]]
        set wire_fF [expr {[$net wire_capacitance $scene max] * 1e15}]
        if {$wire_fF <= 0.0} {
            lappend unannotated $net_name
        }
        set wire_cap($group) [expr {$wire_cap($group) + $wire_fF}]
        set pin_cap($group) [expr {$pin_cap($group) + [$net pin_capacitance $scene max] * 1e15}]
    }
}

# late arrival of the rising edge of clk_core at a clock pin (ps)
proc late_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock_name] && $clock_name eq "clk_core"} {
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

# Arrivals are kept only once timing has been updated.
sta::worst_slack_cmd max

# Clock pins come from the timer and are matched to the walk, so a clock
# pin that the walk missed, or a sink that the timer does not clock, fails.
# The ring registers are found behind tpc_clock_mux, which this mode holds
# on ring_clk, so they have no clk_core arrival and are only counted.
foreach group $groups {
    set arrivals($group) {}
    set sink_count($group) 0
}
dict for {name entry} $sinks {
    incr sink_count([lindex $entry 0])
}
set off_tree {}
set behind_mux {}
set untimed {}
set sram_rows {}
foreach clock_pin [all_registers -clock clk_core -clock_pins] {
    set inst_name [[[sta::sta_to_db_pin $clock_pin] getInst] getName]
    if {[dict exists $gates $inst_name]} continue
    set time [late_arrival $clock_pin]
    if {![dict exists $sinks $inst_name]} {
        if {$time eq ""} {
            lappend behind_mux [get_full_name $clock_pin]
        } else {
            lappend off_tree [get_full_name $clock_pin]
        }
        continue
    }
    if {$time eq ""} {
        lappend untimed [get_full_name $clock_pin]
        continue
    }
    lassign [dict get $sinks $inst_name] group branch
    lappend arrivals($group) $time
    if {$group eq "sram"} {
        if {$branch eq ""} {
            set branch "above the gates"
        }
        lappend sram_rows [list [string map {\\ {}} $inst_name] $branch $time]
    }
}

# power
# At the typical corner the timer gives each tree cell's internal power and
# the switching of the net it drives (wire and pins). Every pin of the tree
# is set to toggle twice a clk_core cycle, as with every gate open. Left to
# itself, the timer takes a gate's output activity from a guess at its
# enable, which put the output stage's pipe branch at 80% of the clock where
# the workload keeps it open. Sign-off's table, when given, has the same
# split at the workload's own activity. Neither counts the net from the
# clk_core pin to the first buffer, which no cell of the block drives, nor
# the clock pins' internal power inside the registers and SRAMs.
if {$corner eq "typical"} {
    set tree_pins {}
    dict for {name entry} $buffers {
        lappend tree_pins [string map {\\ {}} $name]/A [string map {\\ {}} $name]/Y
    }
    dict for {name gate} $gates {
        lappend tree_pins [string map {\\ {}} $name]/CLK [string map {\\ {}} $name]/GCLK
    }
    set_power_activity -pins [get_pins $tree_pins] -activity 2 -duty 0.5 -clock [get_clocks clk_core]
}
set workload [dict create]
if {$power_table ne ""} {
    set table [open $power_table]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching
        dict set workload $name [list $internal $switching]
    }
    close $table
}
set parts {internal switching dummy load_internal load_switching load_dummy}
set missing_power {}
foreach group $groups {
    foreach part $parts {
        set power($group,$part) 0.0
    }
    if {$corner ne "typical"} continue
    foreach name $members($group) {
        set plain [string map {\\ {}} $name]
        set dummy [expr {[dict exists $buffers $name] && [lindex [dict get $buffers $name] 0] eq "dummy"}]
        lassign [sta::instance_power [get_cells $plain] $scene] internal switching
        set power($group,internal) [expr {$power($group,internal) + $internal * 1e6}]
        set power($group,switching) [expr {$power($group,switching) + $switching * 1e6}]
        if {$dummy} {
            set power($group,dummy) [expr {$power($group,dummy) + ($internal + $switching) * 1e6}]
        }
        if {$power_table eq ""} continue
        if {![dict exists $workload $plain]} {
            lappend missing_power $plain
            continue
        }
        lassign [dict get $workload $plain] internal switching
        set power($group,load_internal) [expr {$power($group,load_internal) + $internal * 1e6}]
        set power($group,load_switching) [expr {$power($group,load_switching) + $switching * 1e6}]
        if {$dummy} {
            set power($group,load_dummy) [expr {$power($group,load_dummy) + ($internal + $switching) * 1e6}]
        }
    }
}

# whole tree
set total_groups $groups
lappend groups total
foreach name {members nets arrivals} {
    set ${name}(total) [concat {*}[lmap group $total_groups {set ${name}($group)}]]
}
foreach name {sink_count wire_length wire_cap pin_cap} {
    set ${name}(total) [tcl::mathop::+ {*}[lmap group $total_groups {set ${name}($group)}]]
}
foreach part $parts {
    set power(total,$part) [tcl::mathop::+ {*}[lmap group $total_groups {set power($group,$part)}]]
}

# report
proc spread {values} {
    if {![llength $values]} {
        return [list - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [lmap value [list $low $mean $high [expr {$high - $low}]] {format %.1f $value}]
}

proc count_cells {names pattern} {
    global buffers
    set count 0
    foreach name $names {
        if {[dict exists $buffers $name] && [string match $pattern [lindex [dict get $buffers $name] 0]]} {
            incr count
        }
    }
    return $count
}

set file [open $report w]
puts $file "clk_core tree by clock-gate branch, $corner corner"
puts $file "database     [file normalize $database]"
puts $file "constraints  $constraints (functional mode), clocks propagated"
puts $file "parasitics   [file normalize $spef]"
puts $file "libraries    [join [lmap lib $libs($corner) {file tail $lib}] {, }]"
puts $file "arrival      late, rising edge of clk_core at the clock pin, with the SDC's derates (ps)"
puts $file ""
set columns "%-26s %6s %6s %8s %8s %8s %7s %5s %5s %6s %5s %9s"
puts $file [format $columns branch sinks timed min_ps mean_ps max_ps skew_ps bufs invs dummy nets wire_um]
foreach group $groups {
    puts $file [format $columns $group $sink_count($group) [llength $arrivals($group)] {*}[spread $arrivals($group)] \
        [count_cells $members($group) BUF*] [count_cells $members($group) *INV*] [count_cells $members($group) dummy] \
        [llength $nets($group)] [format %.1f $wire_length($group)]]
}
puts $file ""
puts $file "A gate's row holds the registers below it, its own ICG (not counted as a buffer) and the buffers that clock only it."
puts $file "dummy: the tree's dummy loads, cells whose output drives nothing."
puts $file "ungated: registers above every gate and the buffers that clock only them."
puts $file "sram: the SRAM clock pins, each SRAM's own clock buffer and its net."
puts $file "trunk: the nets above the gates that clock more than one group, from the clk_core pin down."
puts $file "idle: buffers and nets that clock nothing, with the buffer at the end of their chain counted as a dummy."

puts $file ""
puts $file [format "%-34s %-26s %9s" sram hung_below late_ps]
foreach row [lsort -index 0 $sram_rows] {
    puts $file [format "%-34s %-26s %9.1f" {*}$row]
}

puts $file ""
puts $file "routed wire of the whole clk_core tree by layer (centre lines of the routed segments)"
puts $file [format "%-6s %10s %7s %14s" layer wire_um share under_2um_um]
foreach layer [lsort [array names layer_length]] {
    puts $file [format "%-6s %10.1f %6.1f%% %14.1f" $layer $layer_length($layer) \
        [expr {100.0 * $layer_length($layer) / max($wire_length(total), 1e-9)}] $short_length($layer)]
}
puts $file [format "%-6s %10.1f %7s %14.1f" total $wire_length(total) "" \
    [tcl::mathop::+ 0.0 {*}[lmap layer [array names short_length] {set short_length($layer)}]]]

if {$corner eq "typical"} {
    puts $file ""
    puts $file "clock power at TT (uW): internal power of the branch's gate, buffers and inverters, and switching of the nets they drive"
    puts $file [format "clock:    every pin of the tree toggling twice a clk_core cycle (%.0f ps), as with every gate open" \
        [get_property [get_clocks clk_core] period]]
    if {$power_table ne ""} {
        puts $file "workload: sign-off's activity and figures, [file normalize $power_table]"
    } else {
        puts $file "workload: not read, no POWER_TABLE given"
    }
    set root [get_nets clk_core]
    puts $file [format "not counted: the net from the clk_core pin to the first buffer (%.1f fF wire, %.1f fF pins), driven from outside" \
        [expr {[$root wire_capacitance $scene max] * 1e15}] [expr {[$root pin_capacitance $scene max] * 1e15}]]
    set columns "%-26s %6s %8s %8s %9s %9s %9s %9s %9s %9s %9s %9s"
    puts $file [format $columns branch cells wire_fF pin_fF clk_int clk_sw clk_sum clk_dummy \
        load_int load_sw load_sum load_dummy]
    foreach group $groups {
        set values [list $wire_cap($group) $pin_cap($group)]
        foreach prefix {"" load_} {
            lappend values $power($group,${prefix}internal) $power($group,${prefix}switching) \
                [expr {$power($group,${prefix}internal) + $power($group,${prefix}switching)}] $power($group,${prefix}dummy)
        }
        set values [lmap value $values {format %.1f $value}]
        if {$power_table eq ""} {
            set values [concat [lrange $values 0 5] - - - -]
        }
        puts $file [format $columns $group [llength $members($group)] {*}$values]
    }
    puts $file "clk_dummy, load_dummy: the part of the sum drawn by the dummy loads themselves (their pins' load is in the drivers' switching)"
}

# failures
set failures {}
foreach {label names} [list "unrouted clock nets" $unrouted "clock nets without parasitics" $unannotated \
        "clk_core clock pins off the walked tree" $off_tree "clock pins without a rising clk_core arrival" $untimed \
        "tree cells missing from the power table" $missing_power] {
    if {[llength $names]} {
        lappend failures "[llength $names] $label, first [lindex $names 0]"
    }
}
foreach group $groups {
    if {$sink_count($group) != [llength $arrivals($group)]} {
        lappend failures "$group: $sink_count($group) sinks on the tree, [llength $arrivals($group)] timed"
    }
}
puts $file ""
puts $file "other loads of the tree: [join $taps {, }]"
puts $file "buffers of the tree whose output net has no load: [join $idle {, }]"
puts $file "[llength $behind_mux] registers of clk_core's fanout are reached only through tpc_clock_mux and have no clk_core arrival in this mode"
foreach failure $failures {
    puts $file "FAIL $failure"
}
close $file
puts [exec cat $report]
if {[llength $failures]} {
    foreach failure $failures {
        puts "BRANCHES FAIL $failure"
    }
    exit 1
}
