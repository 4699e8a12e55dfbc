# Clock arrivals at the port registers of both levels together. The partition side writes each
# register's arrival behind the partition's clock pin; the top side adds the arrival at each
# copy's pin and sets them beside the top's own registers.
set side $::env(SKEW_SIDE)
set table $::env(SKEW_TABLE)
set corners {SS TT FF}
set copies {u_vault0 u_vault1 u_vault2 u_vault3}
source flow/kit.tcl
set_thread_count $::env(NUM_THREADS)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Rising arrival at a pin for one corner, midway between early and late, as sign-off takes it.
proc arrival {pin corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach way {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $way]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Register clock pins, without macros and clock gates. A fan-in search also returns the top
# instance itself, whose pins stop OpenSTA when read, so it is left out.
proc register_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        set clock [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock]} { lappend pins $clock }
    }
    return $pins
}

# Registers that a path joins to a set of input and output pins or ports.
proc registers_at {inputs outputs} {
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells] }
    return [register_pins [lsort -unique $cells]]
}

proc read_corners {level} {
    source $::platform/liberty_suppressions.tcl
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach vt $::place_vts {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set found [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
                read_liberty -corner $corner [lindex $found 0]
            }
        }
        set ::corner $corner
        foreach macro $::macro_masters {
            set lib [macro_lib $macro]
            read_liberty -corner $corner $lib
            # The partition's early clock-to-output arcs, where its views have them
            set min_lib [file rootname $lib]_min.lib
            if {[file exists $min_lib]} { read_liberty -corner $corner -min $min_lib }
        }
    }
    unset ::corner
}

# Parasitics from the level's own extraction where make names one, else from the global route
# or the placement, with the clock on the tree's layer.
proc read_parasitics {spef} {
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        if {![file exists $spef]} { fail "$spef does not exist" }
        foreach corner $::corners { read_spef -corner $corner $spef }
        return "extracted parasitics"
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        return "global route estimate"
    }
    estimate_parasitics -placement
    return "placement estimate"
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]

set file [open $table w]

# PARTITION
if {$side eq "partition"} {
    source flow/rob_vault/settings.tcl
    read_corners rob_vault
    read_db $::env(SKEW_DB)
    # The partition's SDC without set_driving_cell, as its views are written, so that the delay
    # counts from an ideal edge at the pin. At the top the trunk's last buffer drives the pin.
    set sdc [file dirname $table]/rob_vault.func.sdc
    set input [open constraints/rob_vault.func.sdc]
    set output [open $sdc w]
    foreach line [split [read $input] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $output $line }
    }
    close $input
    close $output
    set ::clock_tree_built 1
    read_sdc $sdc
    set basis [read_parasitics $spef]
    set clock_pin [sta::get_port_pin_error pin core_clk]
    set all [register_pins [all_registers]]
    set vault [registers_at [get_ports -filter "direction == input" vault_*] \
        [get_ports -filter "direction == output" vault_*]]
    set edge [registers_at [get_ports -filter "direction == input" {out_* tag_credit* cfg_*}] \
        [get_ports -filter "direction == output" {out_* stat_*}]]
    if {![llength $vault] || ![llength $edge]} { fail "no port registers found in the partition" }
    puts $file "# [file tail $::env(SKEW_DB)], $basis"
    foreach corner $corners {
        set pin [arrival $clock_pin $corner]
        foreach group {all vault edge} {
            set times {}
            foreach register [set $group] {
                set time [arrival $register $corner]
                if {$time ne ""} { lappend times [expr {$time - $pin}] }
            }
            if {![llength $times]} { fail "no clock arrival at the partition's registers at $corner" }
            puts $file [format "%s %s %.1f %.1f %.1f %d" $corner $group [mean $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
        }
    }
    close $file
    exit 0
}

# TOP
source flow/tanager_rob/settings.tcl
read_corners tanager_rob
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc constraints/tanager_rob.func.sdc
set basis [read_parasitics $spef]

# Partition figures: corner group -> {mean min max}.
set inside {}
set source [open $::env(SKEW_PARTITION)]
foreach line [split [read $source] \n] {
    if {[regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)} $line -> corner group average low high]} {
        dict set inside $corner $group [list $average $low $high]
    }
}
close $source

set top_registers [register_pins [all_registers -clock core_clk]]
set pins {}
# The pins are taken from the database, because OpenSTA crashes on a supply pin, which the
# final database connects.
set block [ord::get_db_block]
foreach copy $copies {
    foreach iterm [[$block findInst $copy] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || [get_property $pin is_clock]} continue
        lappend pins $pin
    }
}
set partition_inputs [lmap pin $pins { if {[get_property $pin direction] eq "input"} { set pin } else continue }]
set partition_outputs [lmap pin $pins { if {[get_property $pin direction] eq "output"} { set pin } else continue }]
set facing [registers_at $partition_outputs $partition_inputs]

puts $file "# top [file tail $::env(SKEW_DB)], $basis"
puts $file [format "%-6s %-34s %9s %9s %9s %9s" corner group mean_ps min_ps max_ps off_mean_ps]
foreach corner $corners {
    set times [lmap register $top_registers { arrival $register $corner }]
    set top_mean [mean $times]
    set rows [list [list "top registers" $times]]
    set facing_times [lmap register $facing { arrival $register $corner }]
    lappend rows [list "top registers facing the partitions" $facing_times]
    set port_times $facing_times
    foreach copy $copies {
        set pin [arrival [get_pins $copy/core_clk] $corner]
        lappend rows [list "$copy clock pin" [list $pin]]
        foreach group {all vault edge} label {registers "vault port registers" "top edge port registers"} {
            lassign [dict get $inside $corner $group] average low high
            lappend rows [list "$copy $label" [list [expr {$pin + $low}] [expr {$pin + $average}] [expr {$pin + $high}]] \
                [expr {$pin + $average}]]
            if {$group ne "all"} { lappend port_times [expr {$pin + $low}] [expr {$pin + $high}] }
        }
    }
    foreach row $rows {
        lassign $row label values average
        if {$average eq ""} { set average [mean $values] }
        puts $file [format "%-6s %-34s %9.1f %9.1f %9.1f %9.1f" $corner $label $average \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$average - $top_mean}]]
    }
    set low [tcl::mathfunc::min {*}$port_times]
    set high [tcl::mathfunc::max {*}$port_times]
    puts $file [format "%-6s %-34s %9.1f %9.1f %9.1f %9.1f" $corner "port registers of both levels" \
        [mean $port_times] $low $high [expr {max($high - $top_mean, $top_mean - $low)}]]
    puts $file [format "%-6s skew at the port registers of both levels %.1f ps" $corner [expr {$high - $low}]]
}
close $file
exit 0
