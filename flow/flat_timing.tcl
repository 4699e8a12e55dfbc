set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
source flow/flat_load.tcl

# WHOLE DESIGN
proc ps {seconds} {
    if {$seconds eq "" || abs($seconds) > 1e-3} { return "-" }
    return [format %.1f [expr {$seconds * 1e12}]]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set verdict PASS
foreach slack [list $setup_wns $hold_wns] {
    if {$slack ne "-" && $slack < 0} { set verdict FAIL }
}
set file [open $out/summary.txt w]
puts $file [format "%-3s %-10s %9s %10s %9s %10s  %-4s  %s" $corner $mode $setup_wns $setup_tns \
    $hold_wns $hold_tns $verdict $::env(FLAT_BASIS)]
close $file
puts "$corner $mode: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"

sta::redirect_file_begin $out/worst.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# PORT GROUPS
source flow/port_groups.tcl

# The worst path through a set of pins, or "" where none is constrained.
proc worst_through {pins side} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    return $worst
}

set copy_table [open $out/copies.txt w]
set group_table [open $out/groups.txt w]
set paths $out/paths.rpt
file delete $paths
foreach {group names} $groups {
    set all_pins {}
    foreach copy $copies {
        set pins {}
        foreach name $names { lappend pins {*}[get_pins -quiet $copy/$name] }
        if {![llength $pins]} { fail "no pins $copy/$names" }
        lappend all_pins {*}$pins
        set slacks {}
        foreach side {max min} {
            set path [worst_through $pins $side]
            lappend slacks [expr {$path eq "" ? "-" : [ps [$path slack]]}]
        }
        puts $copy_table [format "%-3s %-10s %-14s %-9s %9s %9s" $corner $mode $group $copy {*}$slacks]
    }

    # Worst of the four copies, with the copy it lies in
    set row {}
    foreach side {max min} {
        set path [worst_through $all_pins $side]
        if {$path eq ""} {
            lappend row - -
            continue
        }
        set where -
        foreach pin [[$path path] pins] {
            if {[regexp {^(u_vault\d)/} [get_full_name $pin] -> copy]} {
                set where $copy
                break
            }
        }
        lappend row [ps [$path slack]] $where
    }
    puts $group_table [format "%-3s %-10s %-14s %9s %-9s %9s %-9s" $corner $mode $group {*}$row]

    sta::redirect_file_append_begin $paths
    puts "==== $group"
    report_checks -through $all_pins -path_delay min_max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}
close $copy_table
close $group_table
