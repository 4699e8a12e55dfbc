# CLOCK REPORT
# As corners.tcl's, but for each clock of the top by itself, since sign-off takes every port
# register against its own clock's mean.

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_name [lindex $clocks 0]]
}

proc pins_by_clock {pins} {
    set found {}
    foreach pin $pins {
        set clock [clock_of $pin]
        if {$clock ne ""} { dict lappend found $clock $pin }
    }
    return $found
}

# Registers that start or end a path at a port, as corners.tcl finds them. The search also returns
# the top instance itself, whose pins stop OpenSTA when read, so it is left out with the macros.
proc top_port_register_pins {} {
    set held [get_ports {core_clk fabric_clk scan_en test_mode}]
    set inputs [lmap port [all_inputs] { if {$port in $held} continue; set port }]
    set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[get_full_name $cell] eq "" || [get_property $cell ref_name] in $::macro_masters} continue
        set clock [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock]} { lappend pins $clock }
    }
    return $pins
}

# Writes clock.txt and returns the misses against the sign-off limits.
proc report_top_clocks {} {
    set registers [pins_by_clock [register_clock_pins]]
    set ports [pins_by_clock [top_port_register_pins]]
    set misses {}
    set file [open $::reports/clock.txt w]
    puts $file [format "%-10s %-6s %9s %9s %9s %8s %14s" clock corner mean_ps min_ps max_ps skew_ps port_skew_ps]
    dict for {clock pins} $registers {
        foreach corner $::corners {
            set arrivals [clock_arrivals $pins $corner]
            set times [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set port_skew 0
            set farthest ""
            if {[dict exists $ports $clock]} {
                foreach pin [dict get $ports $clock] {
                    if {![dict exists $arrivals $pin]} continue
                    set off [expr {abs([dict get $arrivals $pin] - $mean)}]
                    if {$off > $port_skew} {
                        set port_skew $off
                        set farthest [get_full_name $pin]
                    }
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $file [format "%-10s %-6s %9.1f %9.1f %9.1f %8.1f %14.1f  %s" $clock $corner $mean $low $high \
                [expr {$high - $low}] $port_skew $farthest]
            if {$port_skew > $::port_skew_limit} {
                lappend misses [format "%s port skew %.1f ps at %s, %s" $clock $port_skew $corner $farthest]
            }
        }
    }
    set all [concat {*}[dict values $registers]]
    lassign [worst_clock_slew $all TT] slew where
    puts $file [format "clock slew at registers, TT: %.1f ps at %s" $slew $where]
    if {$slew > $::clock_slew_limit} { lappend misses [format "clock slew %.1f ps at TT, %s" $slew $where] }
    close $file
    return $misses
}

# Hold misses at FF by kind of endpoint: macro pins, scan inputs and the rest.
proc report_hold_census {tag} {
    set counts {}
    foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $end endpoint]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macro_masters} {
            set kind "macro [get_property $cell ref_name]"
        } elseif {[get_name $pin] eq "SI"} {
            set kind "scan input"
        } else {
            set kind "data"
        }
        dict incr counts $kind
    }
    set file [open $::reports/hold_census$tag.txt w]
    dict for {kind count} $counts { puts $file "$kind $count" }
    close $file
}
