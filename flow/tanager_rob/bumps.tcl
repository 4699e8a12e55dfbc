# Writes the bump plan as sign-off's power sources, from the grid of a database.
source flow/tanager_rob/settings.tcl
source flow/tanager_rob/bump_plan.tcl
read_db $::env(BUMP_DB)
set file [open $::env(BUMP_FILE) w]
dict for {net entry} [bump_plan [ord::get_db_block]] {
    lassign $entry count points
    set lines {}
    foreach point $points { lappend lines [format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]] }
    puts $file "# $net: $count bumps, [llength $points] points"
    puts $file "sources.$net = \[\n    [join $lines ",\n    "]\n\]"
}
close $file
