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

# PORT BUFFER
# The port drives one buffer right under its pin and nothing else, so that a driver outside sees
# the net's whole capacitance, as a Liberty view's pin capacitance assumes. With the port's net
# running 65 um down to the trunk's root, its resistance hid part of its 12.9 fF from the
# driver: flat timing clocked the registers 8.3 ps earlier at SS than the top's views did, whose
# pin takes the capacitance as one load.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu - 1.0}]
set trunk_cells {}
set port_net [clock_buffer clock_port_buffer $trunk_buffer $clock_net $port_x $port_y]

# REGISTER FEED
# The registers and clock gates move to a net of their own behind one buffer at the port, which
# the tree builder takes as its root. The delay that matches the trunk goes in ahead of it.
set register_net [clock_buffer clock_register_feed $clock_root_buffer $port_net $port_x [expr {$port_y - 1.0}]]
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
set trunk_root [clock_buffer clock_trunk_root $trunk_buffer $port_net $port_x $trunk_y]
grow $trunk_root $port_x $targets
puts "trunk of [llength $trunk_cells] buffers, feed included"
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# TREE
# The platform's clock wire estimate is near M2's. Global routing puts the tree mostly on M4 and
# M5, so CTS takes M5's resistance, a third of it. Only the register feed and fabric_clk are built, so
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
proc split_driver {net span fanout} {
    set output [$net getFirstOutput]
    set driver [$output getInst]
    set input [[$driver findITerm A] getNet]
    set groups [split_group [sinks_of $net] $span $fanout]
    set index 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $::block [$driver getMaster] "[$driver getName]_split[incr index]"]
        set copy_net [new_net "[$net getName]_split$index"]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
    }
    $driver setLocation {*}[centre [lindex $groups 0]]
    return $index
}

proc feeds_tree {net} {
    return [expr {[lsearch -exact [lmap iterm [sinks_of $net] { tree_buffer [$iterm getInst] }] 1] >= 0}]
}

set split_span [expr {round($clock_leaf_span * $dbu)}]
set splits 0
set split_parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
    if {![llength [sinks_of $net]] || [feeds_tree $net]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $split_span} continue
    dict set split_parents [[[$output getInst] findITerm A] getNet] 1
    incr splits [split_driver $net $split_span [lindex $clock_sink_cluster 0]]
}
puts "$splits leaf buffers split off"

# The copies hang on the leaf buffer's own input, so a parent can end up with many leaf buffers
# over a wide area. One ungated parent drove 19 of them over 70 fF and clocked them 40 ps late.
# A parent of split leaves is split the same way, at twice the span and at most parent_fanout
# buffers.
set parent_fanout 8
set parent_splits 0
foreach net [dict keys $split_parents] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [$output getInst] in $trunk_cells || ![tree_buffer [$output getInst]]} continue
    if {[llength [sinks_of $net]] <= $parent_fanout} continue
    incr parent_splits [split_driver $net [expr {2 * $split_span}] $parent_fanout]
}
puts "$parent_splits parent buffers split off"

# STAGING CHANNELS
# The staging macros block M1 to M4, so only M6 crosses them sideways, and M6 is full there. A
# clock net with pins in two channels between the macros was routed round their top edge, and
# its registers came up to 140 ps late after global routing. The channels are counted from the
# left, and the rows above and below the macros belong to none.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $staging_master} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set obstacles [lsort -integer -index 0 $obstacles]
set channel_low [tcl::mathfunc::min {*}[lmap box $obstacles { lindex $box 2 }]]
set channel_high [tcl::mathfunc::max {*}[lmap box $obstacles { lindex $box 3 }]]
set merged {}
foreach box $obstacles {
    lassign $box x0 x1
    if {[llength $merged] && $x0 - [lindex $merged end 1] < 2 * $dbu} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
        lappend merged [list $x0 $x1]
    }
}
set channel_walls [lmap wall $merged { expr {([lindex $wall 0] + [lindex $wall 1]) / 2} }]

# Channel of a point, counted from the left, or -1 above and below the macros.
proc channel {x y} {
    if {$y <= $::channel_low || $y >= $::channel_high} { return -1 }
    set index 0
    foreach wall $::channel_walls { if {$x > $wall} { incr index } }
    return $index
}

proc iterm_channel {iterm} { return [channel {*}[location $iterm]] }

proc copy_driver {inst name x y} {
    set copy [odb::dbInst_create $::block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    return $copy
}

# MACRO CLOCKS
# Each staging macro gets a buffer of its own at its clock pins, fed from the gated tree a set
# number of levels above the leaf buffers, at the nearest feed that needs no crossing of a
# macro. The macros are then clocked a little ahead of the registers, which covers their 50 ps
# hold on inputs. Each feed takes one macro, and the ungated tree none, since three macros on
# one ungated net slowed its other branches by 30 ps, and the port registers with them. A
# buffer beside its feed, driving the long wire itself, clocked the macro 80 ps late at FF.

# Kinds of sink below a tree buffer, gate or register or both.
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
set feeds [lmap feed [dict keys $feeds] { if {"gate" ni [cone_kinds $feed]} continue; set feed }]
puts "[llength $leaves] leaf buffers, [llength $feeds] gated feeds for the macros"

set used {}
dict for {macro iterms} $macro_pins {
    lassign [centre $iterms] x y
    set side [channel $x $y]
    set best ""
    foreach feed $feeds {
        if {[dict exists $used $feed]} continue
        lassign [location [$feed getFirstOutput]] feed_x feed_y
        set feed_side [channel $feed_x $feed_y]
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        set crossing [expr {$feed_side >= 0 && $feed_side != $side}]
        if {$best eq "" || $crossing < $best_crossing || ($crossing == $best_crossing && $distance < $best_distance)} {
            set best $feed
            set best_distance $distance
            set best_crossing $crossing
        }
    }
    if {$best eq ""} { fail "no gated clock feed left for [$macro getName]" }
    dict set used $best 1
    set name "clkmacro_[string map {/ _ \\ {} [ {} ] {} . _} [$macro getName]]"
    set net [clock_buffer $name $macro_clock_buffer [[$best getFirstOutput] getNet] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm $iterms { $iterm connect $net }
    puts [format "%s on %s, %.1f um away" [$macro getName] [[[$best getFirstOutput] getNet] getName] \
        [expr {double($best_distance) / $dbu}]]
}

# CHANNEL COPIES
# A clock net with pins in more than one channel keeps its driver's channel, and every other
# channel gets a copy of the driver on the same input net, at the channel's mouth that faces
# the input's driver.
set mouth_clearance [expr {round(([lindex $macro_halo 1] + 0.6) * $dbu)}]
set side_copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {$driver in $trunk_cells || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    set groups {}
    foreach iterm [sinks_of $net] { dict lappend groups [iterm_channel $iterm] $iterm }
    set home [iterm_channel $output]
    set channels [lsort -unique [lmap key [concat [dict keys $groups] $home] { if {$key < 0} continue; set key }]]
    if {[llength $channels] < 2} continue
    set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { set iterm } else continue }] 0]
    set feed [[$input getNet] getFirstOutput]
    set feed_y [expr {$feed eq "NULL" ? $channel_high : [lindex [location $feed] 1]}]
    set keep $home
    if {![dict exists $groups $keep]} { set keep [lindex [dict keys $groups] 0] }
    set index 0
    dict for {side iterms} $groups {
        if {$side == $keep} continue
        lassign [centre $iterms] x y
        if {$side >= 0} {
            set y [expr {abs($feed_y - $channel_low) < abs($feed_y - $channel_high) ?
                $channel_low - $mouth_clearance : $channel_high + $mouth_clearance}]
        }
        set copy [copy_driver $driver "[$driver getName]_side[incr index]" $x $y]
        set copy_net [new_net "[$net getName]_side$index"]
        [$copy getFirstOutput] connect $copy_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr side_copies
    }
}
puts "$side_copies clock drivers copied into other staging channels"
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

# PORT BRANCHES
# The registers on port paths must stay near the mean at every corner (port_skew_limit), so a
# clock driver of such a register is padded once it is port_margin early, where other drivers
# wait for early_limit.
proc clock_drivers {} {
    set drivers {}
    foreach pin [dict get [pins_by_clock [register_clock_pins]] $::clock_port] {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne ""} { dict lappend drivers [get_cells -of_objects $driver] $pin }
    }
    return $drivers
}

# The registers' mean at SS, and each clock driver's.
proc driver_means {} {
    set all_times {}
    set means {}
    dict for {driver pins} [clock_drivers] {
        set times [dict values [clock_arrivals $pins SS]]
        lappend all_times {*}$times
        dict set means $driver [mean $times]
    }
    return [list [mean $all_times] $means]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set port_drivers {}
foreach pin [dict get [pins_by_clock [top_port_register_pins]] $clock_port] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} { dict set port_drivers [get_full_name [get_cells -of_objects $driver]] 1 }
}

# EARLY BRANCHES
# Gates and leaf buffers that carry few registers come out early, and the scan path from such a
# register to its late neighbour needs hold buffers. Each clock driver whose registers arrive
# more than early_limit before the mean at SS gets delay cells, about as many as bring it to the
# mean. They go ahead of its clock input when it drives registers alone, and ahead of those
# registers when it feeds the tree too, because padding such a buffer at its input made its
# whole subtree 40 ps late. The cell next to the registers then takes the driver's size, since
# a delay cell drove 16 registers at 67 ps of slew.
set drivers [clock_drivers]
lassign [driver_means] target means
set padded 0
set pads 0
dict for {driver driver_mean} $means {
    set short [expr {$target - $driver_mean}]
    set limit [expr {[dict exists $port_drivers [get_full_name $driver]] ? $port_margin : $early_limit}]
    if {$short <= $limit} continue
    set inst [sta::sta_to_db_inst $driver]
    set loads [dict get $drivers $driver]
    set last_cell $early_cell
    if {[llength [sinks_of [[$inst getFirstOutput] getNet]]] == [llength $loads]} {
        set loads [sta::find_pin [[clock_input $inst] getName]]
    } else {
        set last_cell [[$inst getMaster] getName]
    }
    lassign [location [sta::sta_to_db_pin [lindex $loads 0]]] x y
    set count [expr {int(round($short / $early_step))}]
    for {set index 1} {$index <= $count} {incr index} {
        set name clock_pad_[incr pads]
        insert_buffer -buffer_cell [expr {$index == $count ? $last_cell : $early_cell}] -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_clk
    }
    incr padded
}
estimate_parasitics -placement
puts "$padded clock drivers padded with $pads delay cells"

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

# SCAN CHAINS
source flow/tanager_rob/restitch.tcl
report_corners _before_repair
report_hold_census _before_repair

# TEST ENABLE
source flow/tanager_rob/test_enable.tcl
detailed_placement
estimate_parasitics -placement

# REPAIR
# The gate clones share their enable nets, so those are buffered first. Then setup at SS and
# hold at FF, in one pass each with every corner loaded.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# Mirroring waits for the next stage's fresh session: after the edits of this one its result
# varied from run to run (10,673 to 10,676 cells flipped in three runs of one input).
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
