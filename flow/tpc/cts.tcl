# tpc clock tree: clk_core from its south pin, SRAM gates and the ring clock mux hung on it afterwards
source [file dirname [info script]]/setup.tcl

load_stage 3_place
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock pins kept off the tree
# Each SRAM is clocked through its own gate in the wrapper. The tree
# builder would give those gates a tree of their own and clock the macros
# well ahead of the registers, so their clock pins are taken off here and
# hung on the register tree once it is built. The clk_core input of the
# ring clock mux is timed only in scan shift, and on the tree the builder
# padded it with a chain of 14 BUFx12 that clocked nothing once the mux was
# moved (run R18), so it waits for the built tree too.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate NULL
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend sram_gates [list $inst $gate [$pin getNet]]
    $pin disconnect
}

set mux [$block findInst u_ring_clock_mux/u_mux]
if {$mux eq "NULL"} {
    error "cts: no u_ring_clock_mux/u_mux"
}
[$mux findITerm A1] disconnect

# tree
# The tree gets no non-default rule, because repair_timing on a tree with
# one can stop with ODB-0445. Dummy loads are left out: they drew 1.71 mW
# of the workload's power in run R18, and the balance rounds below even
# out the leaves instead.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
    -apply_ndr none -dont_use_dummy_load
repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
update_parasitics placement

# Every net of the tree above the gates, with the buffer that drives it
proc trunk_nets {root} {
    set nets {}
    foreach net [tree_nets $root] {
        set driver [tree_buffer_driving $net]
        if {$driver ne "NULL"} {
            lappend nets [list $net $driver]
        }
    }
    return $nets
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
}

# Registers on branch nets
# The builder can hang a lone register on the net of a buffer that also
# drives leaf buffers. In run R21 one bank read register sat 111 um from
# such a buffer, at the far end of its net, with 88 ps of clock slew at TT
# where sign-off allows 60. Each such register is moved to the nearest leaf
# of its own branch, and the leaf rounds below then balance it.
proc branch_roots {clock_net} {
    set roots [list $clock_net]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend roots $output
        }
    }
    return $roots
}

proc tree_load {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc register_load {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm getIoType] eq "INPUT" && ![$master isBlock] \
        && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]}]
}

set moved 0
foreach root [branch_roots [[$block findBTerm clk_core] getNet]] {
    set leaves {}
    set mixed {}
    foreach net [tree_nets $root] {
        set buffers 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr buffers [tree_load $iterm]
            incr registers [register_load $iterm]
        }
        if {$registers && !$buffers && [tree_buffer_driving $net] ne "NULL"} {
            lappend leaves $net
        } elseif {$registers && $buffers} {
            lappend mixed $net
        }
    }
    foreach net $mixed {
        foreach iterm [$net getITerms] {
            if {![register_load $iterm]} continue
            lassign [[$iterm getInst] getLocation] x y
            set nearest NULL
            foreach leaf $leaves {
                set span [distance [tree_buffer_driving $leaf] $x $y]
                if {$nearest eq "NULL" || $span < $nearest_span} {
                    set nearest $leaf
                    set nearest_span $span
                }
            }
            if {$nearest eq "NULL"} continue
            $iterm disconnect
            $iterm connect $nearest
            incr moved
            puts [format "cts: %s moved from %s to %s, %.0f um from its buffer" \
                [[$iterm getInst] getName] [$net getName] [$nearest getName] $nearest_span]
        }
    }
}
puts "cts: $moved registers moved from branch nets to leaves"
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers below each clock net, by sink pin name
proc leaf_registers {leaf} {
    set names {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        lappend names [string map {\\ {}} [$inst getName]]/CLK
    }
    return $names
}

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

proc insert_delay {pin master name} {
    set block [ord::get_db_block]
    set inst [$pin getInst]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set change [list buffer $pin [$pin getNet] $buffer]
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $change
}

set clock_net [[$block findBTerm clk_core] getNet]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set reach [expr {$margin(cts,feed_reach)}]

# Nets that clock registers take no moved pin. In run R21 leaves hung on
# other leaves, three deep behind BUFx2 delay cells, and the output stage's
# settings branch reached sign-off 80 to 100 ps later than the placement
# estimate had put it.
proc register_nets {roots} {
    set nets [dict create]
    foreach root $roots {
        foreach net [tree_nets $root] {
            foreach iterm [$net getITerms] {
                if {[register_load $iterm]} {
                    dict set nets [$net getName] 1
                    break
                }
            }
        }
    }
    return $nets
}

# Moves a clock pin to the trunk net within reach whose arrival brings the
# mean of the registers below the pin closest to the target at SS. Returns
# the change, or nothing when no net does better by 2 ps. Nets named in
# exclude are not taken, so that two leaves moved in one round cannot feed
# each other.
proc rebalance {pin registers target arrivals times {exclude {}}} {
    global reach register_nets
    set net [$pin getNet]
    if {![dict exists $arrivals [$net getName]]} {
        return {}
    }
    set values {}
    foreach name $registers {
        if {[dict exists $times $name slow]} {
            lappend values [dict get $times $name slow]
        }
    }
    if {![llength $values]} {
        return {}
    }
    set offset [expr {[mean $values] - [dict get $arrivals [$net getName]]}]
    lassign [[$pin getInst] getLocation] x y
    set below [dict create]
    set output [[$pin getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach entry [trunk_nets [$output getNet]] {
            dict set below [[lindex $entry 0] getName] 1
        }
        dict set below [[$output getNet] getName] 1
    }
    set best $net
    set best_error [expr {abs([mean $values] - $target) - 2e-12}]
    dict for {candidate arrival} $arrivals {
        set candidate_net [[ord::get_db_block] findNet $candidate]
        if {[dict exists $below $candidate]} continue
        if {[dict exists $exclude $candidate]} continue
        if {[dict exists $register_nets $candidate]} continue
        if {[distance [tree_buffer_driving $candidate_net] $x $y] > $reach} continue
        set error [expr {abs($arrival + $offset - $target)}]
        if {$error < $best_error} {
            set best $candidate_net
            set best_error $error
        }
    }
    if {$best eq $net} {
        return {}
    }
    $pin disconnect
    $pin connect $best
    return [list [list leaf $pin $net {}]]
}

# Arrival at SS of every trunk net's driver output, by net name
proc trunk_arrivals {root} {
    set arrivals [dict create]
    foreach entry [trunk_nets $root] {
        lassign $entry net driver
        dict set arrivals [$net getName] [pin_arrival [$driver getName]/Y slow]
    }
    return $arrivals
}

# Gate branches on the register mean
# Each unit's clock gate opens a branch that the builder balances only
# roughly: in run R18 the lanes' branches came out 12 to 16 ps before the
# ungated registers even behind three BUFx2, and the twiddle generators'
# 52 and 73 ps before. Each gate is moved to the trunk net nearby whose
# arrival brings its branch's mean to the mean of all registers at SS.
sta::worst_slack_cmd max
lassign [register_arrivals] times means
set target [dict get $means slow]
set arrivals [trunk_arrivals $clock_net]
set register_nets [register_nets [branch_roots $clock_net]]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pin [$gate findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    set branch {}
    foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
        lappend branch {*}[leaf_registers $leaf]
    }
    set before [[$pin getNet] getName]
    set change [rebalance $pin $branch $target $arrivals $times]
    puts "cts: [$gate getName] with [llength $branch] registers fed from [[$pin getNet] getName], before $before"
}
estimate_parasitics -placement

# Register leaves with the root of their branch: the trunk for ungated
# registers, a gate's output for the registers behind it. A leaf is only
# ever moved within its own branch.
proc register_leaves {root} {
    set leaves {}
    foreach leaf [clock_leaves $root] {
        lappend leaves [list $leaf $root]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        set output [[$inst findITerm GCLK] getNet]
        foreach leaf [clock_leaves $output] {
            lappend leaves [list $leaf $output]
        }
    }
    return $leaves
}

proc leaf_span {leaf times} {
    set values {}
    foreach name [leaf_registers $leaf] {
        if {[dict exists $times $name slow]} {
            lappend values [dict get $times $name slow]
        }
    }
    if {![llength $values]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Leaves on the register mean
# A leaf whose registers sit more than the window from the mean at SS is
# moved the same way, for up to four rounds. A round that widens the
# spread, or keeps it and leaves as many leaves outside, is taken back.
# Moving a leaf up the tree instead hung it on a distant net and made that
# net's other leaves late.
set window [expr {$margin(cts,leaf_window) * 1e-12}]
set best_spread ""
set changes {}
for {set round 0} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    lassign [register_arrivals] times means
    set values [lmap {name corners} $times {dict get $corners slow}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set center [dict get $means slow]
    set outside {}
    foreach entry [register_leaves $clock_net] {
        set span [leaf_span [lindex $entry 0] $times]
        if {![llength $span]} continue
        if {[lindex $span 1] > $center + $window || [lindex $span 0] < $center - $window} {
            lappend outside $entry
        }
    }
    puts [format "cts: leaf round %d, register spread %.1f ps at SS, %d leaves outside %.0f ps of the mean" \
        $round [expr {$spread * 1e12}] [llength $outside] $margin(cts,leaf_window)]
    set score [list [format %.1f [expr {$spread * 1e12}]] [llength $outside]]
    if {$best_spread ne "" && ([lindex $score 0] > [lindex $best_spread 0] \
        || [lindex $score 0] == [lindex $best_spread 0] && [lindex $score 1] >= [lindex $best_spread 1])} {
        take_back $changes
        estimate_parasitics -placement
        puts [format "cts: leaf round %d taken back, spread %.1f ps kept" $round [lindex $best_spread 0]]
        break
    }
    set best_spread $score
    set changes {}
    if {$round == 4 || ![llength $outside]} break

    set exclude [dict create]
    foreach entry $outside {
        dict set exclude [[lindex $entry 0] getName] 1
    }
    set branch_arrivals [dict create]
    set parents [dict create]
    foreach entry $outside {
        lassign $entry leaf root
        set driver [tree_buffer_driving $leaf]
        if {$driver eq "NULL"} continue
        if {![dict exists $branch_arrivals [$root getName]]} {
            dict set branch_arrivals [$root getName] [trunk_arrivals $root]
        }
        set arrivals [dict get $branch_arrivals [$root getName]]
        set moved [rebalance [$driver findITerm A] [leaf_registers $leaf] $center $arrivals $times $exclude]
        lappend changes {*}$moved

        # A late leaf with no earlier net near it moves with its parent,
        # whose buffer sits in the middle of the block, as in run R21,
        # where eight leaves in the channel of set A hung 50 ps late on one
        # parent 115 um away.
        set parent [tree_buffer_driving [[$driver findITerm A] getNet]]
        if {[llength $moved] || $parent eq "NULL" || [dict exists $parents [$parent getName]]} continue
        if {[lindex [leaf_span $leaf $times] 1] <= $center + $window} continue
        dict set parents [$parent getName] 1
        set registers {}
        foreach below [clock_leaves [[$parent findITerm Y] getNet]] {
            lappend registers {*}[leaf_registers $below]
        }
        lappend changes {*}[rebalance [$parent findITerm A] $registers $center $arrivals $times $exclude]
    }
    puts "cts: leaf round $round moved [llength $changes] leaves and parents"
    estimate_parasitics -placement
}

# Early leaves delayed
# The latest leaves sit at the top of the west leg, furthest from the
# clock pin, and no net near them clocks them earlier. Every leaf more than
# twice the window before the latest registers therefore gets a BUFx2 ahead
# of its buffer, for up to three rounds. The latest registers are taken at
# the 99.5th percentile, so that a few late ones do not delay the rest: in
# R21 one late group made the step delay 1,053 leaves.
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    lassign [register_arrivals] times means
    set values [lsort -real [lmap {name corners} $times {dict get $corners slow}]]
    set latest [lindex $values [expr {int(0.995 * ([llength $values] - 1))}]]
    set early {}
    foreach entry [register_leaves $clock_net] {
        set span [leaf_span [lindex $entry 0] $times]
        if {[llength $span] && [lindex $span 0] < $latest - 2 * $window} {
            lappend early [lindex $entry 0]
        }
    }
    puts [format "cts: delay round %d, %d leaves more than %.0f ps before the latest registers at %.1f ps" \
        $round [llength $early] [expr {2 * $margin(cts,leaf_window)}] [expr {$latest * 1e12}]]
    if {![llength $early]} break
    foreach leaf $early {
        set driver [tree_buffer_driving $leaf]
        if {$driver eq "NULL"} continue
        insert_delay [$driver findITerm A] $delay_buffer [$driver getName]_delay_$round
    }
    estimate_parasitics -placement
}

# Feed branches
# A pin that must be clocked earlier than the leaves near it is fed from a
# net higher up the tree. The wire to it is cut by BUFx12 repeaters along
# an L (across, then up or down), at most the feed spacing apart. In run
# R18 an unbuffered feed from the tree's second level ran 260 um to four
# banks, and the global-route estimate read bank a0 53 ps later than
# extraction, while a 159 um feed with one load came within 3 ps.
set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spacing $margin(cts,feed_spacing)

# Instance that drives a net, and its output pin's name
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_pin {inst} {
    return [$inst getName]/[expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
}

proc feed_branch {net pins x y name} {
    global repeater spacing
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changes {}
    lassign [[net_driver $net] getLocation] from_x from_y
    set across [expr {abs($x - $from_x) / double($dbu)}]
    set up [expr {abs($y - $from_y) / double($dbu)}]
    set count [expr {int(ceil(($across + $up) / $spacing)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set walked [expr {($across + $up) * $index / ($count + 1)}]
        if {$walked <= $across} {
            set bx [expr {$from_x + ($x > $from_x ? 1 : -1) * round($walked * $dbu)}]
            set by $from_y
        } else {
            set bx $x
            set by [expr {$from_y + ($y > $from_y ? 1 : -1) * round(($walked - $across) * $dbu)}]
        }
        set buffer [odb::dbInst_create $block $repeater ${name}_feed_$index]
        set output [odb::dbNet_create $block ${name}_feed_${index}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        lappend changes [list repeater {} {} $buffer]
        set net $output
    }
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    return $changes
}

proc remove_branch {changes pins} {
    foreach pin $pins {
        $pin disconnect
    }
    foreach change [lreverse $changes] {
        set buffer [lindex $change 3]
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

proc try_feed {net pins x y name measure} {
    set changes [feed_branch $net $pins $x $y $name]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set measured [{*}$measure]
    remove_branch $changes $pins
    return [list $measured [llength $changes]]
}

# Feeds are tried in the order of their predicted error, and the first
# within 10 ps is kept, or the best of four. The delay from a candidate's
# driver to the pin is taken as a fixed part (the gate and the last wire),
# measured on the nearest candidate, plus a delay per um of feed, refitted
# after every try.
proc place_feed {candidates pins x y name corner target measure} {
    set per_um [expr {($corner eq "slow" ? 0.4 : 0.25) * 1e-12}]
    set by_distance [lsort -real -index 2 [lmap entry $candidates {
        list {*}$entry [distance [lindex $entry 1] $x $y]
    }]]
    lassign [lindex $by_distance 0] near_net near_driver near_distance
    lassign [try_feed $near_net $pins $x $y $name $measure] measured repeaters
    set fixed [expr {$measured - [pin_arrival [output_pin $near_driver] $corner] - $per_um * $near_distance}]
    set best [list $near_net [expr {abs($measured - $target)}]]
    set tried [dict create [$near_net getName] 1]
    puts [format "cts: %s tried on %s (%.0f um, %d repeaters), %.1f ps against %.1f ps" $name [$near_net getName] \
        $near_distance $repeaters [expr {$measured * 1e12}] [expr {$target * 1e12}]]
    for {set attempt 1} {$attempt < 4 && [lindex $best 1] > 10e-12} {incr attempt} {
        set next ""
        foreach entry $by_distance {
            lassign $entry net driver length
            if {[dict exists $tried [$net getName]]} continue
            set error [expr {abs([pin_arrival [output_pin $driver] $corner] + $fixed + $per_um * $length - $target)}]
            if {$next eq "" || $error < [lindex $next 3]} {
                set next [list $net $driver $length $error]
            }
        }
        if {$next eq ""} break
        lassign $next net driver length
        dict set tried [$net getName] 1
        lassign [try_feed $net $pins $x $y $name $measure] measured repeaters
        puts [format "cts: %s tried on %s (%.0f um, %d repeaters), %.1f ps against %.1f ps" $name [$net getName] \
            $length $repeaters [expr {$measured * 1e12}] [expr {$target * 1e12}]]
        if {abs($measured - $target) < [lindex $best 1]} {
            set best [list $net [expr {abs($measured - $target)}]]
        }
        if {$length > $near_distance + 20} {
            set per_um [expr {($measured - [pin_arrival [output_pin $driver] $corner] - $fixed) / $length}]
        }
    }
    set changes [feed_branch [lindex $best 0] $pins $x $y $name]
    estimate_parasitics -placement
    return [list [lindex $best 0] [lindex $best 1] [llength $changes]]
}

# SRAM gates ahead of their writers
# A bank clocked after the registers that write it needs hold buffers on
# every address, data and enable pin on top of its own hold time of about
# 50 ps, while those paths have over 200 ps of setup to spare. Each set's
# two banks share one feed, so that partners are clocked alike, and the
# feed clocks the macros the planned lead ahead of the mean of the set's
# writers at FF. A twiddle table is fed likewise, from within its
# generator's branch, which is open whenever the loader writes.
sta::worst_slack_cmd max
lassign [register_arrivals] times means
set macro_lead [expr {$margin(cts,macro_lead) * 1e-12}]
set groups [dict create]
foreach entry $sram_gates {
    lassign $entry inst gate net
    dict lappend groups [sram_group [$inst getName]] $entry
}
set dbu [$block getDbUnitsPerMicron]
set trunk [trunk_nets $clock_net]
dict for {key members} $groups {
    set writer_times {}
    set votes [dict create]
    set pins {}
    set leaves [clock_leaves [lindex $members 0 2]]
    foreach entry $members {
        lassign $entry inst gate net
        foreach flop [macro_writers $inst] {
            set name [string map {\\ {}} [$flop getName]]/CLK
            if {[dict exists $times $name fast]} {
                lappend writer_times [dict get $times $name fast]
            }
            set leaf [[$flop findITerm CLK] getNet]
            if {$leaf in $leaves} {
                dict incr votes [$leaf getName]
            }
        }
        lappend pins [$gate findITerm CLK]

        # gate beside the macro's clock pin
        set box [[$inst findITerm clk] getBBox]
        set step [expr {3 * $dbu}]
        set x [expr {[$box xMin] <= [[$inst getBBox] xMin] + $dbu ? [$box xMin] - $step : [$box xMax] + $step}]
        $gate setLocation $x [expr {[$box yMin] - $step}]
        $gate setPlacementStatus PLACED
    }
    if {![llength $writer_times] || ![dict size $votes]} {
        error "cts: no writer registers found for $key"
    }
    set target [expr {[mean $writer_times] - $macro_lead}]

    # Candidates are the writers' leaf and every net above it, and for a
    # bank the trunk nets. A table keeps to the nets of its own generator's
    # branch, which the RTL clocks it from: hung on the trunk in run R21,
    # its gate ran on the ungated clock and the netlist no longer matched
    # the RTL.
    if {[string match set_* $key]} {
        set candidates $trunk
    } else {
        set root [lindex $members 0 2]
        set candidates [concat [list [list $root [net_driver $root]]] [trunk_nets $root]]
    }
    set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]]
    while {$net ne "NULL"} {
        set driver [tree_buffer_driving $net]
        if {$driver eq "NULL"} break
        lappend candidates [list $net $driver]
        set net [[$driver findITerm A] getNet]
    }
    set first [string map {\\ {}} [[lindex $members 0 0] getName]]/clk
    set x 0
    set y 0
    foreach entry $members {
        lassign [[lindex $entry 1] getLocation] gx gy
        incr x [expr {$gx / [llength $members]}]
        incr y [expr {$gy / [llength $members]}]
    }
    set label [string map {\\ {} [ _ ] _ . _ / _} $key]
    lassign [place_feed $candidates $pins $x $y sram_$label fast $target [list pin_arrival $first fast]] \
        best error repeaters
    puts [format "cts: %s gates fed from %s through %d repeaters, %.0f ps off %.0f ps ahead of their %d writers" \
        $key [$best getName] $repeaters [expr {$error * 1e12}] $margin(cts,macro_lead) [llength $writer_times]]
}

# Ring domain in scan shift
# In shift the ring domain takes clk_core through tpc_clock_mux and then its
# own tree. The mux's clk_core input is fed so that its arrival plus the
# ring tree's own insertion delay comes closest to the core registers'
# mean at SS. The SRAMs' feed branches are no candidates.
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
    set values {}
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$time ne ""} {
            lappend values $time
        }
    }
    if {![llength $values]} {
        error "cts: no clock arrival at [llength $pins] register pins"
    }
    return [mean $values]
}

sta::worst_slack_cmd max
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins]]
set ring_insertion [expr {[mean_arrival [all_registers -clock ring_clk -clock_pins]] \
    - [late_arrival [get_pins u_ring_clock_mux/u_mux/B1]]}]
set target [expr {$core_mean - $ring_insertion}]
lassign [$mux getLocation] x y
set candidates [lmap entry [trunk_nets $clock_net] {
    expr {[string match *_feed_* [[lindex $entry 1] getName]] ? [continue] : $entry}
}]
lassign [place_feed $candidates [list [$mux findITerm A1]] $x $y ring_mux slow $target \
    [list late_arrival [get_pins u_ring_clock_mux/u_mux/A1]]] best error repeaters
puts [format "cts: ring clock mux fed from %s through %d repeaters, %.0f ps off the target of %.0f ps" \
    [$best getName] $repeaters [expr {$error * 1e12}] [expr {$target * 1e12}]]

# Port registers near the mean arrival
# Sign-off holds every register on a clk_core port path within 5% of the
# period (45.45 ps) of the mean arrival of all clk_core registers, at every
# corner. The first and last flop of each chain count as port registers in
# the functional mode, and they can sit in a lane or twiddle branch. A leaf
# with a late register is fed from one level higher in the tree, and an
# early register gets a buffer ahead of its clock pin. Moving single late
# flops up instead loaded the upper nets and made their neighbours late in
# turn. A round that leaves the worst register further off is taken back.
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
        lappend changes [insert_delay [$inst findITerm CLK] $delay_buffer [$inst getName]_clock_delay_$round]
    }
    estimate_parasitics -placement
}

# Register spread as the balance steps leave it
sta::worst_slack_cmd max
lassign [register_arrivals] times means
foreach corner {slow fast} {
    set values [lmap {name corners} $times {dict get $corners $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "cts: %d registers at %s from %.1f to %.1f ps, spread %.1f ps" [llength $values] $corner \
        [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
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
