# Port timing of the hand-off views as a parent reads them, against the flat
# layout (openroad -no_init -exit scripts/parent_timing.tcl, with SIDE, MODE,
# CORNER, VIEWS, KIT_DIR and CHECK_DIR; see the views-check target)

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
source $::env(KIT_DIR)/kit.tcl
set signoff_corner [dict get {slow SS typical TT fast FF} $corner]

# Slack differences up to this are the views' own error. The parent drives
# the model's clock pin from the SDC's buffer into a lumped capacitance,
# where the flat layout drives the routed clock net, and the model's tree
# was timed from an ideal clock edge. On run R13 that moved every port path
# of a clock alike, by up to 9 ps at the slow corner.
set tolerance 10.0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# Worst setup and hold slack (ps) of the paths that start at each input and
# of the register paths that end at each output, with the ends of the worst
# paths. A path from input to output counts for its input only.
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set row [list $name $direction]
        foreach delay {max min} {
            set worst ""
            set ends ""
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            foreach path $paths {
                if {$direction eq "output" && [[get_property $path startpoint] is_top_level_port]} {
                    continue
                }
                set slack [expr {[$path slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set ends "[get_full_name [get_property $path startpoint]]>[get_full_name [get_property $path endpoint]]"
                }
            }
            if {$worst ne ""} {
                set worst [format %.2f $worst]
            }
            lappend row $worst $ends
        }
        puts $handle [join $row \t]
    }
    close $handle
}

proc read_port_slacks {file} {
    set slacks [dict create]
    set handle [open $file]
    foreach line [split [string trimright [read $handle] \n] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            puts "FAIL $file: unparsed line: $line"
            exit 1
        }
        dict set slacks [lindex $fields 0] $fields
    }
    close $handle
    return $slacks
}

set flat_table $check_dir/flat_${mode}_$corner.tsv

if {$side eq "flat"} {
    # Flat reference: the final database, sign-off's SPEF of this corner and
    # the committed constraints, timed as sign-off times them.
    set signoff $::env(SIGNOFF_DIR)
    set spef $signoff/parasitics/$signoff_corner.spef
    set odb $::env(FINAL_ODB)
    foreach file [list $spef $odb $signoff/timing/$mode/$signoff_corner/sta.tsv $signoff/timing/$mode/$signoff_corner/sta.tcl] {
        need $file
    }
    # the libraries that sign-off read for this mode and corner
    source $kit(liberty_suppressions)
    set handle [open $signoff/timing/$mode/$signoff_corner/sta.tcl]
    set script [read $handle]
    close $handle
    if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libs]} {
        puts "FAIL no library list in sign-off's $mode $signoff_corner timing script"
        exit 1
    }
    foreach lib [subst $libs] {
        read_liberty $lib
    }
    read_db $odb
    read_spef $spef
    # scan enable free, as in flow/tpc/views.tcl
    set ::clock_tree_built 1
    set ::flow_scan_enable_free 1
    source constraints/tpc_$mode.sdc
    unset ::flow_scan_enable_free
    foreach chosen [lsort [array names ::clock_arrival::chosen]] {
        puts "flat: port budgets of [string map {, { from }} $chosen]"
    }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    # The loads set by the SDC reach the timer only with the SPEF read after it.
    read_spef $spef
    write_port_slacks $flat_table.new

    # The reference must agree with sign-off's own tables, which hold the
    # worst path of each end in each path group: for an output, the worst
    # of its register paths, and for an input, no line worse than ours.
    set flat [read_port_slacks $flat_table.new]
    set ends [dict create]
    set starts [dict create]
    set handle [open $signoff/timing/$mode/$signoff_corner/sta.tsv]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - delay role top slack end start
        set column [expr {$delay eq "max" ? 2 : 4}]
        set slack [expr {$slack * 1000.0}]
        set from_port [expr {[dict exists $flat $start] && [lindex [dict get $flat $start] 1] eq "input"}]
        foreach table {ends starts} port [list $end $start] used [list [expr {$top && !$from_port}] 1] {
            if {$used && [dict exists $flat $port]
                && (![dict exists [set $table] "$port $column"] || $slack < [dict get [set $table] "$port $column"])} {
                dict set $table "$port $column" $slack
            }
        }
    }
    close $handle
    set failures 0
    set compared 0
    dict for {key slack} $ends {
        lassign $key port column
        set ours [lindex [dict get $flat $port] $column]
        incr compared
        if {$ours eq "" || abs($ours - $slack) > 0.5} {
            puts [format "FAIL flat %s %s: %s ps here, %.2f ps in sign-off's table" $port [expr {$column == 2 ? "setup" : "hold"}] $ours $slack]
            incr failures
        }
    }
    dict for {key slack} $starts {
        lassign $key port column
        set ours [lindex [dict get $flat $port] $column]
        incr compared
        if {$ours eq "" || $ours > $slack + 0.5} {
            puts [format "FAIL flat %s %s: worst %s ps here, %.2f ps in sign-off's table" $port [expr {$column == 2 ? "setup" : "hold"}] $ours $slack]
            incr failures
        }
    }
    if {!$compared || $failures} {
        puts "FAIL flat reference of $mode at $corner: $failures of $compared port slacks differ from sign-off's tables"
        exit 1
    }
    puts "flat reference of $mode at $corner: $compared port slacks agree with sign-off's tables"
    file rename -force $flat_table.new $flat_table
    exit 0
}

# Parent: the abstract, the models of one corner and the SDC view, with
# tpc wired port for port to a parent that has nothing else. MODEL_CORNER
# and SDC can name other views, to see the check fail.
set model_corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : $corner}]
set model [expr {$mode eq "func" ? "$views/tpc_$model_corner" : "$views/tpc_shift_$model_corner"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/tpc_${mode}_$corner.sdc"}]
set label [expr {$model_corner eq $corner && ![info exists ::env(SDC)] ? "${mode}_$corner" : "${mode}_${corner}_other_views"}]
set view_table $check_dir/view_$label.tsv
foreach file [list $flat_table $model.lib ${model}_min.lib $sdc $views/tpc.lef $views/tpc.v] {
    need $file
}

# port declarations of the netlist view
set declarations {}
set handle [open $views/tpc.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)} $line] && [llength $declarations]} {
        break
    }
}
close $handle

set parent $check_dir/parent_$mode.v
set handle [open $parent w]
puts $handle "// Written by scripts/parent_timing.tcl: tpc with every port wired to the parent's."
puts $handle "module tpc_parent ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "  $direction $range $name;"
}
puts $handle "  tpc u_tpc ([join [lmap declaration $declarations { format {.%1$s(%1$s)} [lindex $declaration 2] }] {, }]);"
puts $handle "endmodule"
close $handle

read_lef $kit(tech_lef)
read_lef $views/tpc.lef
read_liberty -max $model.lib
read_liberty -min ${model}_min.lib
# The SDC drives every input from a kit buffer, so the parent reads that
# cell's library as its own cells would be read.
read_liberty [lsearch -inline $kit(lib,$signoff_corner,LVT) *INVBUF*]
read_verilog $parent
link_design tpc_parent
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
write_port_slacks $view_table

# comparison
# The resets are asynchronous, and in functional mode the idle scan chains
# that start in the ring domain are bounded to their first flop's SI pin.
# Both bounds are exceptions on pins inside the block, which no model
# carries, so those ports are left to the parent's own constraints.
set compared_groups [dict get {func {bs smp ring} shift {bs smp ring scan}} $mode]
set flat [read_port_slacks $flat_table]
set view [read_port_slacks $view_table]
set failures 0
set groups [dict create]
set skipped {}
dict for {port row} $flat {
    regexp {^([a-z]+)_} $port -> group
    if {$group ni $compared_groups} {
        lappend skipped $port
        continue
    }
    if {![dict exists $view $port]} {
        puts "FAIL $port: no such port in the parent"
        incr failures
        continue
    }
    dict set groups $group ports $port 1
    foreach column {2 4} check {setup hold} {
        set flat_slack [lindex $row $column]
        set view_slack [lindex [dict get $view $port] $column]
        if {$flat_slack eq "" && $view_slack eq ""} {
            continue
        }
        if {$flat_slack eq "" || $view_slack eq ""} {
            puts "FAIL $port $check: timed in only one of view ($view_slack) and flat ($flat_slack)"
            incr failures
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        if {abs($difference) > $tolerance} {
            puts [format "FAIL %s %s: view %.2f ps, flat %.2f ps, difference %+.2f ps (flat path %s)" \
                $port $check $view_slack $flat_slack $difference [lindex $row [expr {$column + 1}]]]
            incr failures
        }
        foreach side {view flat} slack [list $view_slack $flat_slack] {
            if {![dict exists $groups $group $check $side] || $slack < [dict get $groups $group $check $side]} {
                dict set groups $group $check $side $slack
            }
        }
        if {![dict exists $groups $group $check largest] || abs($difference) > abs([dict get $groups $group $check largest])} {
            dict set groups $group $check largest $difference
        }
    }
}
foreach group $compared_groups {
    if {![dict exists $groups $group]} {
        puts "FAIL group $group: no port in the flat timing"
        incr failures
    }
}

set table $check_dir/table_$label.txt
set handle [open $table w]
puts $handle "port timing of $mode at the $corner corner, view ([file tail $model].lib, [file tail $sdc]) against flat, slack in ps"
puts $handle [format "%-6s %5s | %8s %8s %7s %7s | %8s %8s %7s %7s" group ports setup flat diff "worst" hold flat diff "worst"]
dict for {group entry} $groups {
    set cells [list ${group}_* [dict size [dict get $entry ports]]]
    foreach check {setup hold} {
        if {[dict exists $entry $check]} {
            set view_slack [dict get $entry $check view]
            set flat_slack [dict get $entry $check flat]
            lappend cells $view_slack $flat_slack [format %+.2f [expr {$view_slack - $flat_slack}]] [format %+.2f [dict get $entry $check largest]]
        } else {
            lappend cells - - - -
        }
    }
    puts $handle [format "%-6s %5s | %8s %8s %7s %7s | %8s %8s %7s %7s" {*}$cells]
}
puts $handle "diff is between the group's worst slacks, worst the largest difference of one port (limit $tolerance ps)."
puts $handle "not compared: [join $skipped {, }]"
close $handle
set handle [open $table]
puts [read $handle]
close $handle

if {$failures || ![dict size $groups]} {
    puts "FAIL parent timing of $mode at $corner: $failures failures"
    exit 1
}
puts "parent timing of $mode at $corner: every compared port within $tolerance ps of the flat timing"
