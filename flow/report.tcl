# STAGE REPORTS
# Timing is at SS with the clocks still ideal.
proc report_stage {} {
    set reports $::reports
    estimate_parasitics -placement

    # SUMMARY
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE"} continue
        dict incr counts [lindex [split [$master getName] _] end]
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set file [open $reports/summary.txt w]
    puts $file [format "wns_ps %.1f" [expr {min(0, $setup)}]]
    puts $file [format "tns_ps %.1f" $tns]
    puts $file [format "worst_setup_ps %.1f" $setup]
    puts $file [format "worst_hold_ps %.1f" $hold]
    puts $file [format "core_area_um2 %.1f" $core_area]
    puts $file [format "cell_area_um2 %.1f" $cell_area]
    puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $file "cells $cells"
    dict for {flavour count} [lsort -stride 2 $counts] {
        puts $file [format "cells_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
    }
    close $file

    # PATHS
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    report_worst_paths_by_unit $reports/units.rpt
}

# The unit of a pin is the first part of its instance path.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    if {[string first / $name] < 0} { return top }
    return [lindex [split $name /] 0]
}

# For every pair of start and end unit, the worst setup path with its depth in cells.
proc report_worst_paths_by_unit {file_name} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -sort_by_slack]
    set worst {}
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set key "[unit_of $start_pin] -> [unit_of $end_pin]"
        if {[dict exists $worst $key]} continue
        set depth 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr depth }
        }
        dict set worst $key [list [get_property $end slack] [incr depth -1] \
            [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    set file [open $file_name w]
    puts $file [format "%-40s %9s %6s  %s" "from -> to" "slack_ps" "depth" "startpoint / endpoint"]
    foreach {key value} $worst {
        lassign $value slack depth from to
        puts $file [format "%-40s %9.1f %6d  %s / %s" $key $slack $depth $from $to]
    }
    close $file
}
