# Floorplan and scan targets of tpc, held on a placed database
# (openroad -no_init -exit scripts/check_floorplan.tcl, with BUILD and CHECK_ODB)

set build $::env(BUILD)
set odb $::env(CHECK_ODB)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

foreach file [list $odb $build/2_1_floorplan.odb flow/tpc/setup.tcl] {
    if {![file exists $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# utilization at the start, from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_1_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc polygon_area {polygon} {
    global dbu
    set points [$polygon getPoints]
    set count [$points size]
    set area 0.0
    for {set i 0} {$i < $count} {incr i} {
        set p [$points get $i]
        set q [$points get [expr {($i + 1) % $count}]]
        set area [expr {$area + double([$p getX]) * [$q getY] - double([$q getX]) * [$p getY]}]
    }
    return [expr {abs($area) / 2.0 / $dbu / $dbu}]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set start [expr {100.0 * $used / $core_area}]
if {abs($start - 52.0) > 1.0} {
    fail [format "starting utilization %.2f%%, target 52%% +- 1" $start]
} else {
    pass [format "starting utilization %.2f%% of %.0f um2" $start $core_area]
}
odb::dbDatabase_destroy $floorplan_db

# the placed database
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$die_points size]} {incr i} {
    set corner [list [[$die_points get $i] getX] [[$die_points get $i] getY]]
    if {$corner ni $corners} {
        lappend corners $corner
    }
}
set xs [lmap corner $corners {lindex $corner 0}]
set ys [lmap corner $corners {lindex $corner 1}]
set notch_x [lindex [lsort -integer -unique $xs] 1]
set notch_y [lindex [lsort -integer -unique $ys] 1]
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]

# outline: an L of six corners, 1.3:1, notch 35% by 40% at the north-east
if {[llength $corners] != 6} {
    fail "die has [llength $corners] corners, not the six of an L"
} else {
    set ratio [expr {double($die_width) / $die_height}]
    set notch_w [expr {1.0 - double($notch_x) / $die_width}]
    set notch_h [expr {1.0 - double($notch_y) / $die_height}]
    if {abs($ratio - 1.3) > 0.02 || abs($notch_w - 0.35) > 0.02 || abs($notch_h - 0.40) > 0.02} {
        fail [format "outline %.3f:1, notch %.3f by %.3f" $ratio $notch_w $notch_h]
    } else {
        pass [format "outline %.2f x %.2f um, %.3f:1, notch %.3f by %.3f" \
            [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] $ratio $notch_w $notch_h]
    }
}

# macros, by master and instance name
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_2048x39 { lappend banks $inst }
        fakeram_256x64 { lappend tables $inst }
    }
}
set by_name {{a b} {string compare [$a getName] [$b getName]}}
set banks [lsort -command [list apply $by_name] $banks]
set tables [lsort -command [list apply $by_name] $tables]
if {[llength $banks] != 6 || [llength $tables] != 2} {
    fail "[llength $banks] banks and [llength $tables] twiddle tables, expected 6 and 2"
}
set macros [concat $banks $tables]

# macro legality: inside the core, on the manufacturing grid and on the M4
# pin tracks, overlapping nothing
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set track [expr {round(0.048 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMax] > $notch_x - round(2.16 * $dbu) && [$box yMax] > $notch_y - round(2.16 * $dbu)} {
        fail "$name reaches into the notch"
    }
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {$y % $track} {
        fail "$name has its pins off the M4 tracks"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# orientation: three facing pairs, left bank mirrored, top-aligned; twiddle
# tables on the east edge facing west
set orientation_ok 1
foreach {left right} $banks {
    set l [$left getBBox]
    set r [$right getBBox]
    set channel [expr {double([$r xMin] - [$l xMax]) / $dbu}]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        fail "pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], expected MY R0"
        set orientation_ok 0
    }
    if {$channel < 10.0 || $channel > 20.0} {
        fail [format "channel of %.2f um between [$left getName] and [$right getName]" $channel]
        set orientation_ok 0
    }
    foreach bank [list $left $right] {
        if {[$core yMax] - [[$bank getBBox] yMax] > $track} {
            fail "[$bank getName] is not top-aligned to the core"
            set orientation_ok 0
        }
    }
}
foreach table $tables {
    if {[$table getOrient] ne "R0" || [$core xMax] - [[$table getBBox] xMax] > $track} {
        fail "[$table getName] is [$table getOrient], not R0 on the east edge"
        set orientation_ok 0
    }
}
if {$orientation_ok} {
    pass "banks in three mirrored pairs, twiddle tables facing west on the east edge"
}

# keep-outs: no row within the halo of a macro, and a blockage between
# back-to-back banks
set halo [expr {round(2.0 * $dbu)}]
set keepout_ok 1
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rb xMax] &&
            [$rb yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rb yMax]} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            set keepout_ok 0
            break
        }
    }
}
foreach {left right} [lrange $banks 1 end-1] {
    set l [$left getBBox]
    set r [$right getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$b xMin] <= [$l xMax] && [$b xMax] >= [$r xMin] && [$b yMin] <= [$l yMin] && [$b yMax] >= [$l yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no placement blockage between [$left getName] and [$right getName]"
        set keepout_ok 0
    }
}
if {$keepout_ok} {
    pass "halos of 2 um around every macro, blockages between neighbouring sets"
}

# pin sides
set side_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        set side_ok 0
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[scan $layer M%d number] != 1 || $number > 7} {
                fail "port $name is on $layer"
                set side_ok 0
            }
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set on_south [expr {[$box yMin] == 0}]
            set on_notch [expr {[$box yMax] == $notch_y && $cx >= $notch_x && $cx <= $die_width}]
            if {[string match smp_* $name]} {
                set good $on_notch
            } elseif {[string match bs_* $name] || [string match ring_in_* $name] || [string match ring_out_* $name]} {
                set good [expr {$on_south && $cx < $notch_x}]
            } else {
                set good $on_south
            }
            if {!$good} {
                fail "port $name is not on its edge"
                set side_ok 0
            }
        }
    }
}
if {$side_ok} {
    pass "bit stream and ring under the west leg, samples on the notch edge, the rest south"
}

# routing layers in the flow settings
set file [open flow/tpc/setup.tcl]
set settings [read $file]
close $file
foreach key {routing_layers clock_routing_layers} {
    if {![regexp -line "^set $key \\{(M\\d+) (M\\d+)\\}" $settings -> bottom top]} {
        fail "flow/tpc/setup.tcl sets no $key"
    } elseif {[string range $top 1 end] > 7} {
        fail "$key reach $top"
    } else {
        pass "$key $bottom to $top"
    }
}
# scan chains, traced from scan_in[k] to scan_out[k]
proc ends_chain {net k} {
    return [expr {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$k\]"] >= 0}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set seen 0
for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set end [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
        fail "no scan_in\[$k\] or scan_out\[$k\]"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        if {$net eq "NULL"} break
        if {$length > 0 && [ends_chain $net $k]} break

        # Repair puts buffers and inverter pairs on the chain, and a flop's
        # output can also feed repeaters of the logic, so the next scan input
        # is searched for breadth first through repeaters.
        set next ""
        set pending [list $net]
        set visited 0
        while {[llength $pending] && $next eq "" && $visited < 1000} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            incr visited
            if {$current ne $net && [ends_chain $current $k]} {
                set next end
                set net $current
                break
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                    break
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
        if {$next eq "end"} break
        if {$next eq "" || $length > $scan_flops} {
            set net NULL
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
        fail "chain $k is broken after $length flops"
    }
    lappend lengths $length
    incr seen $length
}
if {[llength $lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail "chains differ by $spread flops ([join $lengths { }])"
    } elseif {$seen != $scan_flops} {
        fail "chains hold $seen of $scan_flops scan flops"
    } else {
        pass "8 chains of [join $lengths { }] flops cover all $scan_flops scan flops"
    }
}

# SLVT share of the logic cells, fill and taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$cells == 0 || $share > 25.0} {
    fail [format "SLVT %d of %d cells (%.1f%%), at most 25%%" $slvt $cells $share]
} else {
    pass [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells $share]
}

if {$failures} {
    puts "check_floorplan: $failures failures on $odb"
    exit 1
}
puts "check_floorplan: all targets met on $odb"
