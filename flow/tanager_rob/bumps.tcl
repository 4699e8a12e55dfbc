# Prints the bump plan as sign-off's power sources, from the grid of a database.
source flow/tanager_rob/settings.tcl
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# M9 STRAPS
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    if {![dict exists $straps $net]} { error "no M9 straps on $net" }
}

# BUMPS
# Each rail has a bump every bump_pitch in both directions, the rails interleaved by half a
# pitch along x, and the array centred on the die. A bump sits over the nearest strap of its
# rail, and its pad is modelled as points along that strap.
set center_x [expr {[um [$die xMax]] / 2}]
set center_y [expr {[um [$die yMax]] / 2}]
set rows {}
for {set y [expr {$center_y - $bump_pitch / 2}]} {$y > $bump_pad / 2} {set y [expr {$y - $bump_pitch}]} {
    lappend rows $y [expr {2 * $center_y - $y}]
}
foreach net {VDD VSS} start [list $center_x [expr {$center_x - $bump_pitch / 2}]] {
    set columns {}
    for {set step -20} {$step <= 20} {incr step} {
        set x [expr {$start + $step * $bump_pitch}]
        if {$x > $bump_pad / 2 && $x < [um [$die xMax]] - $bump_pad / 2} { lappend columns $x }
    }
    set points {}
    set count 0
    foreach x $columns {
        set best ""
        foreach strap [dict get $straps $net] {
            if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} { set best $strap }
        }
        lassign $best strap_x bottom top
        foreach y $rows {
            incr count
            foreach offset $bump_points {
                set point_y [expr {$y + $offset}]
                if {$point_y < $bottom || $point_y > $top} { error "bump at $strap_x $y runs off its strap" }
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
    puts "# $net: $count bumps"
    puts "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
