fconfigure stdout -buffering line
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/11_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The routed stage's extraction is read, because extraction in this session would drop the
# router's patches.
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
report_corners _start

# Each cell's master and place, and each net's pins, to find what the repairs touched.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return [list $cells $nets]
}

# Pins over their slew limit at any corner.
proc slew_violators {} {
    tee -quiet -variable log {report_check_types -max_slew -violators}
    return [lsort -unique [lmap line [regexp -all -line -inline {^[^\s-]\S*(?=[ \t].*\(VIOLATED\)$)} $log] { set line }]]
}

remove_fillers
lassign [snapshot] cells_before nets_before
# A plan's cells are named plan_* in its first round, planN_* in round N, and a late ECO's eco_*.
# A plan is made in rounds: each reads the route that the plan so far gave, and the new plan
# holds the earlier rounds' edits followed by its own, since the detailed route stage makes them
# all on the global route database.
source flow/tanager_rob/eco_edits.tcl
set plan {}
set planning [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""}]
set prefix eco
set plan_rounds {}
if {$planning} {
    set plan_cells 0
    foreach inst [$block getInsts] {
        if {[regexp {(^|/)plan[0-9]*_} [$inst getName]]} { incr plan_cells }
    }
    set plan_from [expr {[info exists ::env(ECO_PLAN_FROM)] ? $::env(ECO_PLAN_FROM) : ""}]
    set earlier_cells 0
    if {$plan_from ne "" && [file exists $plan_from]} {
        set file [open $plan_from]
        set lines [split [string trimright [read $file] \n] \n]
        close $file
        # The earlier rounds start at the first round's line; a plan of one round starts at its
        # count line.
        set first [lsearch -regexp $lines {^# Round 1:}]
        if {$first < 0} {
            set first [lsearch -regexp $lines {^# [0-9]+ swaps}]
            if {$first < 0} { fail "$plan_from has no round or count line" }
            lset lines $first "# Round 1: [string range [lindex $lines $first] 2 end]"
        }
        set plan_rounds [lrange $lines $first end]
        foreach line $plan_rounds {
            if {[regexp {^eco_(buffer|delay|insert|insert_delay) } $line]} { incr earlier_cells }
        }
    }
    if {$plan_cells != $earlier_cells} {
        fail "the routed database carries $plan_cells cells of a plan and the plan so far $earlier_cells:\
            the route is not that of the plan so far"
    }
    set round [expr {1 + [llength [lsearch -all -regexp $plan_rounds {^# Round [0-9]+:}]]}]
    set prefix [expr {$round == 1 ? "plan" : "plan$round"}]
    puts "plan round $round on a route with $plan_cells cells of the earlier rounds"
}
global_route -start_incremental

# The ECO takes up what sign-off finds on the routed layout and changes as little as it can, so
# that the router has few nets to mend. Routing made some nets longer than the global route had
# them, and sign-off then reads slew over the Liberty limit on a few pins and misses hold by a
# few ps on some scan inputs at FF. Broad repair (repair_design, repair_timing -hold) added over
# 200 cells here, whose routing met a pin without access (DRT-1231) every time, and so did the
# routing of these few edits in two rounds of three. With ECO_PLAN set, the edits are written
# out for the detailed route stage instead (PLAN below).

proc driver_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] { return $other }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] { return $port }
    return ""
}

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { fail "no database pin for [get_full_name $pin]" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# SLEW
# The limit is held under Liberty's for this session only, so that the next route does not put a
# pin back over it: routes of the same global route differed by over 70 ps at the far pins of a
# long net. The partitions' pins, which have no limit in their Liberty, are held to the kit's.
set slew_limit 320.0                    ;# ps, the kit's max_transition
set slew_target [expr {$slew_limit * 0.9}]
set_max_transition $slew_target [current_design]

# First each driver of a pin over the target goes to the fastest flavour, whose layout has the
# same outline and pins, so that its wires stand.
set swapped {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "no pin named $name" }
    set driver [driver_pin $pin]
    if {$driver eq ""} { fail "$name has no driver" }
    if {[llength [get_ports -quiet [get_full_name $driver]]] && ![llength [get_pins -quiet [get_full_name $driver]]]} {
        fail "$name is driven by the input port [get_full_name $driver]"
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[dict exists $swapped $inst_name]} continue
    set master [get_property $inst ref_name]
    if {[string match TIE* $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
    if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
    eco_swap $inst_name ${stem}SL
    lappend plan [list eco_swap $inst_name ${stem}SL]
    dict set swapped $inst_name [list $master ${stem}SL]
}
puts "[dict size $swapped] drivers swapped to SLVT for slew"
dict for {name change} $swapped { puts "  swapped $name [join $change { -> }]" }

# Then the nets that still miss, and the long nets that come near: a net whose far pins are
# slower than its driver by more than wire_rise is a wire's fault, and one whose pins follow a
# slow driver is the driver's. Slews here are in ps, as the SDC's unit.
set wire_watch 250.0                    ;# ps, a pin's slew from which its wire is looked at
set wire_rise 120.0                     ;# ps, slew gained along the wire
set_max_transition $wire_watch [current_design]
set repairs {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { fail "no pin named $name" }
        if {[get_property $port direction] eq "output" && [get_property $port slew_max] > $slew_target} {
            fail "the output port $name is over [format %.0f $slew_target] ps"
        }
        continue
    }
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "output"} {
        if {$slew <= $slew_target} continue
        set driver $pin
        set kind drive
    } else {
        set driver [driver_pin $pin]
        if {$driver eq ""} { fail "$name has no driver" }
        if {![llength [get_pins -quiet [get_full_name $driver]]]} {
            if {$slew > $slew_target} { fail "$name is over [format %.0f $slew_target] ps from the input port [get_full_name $driver]" }
            continue
        }
        set rise [expr {$slew - [get_property $driver slew_max]}]
        if {$rise > $wire_rise} {
            set kind wire
        } elseif {$slew > $slew_target} {
            set kind drive
        } else continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set key [get_full_name $driver]
    if {![dict exists $repairs $key] || $kind eq "wire"} { dict set repairs $key $kind }
}

# Pins in groups of at most cluster_size um a side and cluster_pins pins, split at the median of
# the longer side. An item is {pin x y}, in um.
set cluster_size 20.0                   ;# um
set cluster_pins 32
proc clusters {items} {
    set xs [lsort -real [lmap item $items { lindex $item 1 }]]
    set ys [lsort -real [lmap item $items { lindex $item 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] == 1 || ([llength $items] <= $::cluster_pins && max($width, $height) <= $::cluster_size)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

# A net that is the wire's fault gets a buffer in the middle of each group of its pins that lies
# more than near um from the driver or holds a pin over the target, and a chain of repeaters at
# most chain_step um apart from the driver to that buffer, so that no wire is long whatever way
# the router takes. A net that is the driver's gets a buffer beside the driver for all its pins.
set near 25.0                           ;# um
set chain_step 70.0                     ;# um
set slew_buffer BUFx4f_ASAP7_75t_L
set slew_buffers 0
proc place_buffer {pins x y} {
    set name ${::prefix}_slew_[incr ::slew_buffers]
    set names [lmap pin $pins { get_full_name $pin }]
    set x [format %.3f $x]
    set y [format %.3f $y]
    set full [eco_insert $name $::slew_buffer $names $x $y]
    lappend ::plan [list eco_insert $name $::slew_buffer $names $x $y]
    return $full
}
dict for {driver_name kind} $repairs {
    set driver [get_pins $driver_name]
    lassign [pin_xy $driver] x0 y0
    set x0 [expr {double($x0) / $dbu}]
    set y0 [expr {double($y0) / $dbu}]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$kind eq "drive"} {
        set name [place_buffer $loads $x0 $y0]
        puts "  $name beside $driver_name for [llength $loads] pins"
        continue
    }
    set items {}
    foreach pin $loads {
        lassign [pin_xy $pin] x y
        lappend items [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach group [clusters $items] {
        set pins [lmap item $group { lindex $item 0 }]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set over 0
        foreach pin $pins { if {[get_property $pin slew_max] > $slew_target} { set over 1 } }
        if {$distance <= $near && !$over} continue
        set name [place_buffer $pins $x $y]
        set steps [expr {max(0, int(ceil($distance / $chain_step)) - 1)}]
        set head $name
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / ($steps + 1)}]
            set head [place_buffer [get_pins $head/A] [expr {$x + ($x0 - $x) * $fraction}] \
                [expr {$y + ($y0 - $y) * $fraction}]]
        }
        puts [format "  %s for %d pins of %s, %.0f um away, %d repeaters" $name [llength $pins] $driver_name \
            $distance $steps]
    }
}
puts "[dict size $repairs] nets mended with $slew_buffers buffers"

# A tie cell's net carries a constant, and the macros' pins have limits of their own, so the
# session's limit is lifted again and each pin is held to its Liberty limit, as at sign-off. The
# new nets have no parasitics in this session and the old ones keep those of their whole wire, so
# for a plan this is an estimate only: the next route's report judges it.
set_max_transition 1e6 [current_design]
set late [slew_violators]
if {[llength $late]} {
    set message "[llength $late] pins still over [format %.0f $slew_limit] ps: [lrange $late 0 9]"
    if {!$planning} { fail $message }
    puts "estimate: $message"
}

# HOLD
# Each endpoint under the target at any corner gets delay cells ahead of its pin, while its setup
# slack at SS allows. Routes of the same global route moved hold by up to 5 ps at endpoints that
# no edit touched, so an endpoint with setup room to spare is taken to a wider margin. A path's
# slack property is in the SDC's unit, ps.
set hold_target 5.0                     ;# ps, at every corner
set hold_margin 8.0                     ;# ps, where the setup slack at SS is over margin_room
set margin_room 60.0                    ;# ps
set delay_cell BUFx2_ASAP7_75t_R
set delay_step {FF 10.0 TT 12.0 SS 15.0} ;# ps, one delay_cell
set mended 0
foreach corner {FF TT SS} {
    # The path objects do not outlive a change to the netlist, so the endpoints are read first.
    set ends {}
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $hold_margin] {
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach end $ends {
        lassign $end pin_name slack
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { fail "hold at $pin_name, which is no cell pin" }
        set setup_path [find_timing_paths -path_delay max -scenes SS -to $pin]
        set room [expr {[llength $setup_path] ? [get_property [lindex $setup_path 0] slack] : 1e6}]
        set target [expr {$room >= $margin_room ? $hold_margin : $hold_target}]
        if {$slack >= $target} continue
        set short [expr {$target - $slack}]
        set count [expr {int(ceil($short / [dict get $delay_step $corner]))}]
        if {$room < 15.0 * $count + 10.0} { fail "no setup room to mend hold at [get_full_name $pin] ($corner)" }
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_hold_[incr mended]
            eco_insert_delay $name $delay_cell $pin_name
            lappend plan [list eco_insert_delay $name $delay_cell $pin_name]
        }
        puts [format "  %d delay cells at %s, %.1f ps at %s" $count $pin_name $slack $corner]
    }
}
puts "$mended delay cells for hold"

# PLAN
# With ECO_PLAN, the plan so far and this round's edits are written out as
# flow/tanager_rob/eco_plan.tcl, which the detailed route stage makes ahead of routing, and the
# session ends here.
if {$planning} {
    set file [open $::env(ECO_PLAN) w]
    puts $file "# Generated by 'make tanager_rob-eco-plan' (flow/tanager_rob/eco.tcl with ECO_PLAN set). Each"
    puts $file "# round was read from the routed database that the rounds before it gave, with that route's"
    puts $file "# own extraction at SS, TT and FF; the first from a route without a plan. Not to be edited by"
    puts $file "# hand. flow/tanager_rob/detail_route.tcl makes all these edits, in this order, ahead of"
    puts $file "# detailed routing. The commands are those of flow/tanager_rob/eco_edits.tcl: eco_swap gives"
    puts $file "# a driver the SLVT flavour of its cell, eco_buffer and eco_insert put a buffer at a point (um)"
    puts $file "# in front of the pins named, and eco_delay and eco_insert_delay a delay cell in front of a"
    puts $file "# hold endpoint."
    foreach line $plan_rounds { puts $file $line }
    puts $file "# Round $round: [dict size $swapped] swaps for slew, $slew_buffers slew buffers, $mended delay cells for hold"
    foreach line $plan { puts $file $line }
    close $file
    puts "plan round $round of [llength $plan] edits written to $::env(ECO_PLAN)"
    exit
}

# PLACEMENT
# Only the new cells may move, so the rest of the routing stands.
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Every net whose pins changed, and every net on a new cell. A swapped driver keeps its wires.
lassign [snapshot] cells_after nets_after
set touched {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} continue
    set before [dict get $cells_before $name]
    if {[lrange $before 1 end] ne [lrange $state 1 end]} { fail "$name moved" }
}
set new_cells [llength $new_insts]
puts "$new_cells new cells, [dict size $swapped] swapped, [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ROUTE
# Should the router still find a pin without access (DRT-1231), that pin's net loses its wire
# and the router starts again, a few rounds at most.
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(NUM_THREADS)}]
set_thread_count $threads
set route_rounds 4
set extra_nets {}
for {set round 1} {1} {incr round} {
    set log_file $reports/route_round$round.log
    if {![catch {tee -file $log_file [list detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1]} message]} break
    set file [open $log_file]
    set found [regexp {DRT-1231\] Pin (\S+) does not have access point} "[read $file] $message" -> pin_name]
    close $file
    if {!$found} { fail "detailed route stopped: $message" }
    if {$round >= $route_rounds} { fail "detailed route stopped on $pin_name without access after $round rounds" }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { fail "no instance for $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net on $pin_name" }
    set net [$iterm getNet]
    if {[$net getName] in $extra_nets} { fail "$pin_name still has no access with its net unrouted" }
    puts "routing again without the wire of [$net getName], for $pin_name"
    lappend extra_nets [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_thread_count $::env(NUM_THREADS)
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.txt]

# FILL
set fillers {}
foreach vt $place_vts {
    foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

finish_stage $out/13_eco.odb

# RESULT
# Timing here is an estimate, from the routed extraction for the nets that kept their wires, and
# without the new wires, since extraction in this session would drop the router's patches. Slew
# is not judged, because a repaired net keeps the extraction of its old wire until it is
# extracted again.
report_corners _end
set file [open $reports/route.txt w]
puts $file "new_cells $new_cells"
puts $file "nets_rerouted [expr {[dict size $touched] + [llength $extra_nets]}]"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
set misses {}
foreach corner $corners {
    set setup [ps [sta::worst_slack_scene [scene $corner] max]]
    set hold [ps [sta::worst_slack_scene [scene $corner] min]]
    puts $file [format "%s worst_setup_ps %.1f worst_hold_ps %.1f estimate" $corner $setup $hold]
    if {$setup < 0} { lappend misses [format "setup %.1f ps at %s" $setup $corner] }
    if {$hold < 0} { lappend misses [format "hold %.1f ps at %s" $hold $corner] }
}
close $file
if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }
if {[llength $misses]} { fail "[join $misses {, }], estimated" }
