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
# A plan's cells are named plan_*, and a late ECO's eco_*.
set plan {}
set planning [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""}]
set prefix [expr {$planning ? "plan" : "eco"}]
if {$planning && [llength [get_cells -quiet plan_*]]} {
    fail "the routed database already carries the edits of a plan; a plan is taken from a route without one"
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
# The limit is held a little under Liberty's for this session only, so that the extraction of
# the final database does not put a pin back over it.
set slew_limit 320.0                    ;# ps, the kit's max_transition
set slew_target [expr {$slew_limit * 0.97}]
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
    replace_cell $inst ${stem}SL
    lappend plan [list eco_swap $inst_name ${stem}SL]
    dict set swapped $inst_name [list $master ${stem}SL]
}
puts "[dict size $swapped] drivers swapped to SLVT for slew"
dict for {name change} $swapped { puts "  swapped $name [join $change { -> }]" }

# A pin still over the target lies at the far end of a long wire. A buffer midway between the
# driver and the net's pins that miss takes that branch over.
set slew_buffer BUFx4f_ASAP7_75t_L
set slew_buffers 0
set groups {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        fail "$name is still over [format %.0f $slew_target] ps after its driver was swapped"
    }
    set driver [driver_pin $pin]
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    dict lappend groups [get_full_name $driver] $pin
}
dict for {driver pins} $groups {
    lassign [pin_xy [get_pins $driver]] x0 y0
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set x [expr {($x / [llength $pins] + $x0) / 2.0 / $dbu}]
    set y [expr {($y / [llength $pins] + $y0) / 2.0 / $dbu}]
    set name ${prefix}_slew_[incr slew_buffers]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    lappend plan [list eco_buffer $name $slew_buffer [lmap pin $pins { get_full_name $pin }] \
        [format %.3f $x] [format %.3f $y]]
    puts "  $name for [llength $pins] pins of $driver at [format {%.1f %.1f} $x $y]"
}
puts "$slew_buffers slew buffers"

# A tie cell's net carries a constant, and the macros' pins have limits of their own, so the
# session's limit is lifted again and each pin is held to its Liberty limit, as at sign-off.
set_max_transition 1e6 [current_design]
set late [slew_violators]
if {[llength $late]} { fail "[llength $late] pins still over [format %.0f $slew_limit] ps: [lrange $late 0 9]" }

# HOLD
# Each endpoint under the target at any corner gets delay cells ahead of its pin, while its setup
# slack at SS allows. A path's slack property is in the SDC's unit, ps.
set hold_target 5.0                     ;# ps, at every corner
set delay_cell BUFx2_ASAP7_75t_R
set delay_step {FF 10.0 TT 12.0 SS 15.0} ;# ps, one delay_cell
set mended 0
foreach corner {FF TT SS} {
    # The path objects do not outlive a change to the netlist, so the endpoints are read first.
    set ends {}
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $hold_target] {
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach end $ends {
        lassign $end pin_name slack
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { fail "hold at $pin_name, which is no cell pin" }
        set short [expr {$hold_target - $slack}]
        set setup_path [find_timing_paths -path_delay max -scenes SS -to $pin]
        set room [expr {[llength $setup_path] ? [get_property [lindex $setup_path 0] slack] : 1e6}]
        set count [expr {int(ceil($short / [dict get $delay_step $corner]))}]
        if {$room < 15.0 * $count + 10.0} { fail "no setup room to mend hold at [get_full_name $pin] ($corner)" }
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_hold_[incr mended]
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            lappend plan [list eco_delay $name $delay_cell $pin_name]
        }
        puts [format "  %d delay cells at %s, %.1f ps at %s" $count $pin_name $slack $corner]
    }
}
puts "$mended delay cells for hold"

# PLAN
# With ECO_PLAN, the edits are written out as flow/tanager_rob/eco_plan.tcl, which the detailed
# route stage makes ahead of routing, and the session ends here. A plan is taken from a route
# that carries none, so that it holds every edit.
if {$planning} {
    set file [open $::env(ECO_PLAN) w]
    puts $file "# Generated by 'make tanager_rob-eco-plan' (flow/tanager_rob/eco.tcl with ECO_PLAN set) from"
    puts $file "# the routed database of a route without a plan, with its own extraction at SS, TT and FF."
    puts $file "# Not to be edited by hand. flow/tanager_rob/detail_route.tcl makes these edits ahead of"
    puts $file "# detailed routing: eco_swap gives a driver the SLVT flavour of its cell, eco_buffer puts a"
    puts $file "# buffer at a point (um) in front of the pins named, and eco_delay a delay cell in front of"
    puts $file "# a hold endpoint."
    puts $file "# [dict size $swapped] swaps for slew, $slew_buffers slew buffers, $mended delay cells for hold"
    foreach line $plan { puts $file $line }
    close $file
    puts "plan of [llength $plan] edits written to $::env(ECO_PLAN)"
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
