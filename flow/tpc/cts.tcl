# tpc clock tree: clk_core from its south pin, SRAMs hung on the register tree
source [file dirname [info script]]/setup.tcl

load_stage 3_place
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops, so their pins are taken off here and put back on the
# nearest leaf of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk is not connected"
    }
    lappend macro_clocks [list $inst $net]
    $pin disconnect
}

# tree
# The tree gets no non-default rule, because repair_timing on a tree with
# one can stop with ODB-0445.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
    -apply_ndr none
repair_clock_nets

# Leaf nets under a net of the original netlist: follow the tree's buffers
# down to the nets that drive flops or clock gates. Before the tree only the
# clock gates and the ring clock mux sit on clock nets, never a buffer.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                # Dummy loads of the tree are buffers with no output net.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    return [[lindex [$bterm getBPins] 0] getLocation]
}

# Flop that drives a net, through buffers and inverters that repair added
proc driving_flop {net} {
    for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# SRAM clock pins back on the register tree
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Each macro goes on the leaf, under its own clock net, that clocks most of
# the registers driving its address, data and control pins. Those registers
# sit in the channel by its pins, so the macro and they see nearly the same
# clock, and the macro's hold time is met with few buffers. The twiddle
# tables are also written by the table loader, whose gate stops after the
# fill, so only leaves of the macro's own net may be chosen. A macro whose
# inputs come from no register on them takes the nearest leaf.
foreach entry $macro_clocks {
    lassign $entry inst net
    set leaves [clock_leaves $net]
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set flop [driving_flop [$iterm getNet]]
        if {$flop eq "NULL"} continue
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf in $leaves} {
            dict incr votes [$leaf getName]
        }
    }
    set best NULL
    if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        set best [$block findNet [lindex $ranked 0]]
    }
    if {$best eq "NULL"} {
        set box [[$inst findITerm clk] getBBox]
        set best_distance -1
        foreach leaf $leaves {
            lassign [driver_location $leaf] lx ly
            set distance [expr {abs($lx - [$box xMin]) + abs($ly - [$box yMin])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }

    # The macro's clock pin loads a leaf like 40 flops, so it gets a buffer
    # of its own beside the pin, driven from the net above the chosen leaf.
    # On the leaf itself a bank was clocked 100 ps after its registers, and
    # through a buffer on the leaf still up to 80 ps after (run R09).
    set pin [$inst findITerm clk]
    set feed $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer [$inst getName]_clock_buffer]
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {3 * $dbu}]
    set x [expr {[$box xMin] <= [[$inst getBBox] xMin] + $dbu ? [$box xMin] - $step : [$box xMax] + $step}]
    $buffer setLocation $x [expr {[$box yMin] - $step}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName]/clk on its own buffer from [$feed getName], above [$best getName]"
}

# Useful skew for the lanes
# The lanes' gated branches come out about 40 ps earlier than the store and
# the address generator, so their paths into the lanes fail while the
# lanes' paths back have 150 ps or more to spare (run R10 after the tree:
# store to lane 1 -68 ps, lane 1 to store +199 ps, lane 1 to the address
# generator +160 ps). A chain of buffers ahead of each lane's clock gate
# delays the whole branch.
set skew_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach gate [$block getInsts] {
    if {![string match {g_lane*u_lane_gate/u_icg} [$gate getName]]} continue
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < 3} {incr stage} {
        set name [$gate getName]_skew_$stage
        set buffer [odb::dbInst_create $block $skew_buffer $name]
        set next [odb::dbNet_create $block ${name}_clock]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $pin connect $net
    puts "cts: [$gate getName] clocked through three buffers"
}

# timing with the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ring domain in scan shift
# In shift the ring domain takes clk_core through tpc_clock_mux and then its
# own tree. Fed from a leaf of the clk_core tree, it was clocked about 300 ps
# after the core registers, and 267 endpoints failed hold in shift at the
# fast corner (run R10). The mux's clk_core input is moved up the clk_core
# tree to the net whose arrival plus the ring tree's own insertion comes
# closest to the core registers' mean arrival.
proc late_arrival {pin} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set worst ""
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$worst eq "" || $time > $worst} {
            set worst $time
        }
    }
    $paths finish
    return $worst
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no clock arrival at [llength $pins] register pins"
    }
    return [expr {$sum / $count}]
}

sta::worst_slack_cmd max
set mux [$block findInst u_ring_clock_mux/u_mux]
if {$mux eq "NULL"} {
    error "cts: no u_ring_clock_mux/u_mux"
}
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins]]
set ring_insertion [expr {[mean_arrival [all_registers -clock ring_clk -clock_pins]] \
    - [late_arrival [get_pins u_ring_clock_mux/u_mux/B1]]}]
set target [expr {$core_mean - $ring_insertion}]

# Candidates are the nets from the mux's own leaf up to the root, each timed
# at its driver's output.
set feed [[$mux findITerm A1] getNet]
set best $feed
set best_error ""
while {$feed ne "NULL"} {
    set driver NULL
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set time [late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set error [expr {abs($time - $target)}]
    if {$best_error eq "" || $error < $best_error} {
        set best $feed
        set best_error $error
    }
    set feed [[[$driver getInst] findITerm A] getNet]
}
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $best
puts [format "cts: ring clock mux fed from %s, %.0f ps off the target of %.0f ps" \
    [$best getName] [expr {$best_error * 1e12}] [expr {$target * 1e12}]]
estimate_parasitics -placement

# Port registers near their mean arrival
# Sign-off holds every register at a clk_core port to within 5% of the period
# of their mean clock arrival, at each corner. The first and last flop of
# each chain count as port registers in the functional mode, and they can
# sit in a lane or twiddle branch: after the tree of run R11 two chain ends
# in a twiddle generator were 66 ps early and a lane flop 35 ps late. A
# leaf with a register more than 20 ps late is fed from one level higher in
# the tree, and a register more than 20 ps early gets a buffer ahead of its
# clock pin, for up to three rounds. Moving single late flops up instead
# loaded the upper nets and made their neighbours late in turn.
proc corner_arrivals {pin clock} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner name] && $name eq $clock} {
            dict set found $corner [$path arrival]
        }
    }
    $paths finish
    return $found
}

set core_clock_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set core_clock_pins [get_full_name $pin] 1
}
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] {
    lappend port_registers [get_full_name [[$path_end pin] instance]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] {
    lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
}
set port_registers [lsort -unique [lmap name $port_registers {
    expr {[dict exists $core_clock_pins $name/CLK] ? $name : [continue]}
}]]

# Buffer of the tree that drives a net, or NULL
proc tree_buffer_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_window 20e-12
for {set round 0} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    set corner_times [dict create]
    foreach name $port_registers {
        set times [corner_arrivals [get_pins $name/CLK] clk_core]
        if {![dict size $times]} continue
        dict set arrivals $name $times
        dict for {corner time} $times {
            dict lappend corner_times $corner $time
        }
    }
    if {![dict size $arrivals]} {
        error "cts: no clk_core arrival at [llength $port_registers] port registers"
    }
    set means [dict map {corner times} $corner_times {
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }]

    set late {}
    set early {}
    set worst 0.0
    dict for {name times} $arrivals {
        set offsets [dict values [dict map {corner time} $times {expr {$time - [dict get $means $corner]}}]]
        set high [tcl::mathfunc::max {*}$offsets]
        set low [tcl::mathfunc::min {*}$offsets]
        set worst [expr {max($worst, $high, -$low)}]
        if {$high > $port_window && $low > -$port_window} {
            lappend late $name
        } elseif {$low < -$port_window && $high < $port_window} {
            lappend early $name
        }
    }
    puts [format "cts: %d port registers timed, worst %.1f ps from the mean, %d late, %d early" \
        [dict size $arrivals] [expr {$worst * 1e12}] [llength $late] [llength $early]]
    if {$round == 3 || ![llength $late] && ![llength $early]} break

    set leaves [dict create]
    foreach name $late {
        set leaf [[[sta::sta_to_db_inst [get_cells $name]] findITerm CLK] getNet]
        dict set leaves [$leaf getName] $leaf
    }
    dict for {leaf_name leaf} $leaves {
        set driver [tree_buffer_driving $leaf]
        set above NULL
        if {$driver ne "NULL"} {
            set above [tree_buffer_driving [[$driver findITerm A] getNet]]
        }
        if {$above eq "NULL"} {
            puts "cts: leaf $leaf_name is late, but has no two tree buffers above it"
            continue
        }
        set input [$driver findITerm A]
        $input disconnect
        $input connect [[$above findITerm A] getNet]
    }
    foreach name $early {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set pin [$inst findITerm CLK]
        set buffer [odb::dbInst_create $block $delay_buffer [$inst getName]_clock_delay_$round]
        set net [odb::dbNet_create $block [$inst getName]_delayed_clock_$round]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
}

# repair
# As after placement, the setup pass keeps to Vt swaps, sizing and pin
# swaps to stay short, and runs without -max_iterations.
repair_design
repair_timing -setup -setup_margin $margin(cts,setup) -sequence unbuffer,vt_swap,sizeup,swap \
    -skip_last_gasp -max_passes 1 -repair_tns $repair_tns
repair_timing -hold -hold_margin $margin(cts,hold) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_worst_paths 4_cts 20
report_clock_skew > $build/reports/4_cts.skew.rpt
save_stage 4_cts
