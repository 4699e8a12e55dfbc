source flow/common.tcl

# NETLIST
read_lefs
read_verilog $out/1_synth.v
link_design $top
read_constraints
check_constrained

# OUTLINE
# The outline is frozen. The size that the synthesized cells and macros would take at the
# starting utilization, twice as wide as tall, is still reported beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set derived_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width * $aspect_ratio / $row_height) * $row_height}]
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set file [open $reports/outline.txt w]
puts $file [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $file [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts $file [format "starting utilization %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "derived core %.3f x %.3f um at %.0f%%" \
    $derived_width $derived_height [expr {100 * $core_utilization}]]
close $file

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

set lanes {}
foreach inst [macros_of $payload_master] {
    if {![regexp $lane_regexp [$inst getName] -> bank lane]} {
        fail "no bank and lane in [$inst getName]"
    }
    dict set lanes $bank $lane $inst
}
set headers [macros_of $header_master]
if {[dict size $lanes] != 4 || [llength $headers] != 1} {
    fail "expected four payload banks and one header table"
}
foreach bank [dict keys $lanes] {
    if {[lsort [dict keys [dict get $lanes $bank]]] ne {0 1}} { fail "bank $bank lacks a lane" }
}

# The row, left to right: lane 0 mirrored and lane 1 upright in each bank, so that the two
# lanes' pins face each other across the bank's channel, and the header table at the center
# with its channel on its left.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set center [expr {($core_left + $core_right) / 2}]

proc width_of {inst} { return [expr {double([[$inst getMaster] getWidth]) / $::dbu}] }
proc height_of {inst} { return [expr {double([[$inst getMaster] getHeight]) / $::dbu}] }

set header [lindex $headers 0]
set header_x [expr {$center - [width_of $header] / 2}]
set row {}
set x [expr {$header_x - $header_channel}]
foreach bank {1 0} {
    set x [expr {$x - [width_of [dict get $lanes $bank 1]]}]
    lappend row [list [dict get $lanes $bank 1] $x R0]
    set x [expr {$x - $bank_channel - [width_of [dict get $lanes $bank 0]]}]
    lappend row [list [dict get $lanes $bank 0] $x MY]
    set x [expr {$x - $back_gap}]
}
lappend row [list $header $header_x R0]
set x [expr {$header_x + [width_of $header] + $back_gap}]
foreach bank {2 3} {
    lappend row [list [dict get $lanes $bank 0] $x MY]
    set x [expr {$x + [width_of [dict get $lanes $bank 0]] + $bank_channel}]
    lappend row [list [dict get $lanes $bank 1] $x R0]
    set x [expr {$x + [width_of [dict get $lanes $bank 1]] + $back_gap}]
}

# Each macro sits on the site grid in x and on the M4 tracks in y, at most a track below the top.
foreach item $row {
    lassign $item inst x orient
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {floor(($core_top - [height_of $inst]) / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# MACRO CHECKS
foreach item $row {
    lassign $item inst x orient
    if {[$inst getOrient] ne $orient} { fail "[$inst getName] is not $orient" }
}
check_macros

# KEEP-OUTS
# Rows are cut around each macro, so no cell lands in its halo.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

set file [open $reports/macros.txt w]
foreach item $row {
    set inst [lindex $item 0]
    set box [$inst getBBox]
    puts $file [format "%-60s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $file

# PINS
# M5 positions that keep clear of the supply straps, from left to right.
proc pin_slots {left right} {
    set slots {}
    set strap_end [expr {$::strap_offset + 2 * $::strap_width + $::strap_spacing}]
    set x [expr {ceil(($left - $::m5_offset) / $::m5_pitch) * $::m5_pitch + $::m5_offset}]
    for {} {$x <= $right} {set x [expr {$x + $::m5_pitch}]} {
        set phase [expr {fmod($x - $::core_left, $::strap_pitch)}]
        if {$phase > $::strap_offset - 0.1 && $phase < $strap_end + 0.1} continue
        lappend slots $x
    }
    return $slots
}

# Spreads names evenly over the slots between left and right.
proc place_row {names left right y} {
    set slots [pin_slots $left $right]
    set count [llength $names]
    if {$count > [llength $slots]} { fail "[llength $slots] pin slots for $count pins" }
    set step [expr {double([llength $slots]) / $count}]
    set index 0
    foreach name $names {
        set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

set bottom_center {}
set bottom_side {}
set top_side {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp $bottom_center_pins $name]} {
        lappend bottom_center $name
    } elseif {[regexp $bottom_pins $name]} {
        lappend bottom_side $name
    } elseif {$name ne $clock_port} {
        lappend top_side $name
    }
}
set bottom_center [lsort -dictionary $bottom_center]
set bottom_side [lsort -dictionary $bottom_side]
set top_side [lsort -dictionary $top_side]
set middle [expr {[llength $top_side] / 2}]
set top_side [linsert $top_side $middle $clock_port]

set die_top [expr {$die_height - 0.096}]
set half [expr {$bottom_center_width / 2}]
place_row $bottom_center [expr {$center - $half}] [expr {$center + $half}] 0.096
set split [expr {[llength $bottom_side] / 2}]
place_row [lrange $bottom_side 0 [expr {$split - 1}]] $core_left [expr {$center - $half - 1}] 0.096
place_row [lrange $bottom_side $split end] [expr {$center + $half + 1}] $core_right 0.096
set top_width [expr {[llength $top_side] * $top_pin_pitch}]
place_row $top_side [expr {$center - $top_width / 2}] [expr {$center + $top_width / 2}] $die_top

write_db $out/2_floorplan.odb
