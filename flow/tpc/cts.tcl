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
set macro_writers [dict create]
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
    set writers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set flop [driving_flop [$iterm getNet]]
        if {$flop eq "NULL"} continue
        lappend writers [$flop getName]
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
    dict set macro_writers [$inst getName] [lsort -unique $writers]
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
set_propagated_clock [all_clocks]
update_parasitics placement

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

# Clock arrivals as sign-off measures them
# The latency of a pin is midway between its early and late arrival, and
# the mean is taken over every clk_core register, macros left out, at each
# corner (::clock_arrival from the sign-off helper that the SDC sources).
proc register_arrivals {} {
    lassign [::clock_arrival::measure clk_core] clock pins means
    set times [dict create]
    dict for {pin corners} $pins {
        dict set times [get_full_name $pin] $corners
    }
    return [list $times $means]
}

proc pin_arrival {name corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $times clk_core $corner]} {
        error "cts: no clk_core arrival at $name"
    }
    return [dict get $times clk_core $corner]
}

# Buffer of the tree that drives a net, or NULL
proc tree_buffer_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# SRAM clocks ahead of their writers
# A bank clocked after the registers that write it needs hold buffers on
# every address, data and enable pin, on top of its own hold time of about
# 50 ps. In run R13 four banks were clocked 50 to 80 ps after their writers
# at the fast corner and their pins took 2,899 of the 6,581 hold buffers,
# while their paths had 235 ps of setup and 164 ps of hold to spare. Each
# macro's clock buffer is therefore fed from the net up its own tree that
# clocks the macro closest to the lead below the mean of its writers, at
# the fast corner. The twiddle tables stay under the loader's gate, because
# the walk stops at the first driver that is no tree buffer.
sta::worst_slack_cmd max
lassign [register_arrivals] times means
set macro_lead [expr {$margin(cts,macro_lead) * 1e-12}]
dict for {name writers} $macro_writers {
    set writer_times {}
    foreach writer $writers {
        set key [string map {\\ {}} $writer]/CLK
        if {[dict exists $times $key fast]} {
            lappend writer_times [dict get $times $key fast]
        }
    }
    if {![llength $writer_times]} continue
    set target [expr {[tcl::mathop::+ {*}$writer_times] / [llength $writer_times] - $macro_lead}]

    set buffer [$block findInst ${name}_clock_buffer]
    set feed [[$buffer findITerm A] getNet]
    set driver [tree_buffer_driving $feed]
    if {$driver eq "NULL"} continue
    set own [expr {[pin_arrival [string map {\\ {}} $name]/clk fast] - [pin_arrival [$driver getName]/Y fast]}]
    set best $feed
    set best_error ""
    set candidate $feed
    while {$driver ne "NULL"} {
        set error [expr {abs([pin_arrival [$driver getName]/Y fast] + $own - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
        }
        set candidate [[$driver findITerm A] getNet]
        set driver [tree_buffer_driving $candidate]
    }
    if {$best ne $feed} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
    puts [format "cts: %s clocked from %s, %.0f ps off %.0f ps ahead of its %d writers" $name [$best getName] \
        [expr {$best_error * 1e12}] [expr {$margin(cts,macro_lead)}] [llength $writer_times]]
}
estimate_parasitics -placement

# Port registers near the mean arrival
# Sign-off holds every register on a clk_core port path within 5% of the
# period (45.45 ps) of the mean arrival of all clk_core registers, at every
# corner. The first and last flop of each chain count as port registers in
# the functional mode, and they can sit in a lane or twiddle branch. A leaf
# with a late register is fed from one level higher in the tree, and an
# early register gets a buffer ahead of its clock pin. Moving single late
# flops up instead loaded the upper nets and made their neighbours late in
# turn. Run R13 balanced against the port registers' own mean, which lay
# about 20 ps above that of all registers, and kept its last round, not its
# best, so the bs_ready register ended 44.9 ps late in sign-off. A round
# that leaves the worst register further off is now taken back.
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

proc take_back {changes} {
    foreach change [lreverse $changes] {
        lassign $change kind pin net buffer
        $pin disconnect
        $pin connect $net
        if {$kind eq "buffer"} {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_window [expr {$margin(cts,port_window) * 1e-12}]
set best_worst ""
set changes {}
for {set round 0} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    lassign [register_arrivals] times means
    set late {}
    set early {}
    set worst 0.0
    set worst_name ""
    set worst_offsets {}
    set timed 0
    foreach name $port_registers {
        if {![dict exists $times $name/CLK]} continue
        incr timed
        set offsets [dict values [dict map {corner time} [dict get $times $name/CLK] {
            expr {$time - [dict get $means $corner]}
        }]]
        set high [tcl::mathfunc::max {*}$offsets]
        set low [tcl::mathfunc::min {*}$offsets]
        if {max($high, -$low) > $worst} {
            set worst [expr {max($high, -$low)}]
            set worst_name $name
            set worst_offsets $offsets
        }
        if {$high > $port_window && $low > -$port_window} {
            lappend late $name
        } elseif {$low < -$port_window && $high < $port_window} {
            lappend early $name
        }
    }
    if {!$timed} {
        error "cts: no clk_core arrival at [llength $port_registers] port registers"
    }
    puts [format "cts: round %d, %d port registers, worst %.1f ps from the mean (%s, %s ps), %d late, %d early" \
        $round $timed [expr {$worst * 1e12}] $worst_name [lmap offset $worst_offsets {format %.1f [expr {$offset * 1e12}]}] \
        [llength $late] [llength $early]]
    if {$best_worst ne "" && $worst >= $best_worst} {
        take_back $changes
        estimate_parasitics -placement
        puts [format "cts: round %d taken back, worst %.1f ps kept" $round [expr {$best_worst * 1e12}]]
        break
    }
    set best_worst $worst
    set changes {}
    if {$round == 4 || ![llength $late] && ![llength $early]} break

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
        lappend changes [list leaf $input [$input getNet] {}]
        $input disconnect
        $input connect [[$above findITerm A] getNet]
    }
    foreach name $early {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set pin [$inst findITerm CLK]
        set buffer [odb::dbInst_create $block $delay_buffer [$inst getName]_clock_delay_$round]
        set net [odb::dbNet_create $block [$inst getName]_delayed_clock_$round]
        $net setSigType CLOCK
        lappend changes [list buffer $pin [$pin getNet] $buffer]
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
update_parasitics placement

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

update_parasitics placement
report_stage 4_cts
report_port_paths 4_cts $port_groups
report_worst_paths 4_cts 20
report_clock_skew > $build/reports/4_cts.skew.rpt
save_stage 4_cts
