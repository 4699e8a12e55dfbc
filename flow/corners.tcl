# CORNER REPORTS
# Used from the clock tree on, with propagated clocks and every corner of the stage loaded.

# A stage after the tree reads the SDC with the tree built, so that the port delays count from
# the registers' mean arrival, and the platform's clock wire estimate is replaced by the layer's
# that the tree is routed on.
proc load_clocked {odb} {
    set ::clock_tree_built 1
    load_stage $odb
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock [join $::clock_routing_layers -]
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc scene {corner} { return [sta::find_scene $corner] }

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Clock pins of registers, without the macros and the clock gates, which are no sinks of the tree.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Each register's rising clock arrival at a corner in ps, midway between its early and late
# arrival, as sign-off takes it.
proc clock_arrivals {pins corner} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                lassign [$path tag] index path_corner edge clock
                if {$path_corner eq $corner} { lappend times [$path arrival] }
            }
            $paths finish
        }
        if {[llength $times]} {
            dict set found $pin [ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
        }
    }
    return $found
}

# Registers that start or end a path at a port. The test controls are held in every mode, so
# they are left out.
proc port_register_pins {} {
    set held [get_ports {core_clk scan_en test_mode}]
    set inputs [lmap port [all_inputs] { if {$port in $held} continue; set port }]
    set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
    set pins {}
    foreach cell [lsort -unique $cells] {
        set clock [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock] && [get_property $cell ref_name] ni $::macro_masters} { lappend pins [get_full_name $clock] }
    }
    return $pins
}

proc worst_clock_slew {pins corner} {
    set worst 0
    set where ""
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list [scene $corner]] max 0 3]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

# Latency, skew and port skew of the register tree at each corner, and the clock slew at the
# typical one. Writes clock.txt and returns the misses against the sign-off limits.
proc report_clock_tree {} {
    set pins [register_clock_pins]
    set ports [port_register_pins]
    set misses {}
    set file [open $::reports/clock.txt w]
    puts $file [format "%-6s %9s %9s %9s %8s %14s" corner mean_ps min_ps max_ps skew_ps port_skew_ps]
    foreach corner $::corners {
        set arrivals [clock_arrivals $pins $corner]
        set times [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_skew 0
        set farthest ""
        foreach pin $ports {
            set pin [get_pins $pin]
            if {![dict exists $arrivals $pin]} continue
            set off [expr {abs([dict get $arrivals $pin] - $mean)}]
            if {$off > $port_skew} {
                set port_skew $off
                set farthest [get_full_name $pin]
            }
        }
        puts $file [format "%-6s %9.1f %9.1f %9.1f %8.1f %14.1f  %s" $corner $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_skew $farthest]
        if {$port_skew > $::port_skew_limit} {
            lappend misses [format "port skew %.1f ps at %s, %s" $port_skew $corner $farthest]
        }
        dict set ::clock_means $corner $mean
    }
    if {"TT" in $::corners} {
        lassign [worst_clock_slew $pins TT] slew where
        puts $file [format "clock slew at registers, TT: %.1f ps at %s" $slew $where]
        if {$slew > $::clock_slew_limit} { lappend misses [format "clock slew %.1f ps at TT, %s" $slew $where] }
    }
    puts $file "[llength $pins] register clock pins, [llength $ports] on port paths"
    close $file
    return $misses
}

# Worst slack and total negative slack for each corner, with the paths of the worst ones.
proc report_corners {{tag ""}} {
    set file [open $::reports/summary$tag.txt w]
    foreach corner $::corners {
        set setup [ps [sta::worst_slack_scene [scene $corner] max]]
        set hold [ps [sta::worst_slack_scene [scene $corner] min]]
        set tns [ps [sta::total_negative_slack_scene_cmd [scene $corner] max]]
        puts $file [format "%s wns_ps %.1f tns_ps %.1f worst_setup_ps %.1f worst_hold_ps %.1f" \
            $corner [expr {min(0, $setup)}] $tns $setup $hold]
        report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
            -digits 1 > $::reports/setup$tag\_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
            > $::reports/hold$tag\_$corner.rpt
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            if {[$master getType] eq "CORE"} { incr cells }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $file [format "cell_area_um2 %.1f" $cell_area]
    puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $file "cells $cells"
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical$tag.rpt
}

# Liberty's and the SDC's slew, capacitance and fanout limits, from the report above.
proc check_electrical {} {
    set file [open $::reports/electrical.rpt]
    set misses [regexp -all -line -inline {^\S+.*\(VIOLATED\)$} [read $file]]
    close $file
    if {[llength $misses]} { fail "[llength $misses] electrical violations, first [lindex $misses 0]" }
}
