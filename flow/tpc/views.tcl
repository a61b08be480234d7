# Hand-off views of the final layout for one corner and mode
# (CORNER = slow, typical or fast; MODE = func or shift)
source $::env(KIT_DIR)/kit.tcl
source [file dirname [info script]]/../lib/kit.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $build/views
file mkdir $views

# Only this corner is loaded. With several corners a fast model takes the
# slow clock-to-output and would hide hold misses above the block.
read_kit_lefs
set libs(slow) [concat $kit(lib,SS,LVT) $kit(lib,SS,SLVT) $kit(macro_libs)]
set libs(typical) [concat $kit(lib,TT,LVT) $kit(lib,TT,SLVT) $kit(macro_libs)]
set libs(fast) [concat $kit(lib,FF,LVT) $kit(lib,FF,SLVT) $kit(macro_libs,fast)]
# The ICG's clock-to-output arc loses its "when" condition, as in the
# libraries that sign-off reads. OpenSTA disables that arc once the scan
# enable is held at 1, which moves the clock arrival of every gated register
# in shift mode and with it the reference of the port budgets.
file mkdir $build/views_lib
foreach lib $libs($corner) {
    if {[string match *SEQ* [file tail $lib]]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set lib $build/views_lib/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1}]
        close $handle
    }
    read_liberty $lib
}
read_db $build/6_final.odb

# Rectangles that tile the die outline, one for each run of x between
# vertices (the L gives two)
proc outline_rects {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    set count [$points size]
    set xs {}
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
        set p [$points get $i]
        set q [$points get [expr {($i + 1) % $count}]]
        lappend xs [$p getX]
        if {[$p getY] == [$q getY]} {
            lappend edges [list [expr {min([$p getX], [$q getX])}] [expr {max([$p getX], [$q getX])}] [$p getY]]
        }
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set middle [expr {($left + $right) / 2.0}]
        set ys [lsort -integer [lmap edge $edges {
            lassign $edge x0 x1 y
            if {$x0 < $middle && $middle < $x1} { set y } else { continue }
        }]]
        foreach {bottom top} $ys {
            lappend rects [lmap value [list $left $bottom $right $top] { expr {double($value) / $dbu} }]
        }
    }
    return $rects
}

# abstract, once
# The tool's obstructions fill the bounding box, notch included, which
# would keep the parent out of the notch and bury the sample pins on its
# edge. Every obstruction layer is redrawn as the L outline.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/tpc.lef
    set handle [open $views/tpc.lef]
    set text [read $handle]
    close $handle
    set outline [join [lmap rect [outline_rects] { format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect }] \n]
    set obstructions 0
    set lef {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
            continue
        } elseif {$inside && [regexp {^\s*LAYER\s} $line]} {
            lappend lef $line $outline
            incr obstructions
            continue
        } elseif {$inside} {
            error "views: unexpected obstruction line in the abstract: $line"
        }
        lappend lef $line
    }
    if {!$obstructions} {
        error "views: the abstract has no obstructions"
    }
    set handle [open $views/tpc.lef w]
    puts -nonewline $handle [join $lef \n]
    close $handle
}

# parasitics from the kit's extraction rules, extracted in the functional
# session and read back in the shift session
set spef $views/tpc_$corner.spef
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# constraints as written
set source_sdc constraints/tpc_$mode.sdc
set handle [open $source_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# The port budgets count from the mean clock arrival, which the SDC takes
# from the sign-off helper. Each "set NAME [at_mean_arrival CLOCK]" is noted
# here, and the helper's line is left out of both SDCs below.
set helper_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set arrival_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set arrival_clock [dict create]
foreach line $lines {
    if {[regexp $arrival_line $line -> name clock]} {
        dict set arrival_clock $name $clock
    }
}
if {![dict size $arrival_clock]} {
    error "views: no at_mean_arrival in $source_sdc"
}

# model constraints
# The model is written without driving cells, because write_timing_model
# counts the clock port's driver into every arc. The clock ports get theirs
# back below, and their arrival is taken out of the arcs. The model sets port
# delays aside while it runs, so they are left out here too.
set model_sdc $build/views_${mode}_${corner}_model.sdc
set handle [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]
        || [regexp $helper_line $line] || [regexp $arrival_line $line]} {
        continue
    }
    puts $handle $line
}
close $handle

# In scan shift the scan enable is left free, as in the flow's shift
# sessions, because a clock gate with its test enable held at 1 passes no
# clock edge here. Sign-off clocks the gated registers, and the mean
# arrival of the port budgets counts them.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set ::flow_scan_enable_free 1
}
source $model_sdc
set_propagated_clock [all_clocks]

# The clock ports are driven as in the SDC, the data inputs are not. From an
# ideal edge the first buffer of each branch of the tree ran fast by an
# amount that depends on its size (R15 shift, slow corner: 9.4 ps on the
# BUFx12 ahead of the ring clock mux and the clock gates, 3.1 ps on the
# BUFx6f ahead of the other registers), which put the ring and scan ports
# 11 to 13 ps off the flat timing. The parent times its own driver, so the
# arrival at the nearest load of the clock port is taken out of every clock
# arc below. OpenSTA puts the driver's delay on the wires to the loads and
# none on the port itself.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} $line -> cell]} {
        set_driving_cell -lib_cell $cell [get_ports $clock_ports]
    }
}

proc port_arrival {clock side} {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set arrivals {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [get_pins [$iterm getName /]] arrival_${side}_rise]
        }
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# timing model
if {$mode eq "func"} {
    set model tpc_$corner
} else {
    set model tpc_shift_$corner
}
write_timing_model -library_name $model -cell_name tpc $build/views_$model.lib

# Model corrections
# write_timing_model times the block without its derates and gives each
# output one clock-to-output delay, the latest, for setup and hold alike.
# On run R13 at the slow corner the input margins came out about 25 ps
# short of sign-off, and smp_valid, which is reached by a long path from
# the reset synchronizer and a short one from its register, 118 ps too safe
# for hold. The input margins are therefore measured here with the derates,
# as the model defines them, and a second library holds the earliest
# clock-to-output delays for hold. The delay arcs stay underated, because
# the parent derates them as the flat layout derates the launch path.
set drivers [dict create]
foreach clock [all_clocks] {
    dict set drivers [get_name $clock] max [port_arrival $clock min]
    dict set drivers [get_name $clock] min [port_arrival $clock max]
}
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set margins [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        foreach edge {rise fall} {
            foreach delay {max min} {
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                    if {![$path is_check] || [$path is_path_delay] || [get_name [$path target_clk]] ne $name} {
                        continue
                    }
                    set data [$path data_arrival_time]
                    set latency [expr {[$path target_clk_delay] - 1e-12 * [dict get $drivers $name $delay]}]
                    set check [$path margin]
                    set value [expr {1e12 * ($delay eq "max" ? $data - $latency + $check : $latency - $data + $check)}]
                    set key [list [get_full_name $port] $name [expr {$delay eq "max" ? "setup_rising" : "hold_rising"}] ${edge}_constraint]
                    if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
                        dict set margins $key $value
                    }
                }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
}

# earliest against latest clock-to-output, without derates
foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
}
set shifts [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set arrival [dict create]
            foreach delay {max min} {
                foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 20] {
                    set launch [get_property $path startpoint_clock]
                    if {[$path is_path_delay] || $launch in {NULL {}} || [get_name $launch] ne $name
                        || [get_name [$path target_clk]] ne $name} {
                        continue
                    }
                    set time [expr {1e12 * [$path data_arrival_time]}]
                    if {![dict exists $arrival $delay] || ($delay eq "max" ? $time > [dict get $arrival $delay] : $time < [dict get $arrival $delay])} {
                        dict set arrival $delay $time
                    }
                }
            }
            if {[dict size $arrival] == 2} {
                dict set shifts [list [get_full_name $port] $name rising_edge cell_$edge] [expr {[dict get $arrival min] - [dict get $arrival max]}]
            }
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}
set late_shifts [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late [port_arrival $clock max]
    set early [port_arrival $clock min]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set key [list [get_full_name $port] $name rising_edge cell_$edge]
            dict set late_shifts $key [expr {-$late}]
            if {[dict exists $shifts $key]} {
                dict set shifts $key [expr {[dict get $shifts $key] - $early}]
            } else {
                dict set shifts $key [expr {-$early}]
            }
        }
    }
}
foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        eval $line
    }
}

# Rewrites the model's check values from margins and, for the earliest
# library, moves each clock-to-output table by its shift.
proc corrected_model {text library margins shifts} {
    set pin ""
    set related ""
    set type ""
    set table ""
    set changed 0
    set result {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
            set line "$head$library$tail"
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\s*\(\s*[\w]+\s*\)\s*\{} $line -> table]} {
        } elseif {[regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\).*)$} $line -> head values tail]} {
            set key [list $pin $related $type $table]
            if {[dict exists $margins $key]} {
                set line [format {%s%.5f%s} $head [dict get $margins $key] $tail]
                incr changed
            } elseif {[dict exists $shifts $key]} {
                set shift [dict get $shifts $key]
                set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
                incr changed
            }
        }
        lappend result $line
    }
    return [list [join $result \n] $changed]
}

set handle [open $build/views_$model.lib]
set text [read $handle]
close $handle
foreach {library shifted} [list $model $late_shifts ${model}_min $shifts] {
    lassign [corrected_model $text $library $margins $shifted] corrected changed
    set handle [open $views/$library.lib w]
    puts -nonewline $handle $corrected
    close $handle
    puts "views: $library.lib with $changed of its values corrected"
}

# reference clock arrival as sign-off takes it
# The drivers go back on before the arrivals are measured, and the SPEF is
# read again so that the input nets see them.
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        eval $line
    }
}
read_spef $spef
source /opt/signoff/sdc.tcl
set reference [dict create]
dict for {name clock} $arrival_clock {
    set pin [lindex [at_mean_arrival $clock] end]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set reference $clock [list [get_full_name $pin] $late $early]
    puts [format "views: %s at the %s corner in %s mode counts from %s, clock arrival %.2f ps late and %.2f ps early" \
        $clock $corner $mode [get_full_name $pin] $late $early]
}

# Standalone SDC of this corner
# Sign-off counts each budget from the clock pin of the register nearest the
# mean arrival, late for -max and early for -min. Here that arrival is added
# to an input delay and taken from an output delay, which times a port path
# the same way, on this corner's layout only.
set view_sdc $views/tpc_${mode}_$corner.sdc
set mode_title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set handle [open $view_sdc w]
puts $handle "# tpc $mode_title at the $corner corner (ps, fF), written by flow/tpc/views.tcl from $source_sdc"
set delay_line {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$}
foreach line [lrange $lines 1 end] {
    if {[regexp $helper_line $line]} {
        continue
    }
    if {[regexp $arrival_line $line -> name clock]} {
        if {$name eq [lindex [dict keys $arrival_clock] 0]} {
            puts $handle "# Each budget is resolved for this corner's layout. The clock arrival of"
            puts $handle "# the register below, late for -max and early for -min, is added to an"
            puts $handle "# input delay and taken from an output delay."
        }
        lassign [dict get $reference $clock] pin late early
        puts $handle [format "# %s: %s, %.1f ps late, %.1f ps early" $clock $pin $late $early]
        continue
    }
    if {[regexp $delay_line $line -> indent command name side budget objects]} {
        if {![dict exists $arrival_clock $name]} {
            error "views: $source_sdc: \$$name is not a clock arrival: $line"
        }
        set clock [dict get $arrival_clock $name]
        lassign [dict get $reference $clock] pin late early
        set time [expr {$side eq "-max" ? $late : $early}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side [expr {$budget + $sign * $time}] $objects]
    }
    foreach name [dict keys $arrival_clock] {
        if {[string first "\$$name" $line] >= 0} {
            error "views: $source_sdc: \$$name is used where no port delay can be resolved: $line"
        }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        error "views: $source_sdc: the sign-off helper is still needed by: $line"
    }
    puts $handle $line
}
close $handle
puts "views: wrote $view_sdc"
