set corners {SS TT FF}
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/8_dpl.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Halves a group of pins along its longer side until each part spans at most the limit and
# holds at most the fanout.
proc split_group {iterms limit fanout} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height <= $limit && [llength $iterms] <= $fanout) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list $iterm [lindex [location $iterm] $axis] }]
    set sorted [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $fanout] \
        [split_group [lrange $sorted $half end] $limit $fanout]]
}

proc sinks_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc tree_buffer {inst} { return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}] }

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at x y (um) from one net to a new one, which it returns.
proc clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [new_net ${name}_clk]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $output
}

# CLOCK GATES
# The tree builder hangs each gate on the root tree and leaves its registers to it, so a gate's
# delay goes unbalanced. Every gate gets one size, and a gate whose registers lie far apart or
# are many (a flit entry holds 131 across a lane) is cloned, one copy for each group, so that
# every gated branch adds about the same delay.
set gate_master [$db findMaster $clock_gate_cell]
set span [expr {round($clock_gate_span * $dbu)}]
set gates 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    $inst swapMaster $gate_master
    set gated [[$inst findITerm GCLK] getNet]
    set groups [split_group [sinks_of $gated] $span $clock_gate_fanout]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [new_net "[$gated getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
    if {[llength $groups] > 1} { $inst setLocation {*}[centre [lindex $groups 0]] }
}
puts "$gates clock gates, $clones clones"
detailed_placement

# MACRO CLOCK PINS
# The partitions' pins go on the trunk and the staging macros' pins on the register tree, so
# both are taken off the port's net before the tree builder sees it.
set clock_net [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $clock_net} continue
        $iterm disconnect
        if {[[$inst getMaster] getName] eq "rob_vault"} {
            dict set partition_pins [$inst getName] $iterm
        } else {
            dict lappend macro_pins $inst $iterm
        }
    }
}
if {[dict size $partition_pins] != 4} { fail "expected four partition clock pins, found [dict size $partition_pins]" }

# REGISTER FEED
# The registers and clock gates move to a net of their own behind one buffer at the port, which
# the tree builder takes as its root. The delay that matches the trunk goes in ahead of it.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu - 2.0}]
set trunk_cells {}
set register_net [clock_buffer clock_register_feed $clock_root_buffer $clock_net $port_x $port_y]
foreach iterm [sinks_of $clock_net] {
    if {[$iterm getInst] in $trunk_cells} continue
    $iterm disconnect
    $iterm connect $register_net
}

# TRUNK
# Buffers along the band's lowest row carry core_clk from the port to the four partition pins.
# The branches are mirror images, with no wire longer than trunk_repeat, and a last buffer
# stands right above each pin.
set trunk_y [expr {[lindex [location [lindex [dict values $partition_pins] 0]] 1] / double($dbu) + 1.5}]
set trunk_count 0

proc walk {net from to} {
    if {abs($to - $from) < 1.0} { return $net }
    set steps [expr {int(ceil(abs($to - $from) / $::trunk_repeat))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from + ($to - $from) * $step / $steps}]
        set net [clock_buffer clock_trunk_[incr ::trunk_count] $::trunk_buffer $net $x $::trunk_y]
    }
    return $net
}

proc grow {net x targets} {
    if {[llength $targets] == 1} {
        lassign [lindex $targets 0] name iterm target
        set net [walk $net $x $target]
        if {abs($target - $x) < 1.0} { set net [clock_buffer clock_trunk_[incr ::trunk_count] $::trunk_buffer $net $x $::trunk_y] }
        $iterm connect $net
        return
    }
    set centre [expr {[tcl::mathop::+ {*}[lmap item $targets { lindex $item 2 }]] / [llength $targets]}]
    set net [walk $net $x $centre]
    set half [expr {[llength $targets] / 2}]
    grow $net $centre [lrange $targets 0 [expr {$half - 1}]]
    grow $net $centre [lrange $targets $half end]
}

set targets {}
dict for {name iterm} $partition_pins {
    lappend targets [list $name $iterm [expr {[lindex [location $iterm] 0] / double($dbu)}]]
}
set targets [lsort -real -index 2 $targets]
set trunk_root [clock_buffer clock_trunk_root $trunk_buffer $clock_net $port_x $trunk_y]
grow $trunk_root $port_x $targets
puts "trunk of [llength $trunk_cells] buffers, feed included"
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# TREE
# The platform's clock wire estimate is near M2's. The tree is routed on M4 to M7, so CTS
# takes M5's resistance, a third of it. Only the register feed and fabric_clk are built, so
# the trunk stays as placed.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
lassign $clock_sink_cluster sink_size sink_diameter
lassign $clock_gate_cluster gate_size gate_diameter
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [list [$register_net getName] [[[$block findBTerm fabric_clk] getNet] getName]] \
    -sink_clustering_enable \
    -sink_clustering_size $sink_size -sink_clustering_max_diameter $sink_diameter \
    -macro_clustering_size $gate_size -macro_clustering_max_diameter $gate_diameter \
    -repair_clock_nets

# LEAF SPLITS
# The ungated registers are few and spread over the band, and the tree builder gathers some of
# them into leaves over 100 um across. Such a leaf buffer gets a copy of itself, on the same
# input, for each group of its registers within the span, so no level is added.
set split_span [expr {round($clock_leaf_span * $dbu)}]
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
    set sinks [sinks_of $net]
    if {![llength $sinks] || [lsearch -exact [lmap iterm $sinks { tree_buffer [$iterm getInst] }] 1] >= 0} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $split_span} continue
    set leaf [$output getInst]
    set input [[$leaf findITerm A] getNet]
    set groups [split_group $sinks $split_span [lindex $clock_sink_cluster 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_split[incr index]"]
        set copy_net [new_net "[$net getName]_split$index"]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        incr splits
    }
    $leaf setLocation {*}[centre [lindex $groups 0]]
}
puts "$splits leaf buffers split off"

# MACRO CLOCKS
# Each staging macro gets a buffer of its own, fed from the tree a set number of levels above
# the leaf buffers, at the feed nearest its clock pins. The macros are then clocked a little
# ahead of the registers, which covers their 50 ps hold on inputs.
set parent {}
set leaves {}
set nets [list $register_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set output [$net getFirstOutput]
        set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
        set feeds 0
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {![tree_buffer $inst] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            dict set parent $inst [expr {[tree_buffer $driver] ? $driver : "NULL"}]
            lappend next [$output getNet]
            incr feeds
        }
        if {!$feeds && [tree_buffer $driver]} { lappend leaves $driver }
    }
    set nets $next
}
set feeds {}
foreach leaf $leaves {
    set inst $leaf
    for {set up 0} {$up < $macro_clock_level && [dict get $parent $inst] ne "NULL"} {incr up} {
        set inst [dict get $parent $inst]
    }
    dict set feeds $inst 1
}
set feeds [dict keys $feeds]
puts "[llength $leaves] leaf buffers, [llength $feeds] feeds for the macros"

dict for {macro iterms} $macro_pins {
    lassign [centre $iterms] x y
    set best ""
    foreach feed $feeds {
        lassign [location [$feed getFirstOutput]] feed_x feed_y
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    set name "clkmacro_[string map {/ _ \\ {} [ {} ] {} . _} [$macro getName]]"
    set net [clock_buffer $name $macro_clock_buffer [[$best getFirstOutput] getNet] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm $iterms { $iterm connect $net }
    puts [format "%s on %s, %.1f um away" [$macro getName] [[[$best getFirstOutput] getNet] getName] \
        [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# CONSTRAINTS
# Read again with the tree built, so that the port delays count from the registers' mean arrival.
# Reading them sources the platform's RC again, so the clock's wire estimate is set once more.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# BALANCING
# Delay cells go in ahead of one of two branches while that brings the branches' arrivals
# closer at the worse of SS and FF. A cell scales with the corner more than long wires do, so
# what is left shows at one corner or the other. Each cell's effect is taken from the one
# before, and a cell that would leave the worse corner further off is not put in. The measure
# gives, for each corner, how much later the first branch is than the second.
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc worst_offset {offsets} { return [expr {max(abs([dict get $offsets SS]), abs([dict get $offsets FF]))}] }

proc balance {label measure first second} {
    set offsets [$measure]
    set step {}
    set added 0
    while {[worst_offset $offsets] > $::balance_tolerance && $added < 40} {
        set sign [expr {[dict get $offsets SS] + [dict get $offsets FF] > 0 ? 1 : -1}]
        if {[dict size $step]} {
            set predicted [dict map {corner offset} $offsets { expr {$offset - $sign * [dict get $step $corner]} }]
            if {[worst_offset $predicted] >= [worst_offset $offsets]} break
        }
        set inst [expr {$sign > 0 ? $second : $first}]
        lassign [location [$inst findITerm A]] x y
        set name clock_balance_${label}_[incr added]
        insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins [$inst getName]/A] \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name $name -net_name ${name}_clk
        estimate_parasitics -placement
        set before $offsets
        set offsets [$measure]
        set step [dict map {corner offset} $offsets { expr {$sign * ([dict get $before $corner] - $offset)} }]
        puts [format "%s %d: %.1f ps at SS, %.1f at FF" $label $added [dict get $offsets SS] [dict get $offsets FF]]
    }
    return $offsets
}

# GATED BRANCHES
# The tree builder balances the clock gates' pins against the registers' pins, so every gated
# register lags the ungated ones by the gate's delay. The subtree that reaches only ungated
# registers is delayed at its root. Scan chains run between both kinds, so this decides most
# of the hold repair.
proc cone_kinds {inst} {
    set kinds {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [sinks_of $net] {
                set sink [$iterm getInst]
                set master [[$sink getMaster] getName]
                if {[string match ICG* $master]} {
                    dict set kinds gate 1
                } elseif {[tree_buffer $sink]} {
                    set output [$sink getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                } else {
                    dict set kinds register 1
                }
            }
        }
        set nets $next
    }
    return [dict keys $kinds]
}

set ungated_root ""
set gated_root ""
foreach iterm [sinks_of $register_net] {
    set inst [$iterm getInst]
    if {![tree_buffer $inst]} continue
    set kinds [cone_kinds $inst]
    if {$kinds eq "register"} { set ungated_root $inst }
    if {"gate" in $kinds} { set gated_root $inst }
}

proc gated_offsets {} {
    set gated {}
    set ungated {}
    foreach pin [dict get [pins_by_clock [register_clock_pins]] $::clock_port] {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match ICG* $master]} { lappend gated $pin } elseif {[string match BUF* $master]} { lappend ungated $pin }
    }
    set offsets {}
    foreach corner $::corners {
        dict set offsets $corner [expr {[mean [dict values [clock_arrivals $gated $corner]]] - \
            [mean [dict values [clock_arrivals $ungated $corner]]]}]
    }
    return $offsets
}

set balance_cell $gate_balance_cell
set balance_tolerance $gate_tolerance
if {$ungated_root ne "" && $gated_root ne "" && $ungated_root ne $gated_root} {
    set offsets [balance gated gated_offsets $gated_root $ungated_root]
} else {
    puts "WARNING: no subtree of ungated registers alone, gated branches left as built"
    set offsets [gated_offsets]
}
set file [open $reports/gated.txt w]
dict for {corner offset} $offsets { puts $file [format "%s gated registers %+.1f ps from the ungated ones" $corner $offset] }
close $file

# PARTITION INSERTION
# The partitions' registers are clocked one partition insertion delay after their pins. The
# trunk or the register feed gets delay cells until the partitions' mean lands on the top's.
set insertion {}
set file [open $::env(PARTITION_CLOCK)]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) all (\S+)} $line -> corner value]} { dict set insertion $corner $value }
}
close $file
foreach corner $corners {
    if {![dict exists $insertion $corner]} { fail "no partition insertion delay at $corner in $::env(PARTITION_CLOCK)" }
}

# Partition registers' mean against the top's, in ps at each corner.
proc trunk_offsets {} {
    lassign [::clock_arrival::measure $::clock_port] name pins means
    set offsets {}
    foreach corner $::corners {
        set pins [lmap name [dict keys $::partition_pins] { get_pins $name/$::clock_port }]
        set pin_mean [mean [dict values [clock_arrivals $pins $corner]]]
        dict set offsets $corner [expr {$pin_mean + [dict get $::insertion $corner] - [ps [dict get $means $corner]]}]
    }
    return $offsets
}

set balance_cell $trunk_delay_cell
set balance_tolerance $trunk_tolerance
set offsets [balance partition trunk_offsets [$block findInst clock_trunk_root] [$block findInst clock_register_feed]]
detailed_placement
estimate_parasitics -placement
report_corners _before_repair

# REPAIR
# The gate clones share their enable nets, so those are buffered first. Then setup at SS and
# hold at FF, in one pass each with every corner loaded.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

check_constrained
finish_stage $out/9_cts.odb
estimate_parasitics -placement
report_corners
set file [open $reports/trunk.txt w]
dict for {corner offset} [trunk_offsets] {
    puts $file [format "%s partition insertion %.1f ps, partition registers %+.1f ps from the top's mean" \
        $corner [dict get $insertion $corner] $offset]
}
close $file
set misses [report_top_clocks]
if {[llength $misses]} { puts "WARNING: [join $misses {; }]" }
