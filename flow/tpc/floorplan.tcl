# tpc floorplan: L-shaped die, banks in the west leg, pins, taps
source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design tpc
apply_dont_use
set_parasitics
read_constraints

# scan flops first, so that the die is sized for them
swap_scan_flops

# outline settings
set utilization 0.52
set aspect 1.3
set notch_width 0.35
set notch_height 0.40
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set tap_distance 25
set macro_halo 2.0

# Core of the outline handed to integration (die 314.442 x 243.000 um). The
# parent has placed this L, so a change of the RTL keeps it and the starting
# utilization moves a little instead. Empty sizes the core from the
# utilization alone.
set frozen_core_size {310.122 238.680}

# macros, found by master and ordered by instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    error "floorplan: found [llength $banks] banks and [llength $tables] twiddle tables, expected 6 and 2"
}

# Area of the cells as synthesized and swapped to scan, and of the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Build the L for a given core area: the notch is cut from the north-east
# corner of a box 1.3 times wider than tall.
proc build_outline {core_area} {
    global aspect notch_width notch_height core_margin row_height site_width kit outline frozen_core_size
    set height [expr {sqrt($core_area / ($aspect * (1.0 - $notch_width * $notch_height)))}]
    set width [expr {$aspect * $height}]
    set core_width [snap $width $site_width]
    set core_height [snap $height $row_height]
    if {[llength $frozen_core_size] == 2} {
        lassign $frozen_core_size core_width core_height
    }
    set notch_x [snap [expr {$core_width * (1.0 - $notch_width)}] $site_width]
    set notch_y [snap [expr {$core_height * (1.0 - $notch_height)}] $row_height]

    set m $core_margin
    set x1 [expr {$core_width + 2 * $m}]
    set y1 [expr {$core_height + 2 * $m}]
    set xn [expr {$notch_x + 2 * $m}]
    set yn [expr {$notch_y + 2 * $m}]
    set die [list 0 0 $x1 0 $x1 $yn $xn $yn $xn $y1 0 $y1]
    set core [list $m $m [expr {$x1 - $m}] $m [expr {$x1 - $m}] [expr {$yn - $m}] \
        [expr {$xn - $m}] [expr {$yn - $m}] [expr {$xn - $m}] [expr {$y1 - $m}] $m [expr {$y1 - $m}]]
    initialize_floorplan -site $kit(site) -die_area $die -core_area $core
    source $kit(tracks)
    array set outline [list die $die core $core width $x1 height $y1 notch_x $xn notch_y $yn]
}

proc core_polygon_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [[$block getCoreAreaPolygon] getPoints]
    set area 0.0
    set count [$points size]
    for {set i 0} {$i < $count} {incr i} {
        set p [$points get $i]
        set q [$points get [expr {($i + 1) % $count}]]
        set area [expr {$area + double([$p getX]) * [$q getY] - double([$q getX]) * [$p getY]}]
    }
    return [expr {abs($area) / 2.0 / $dbu / $dbu}]
}

proc tap_area {} {
    global kit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $kit(tap)} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc remove_taps {} {
    global kit
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $kit(tap)} {
            odb::dbInst_destroy $inst
        }
    }
}

# macro placement and row cutting for the current outline
proc place_macros {} {
    global banks tables outline core_margin macro_halo tap_distance kit block dbu
    set core_top [expr {$outline(height) - $core_margin}]
    set core_left $core_margin
    set core_right [expr {$outline(width) - $core_margin}]
    set channel 15.0
    set set_gap 4.0
    foreach inst [concat $banks $tables] {
        $inst setPlacementStatus NONE
    }

    # Three facing pairs, one per set, top-aligned to the core's north
    # edge. The left bank of each pair is mirrored so that both face the
    # channel between them.
    set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
    set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
    # The bank pins sit on M4 tracks when the origin is on the 48 nm pitch,
    # so the origin is rounded down to keep the bank inside the core.
    set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
    set x $core_left
    foreach {left right} $banks {
        place_macro -macro_name [$left getName] -location [list $x $bank_y] -orientation MY
        set right_x [expr {$x + $bank_width + $channel}]
        place_macro -macro_name [$right getName] -location [list $right_x $bank_y] -orientation R0
        set x [expr {$right_x + $bank_width + $set_gap}]
    }

    # Back-to-back banks of neighbouring sets: nothing is placed between them.
    foreach {left right} [lrange $banks 1 end-1] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
    }

    # Twiddle tables on the east edge under the notch, pins facing west,
    # stacked around the middle of the notch's height.
    set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
    set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
    set table_x [expr {$core_right - $table_width}]
    set middle [expr {($core_margin + $outline(notch_y) - $core_margin) / 2.0}]
    set gap 20.0
    place_macro -macro_name [[lindex $tables 0] getName] -location [list $table_x [expr {$middle + $gap / 2}]] -orientation R0
    place_macro -macro_name [[lindex $tables 1] getName] -location [list $table_x [expr {$middle - $gap / 2 - $table_height}]] -orientation R0

    foreach inst [concat $banks $tables] {
        $inst setPlacementStatus FIRM
    }

    # Rows inside the halo are cut, which is the keep-out around each macro.
    tapcell -distance $tap_distance -tapcell_master $kit(tap) -endcap_master $kit(tap) \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1.0
}

# First pass with the cells and macros alone, second pass corrected by the
# tap area that the first pass measured.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
build_outline $core_area
place_macros
set taps [tap_area]
set core_area [expr {($cell_area + $macro_area + $taps) / $utilization}]
remove_taps
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved]} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
build_outline $core_area
place_macros

set taps [tap_area]
set start_utilization [expr {100.0 * ($cell_area + $macro_area + $taps) / [core_polygon_area]}]
puts [format "floorplan: die %.2f x %.2f um, notch at (%.2f, %.2f), core %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.2f%%" \
    $outline(width) $outline(height) $outline(notch_x) $outline(notch_y) [core_polygon_area] $cell_area $taps $macro_area $start_utilization]

# pins
set pin_layer M5
set pin_size {0.024 0.192}
set pin_pitch 0.48

# The pin is centred on its location, so the location is set half a pin
# inside the edge.
proc place_group {ports x y pitch} {
    global pin_layer pin_size
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size $pin_size
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# South edge: bit stream and ring under the west leg, clocks below the inner
# corner, resets and test east of them.
set south_y [expr {[lindex $pin_size 1] / 2}]
set x 20.0
set x [place_group [concat bs_valid bs_ready bs_last [bus bs_data 32]] $x $south_y $pin_pitch]
set x [place_group [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]] [expr {$x + 5.0}] $south_y $pin_pitch]
set x [place_group [concat [bus scan_in 8] [bus scan_out 8]] [expr {$x + 5.0}] $south_y $pin_pitch]
place_group {rst_ring_n ring_clk} [expr {$outline(notch_x) - 6.0}] $south_y 2.0
place_group {clk_core rst_core_n test_mode scan_en} $outline(notch_x) $south_y 2.0

# Notch's north-facing edge: the sample interface.
set samples [concat smp_valid smp_ready smp_last [bus smp_tag 8] [bus smp_data 256]]
set span [expr {$outline(width) - $outline(notch_x) - 10.0}]
set pitch [expr {floor($span / [llength $samples] / 0.048) * 0.048}]
place_group $samples [expr {$outline(notch_x) + 5.0}] [expr {$outline(notch_y) - [lindex $pin_size 1] / 2}] $pitch

# Every port must have been placed.
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# ties
repair_tie_fanout -separation 2 [lindex $kit(tie_lo) 0]/[lindex $kit(tie_lo) 1]
repair_tie_fanout -separation 2 [lindex $kit(tie_hi) 0]/[lindex $kit(tie_hi) 1]

report_stage 2_1_floorplan
save_stage 2_1_floorplan
