# The bump plan: each rail has a bump every bump_pitch in both directions, the rails interleaved
# by half a pitch along x, and a VDD bump at the die's centre. A bump's pad (bump_pad wide) lands
# on every M9 strap of its rail that lies under it, and each such strap takes the pad as points
# at bump_points along it. bump_plan returns a dict from each rail to its bump count and its
# points {x y half_width} in um.
proc bump_plan {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]

    # M9 straps of each rail: centre x, bottom, top, half width.
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                    [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]]
            }
        }
        if {![dict exists $straps $net]} { error "no M9 straps on $net" }
    }

    set center_x [expr {$die_x / 2}]
    set center_y [expr {$die_y / 2}]
    set rows {}
    for {set step -20} {$step <= 20} {incr step} {
        set y [expr {$center_y + $step * $::bump_pitch}]
        if {$y > $::bump_pad / 2 && $y < $die_y - $::bump_pad / 2} { lappend rows $y }
    }
    set plan {}
    set vdd_x [expr {$center_x + $::bump_offset}]
    foreach net {VDD VSS} start [list $vdd_x [expr {$vdd_x - $::bump_pitch / 2}]] {
        set points {}
        set count 0
        for {set step -20} {$step <= 20} {incr step} {
            set x [expr {$start + $step * $::bump_pitch}]
            if {$x <= $::bump_pad / 2 || $x >= $die_x - $::bump_pad / 2} continue
            # The straps of the rail that lie wholly under the pad, or the nearest one.
            set under {}
            set nearest ""
            foreach strap [dict get $straps $net] {
                lassign $strap strap_x bottom top half
                if {abs($strap_x - $x) + $half <= $::bump_pad / 2} { lappend under $strap }
                if {$nearest eq "" || abs($strap_x - $x) < abs([lindex $nearest 0] - $x)} { set nearest $strap }
            }
            if {![llength $under]} { set under [list $nearest] }
            foreach y $rows {
                incr count
                foreach strap $under {
                    lassign $strap strap_x bottom top half
                    foreach offset $::bump_points {
                        set point_y [expr {$y + $offset}]
                        if {$point_y < $bottom || $point_y > $top} { error "bump at $strap_x $y runs off its strap" }
                        lappend points [list $strap_x $point_y $half]
                    }
                }
            }
        }
        dict set plan $net [list $count $points]
    }
    return $plan
}
