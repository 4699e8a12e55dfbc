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
    return [lsort -unique [lmap line [regexp -all -line -inline {^\S+(?=\s.*\(VIOLATED\)$)} $log] { set line }]]
}

remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# SLEW
# Routing made some nets longer than the global route had them.
set slew_margin 10                      ;# percent under Liberty's limit
repair_design -slew_margin $slew_margin

# repair_design leaves nets driven by input ports alone, and an input held by case analysis has
# no port buffer (test_mode). Each input still over its limit gets one beside its pin, and the
# buffer's own net is then repaired.
set port_buffers 0
foreach name [slew_violators] {
    set port [get_ports -quiet -filter "direction == input" $name]
    if {![llength $port]} continue
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    set net [[$bterm getNet] getName]
    insert_buffer -buffer_cell $port_buffer -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_port_[incr port_buffers] -net_name eco_port_${port_buffers}_net
}
puts "$port_buffers port buffers"
if {$port_buffers} { repair_design -slew_margin $slew_margin }

# TIMING
# Setup is repaired ahead of hold, and hold repair keeps it.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves a few endpoints within its margin (RSZ-0064). Each one still short at any
# corner gets delay cells ahead of its pin while its setup slack at SS allows. A path's slack
# property is in the SDC's unit, ps.
set delay_cell BUFx2_ASAP7_75t_R
set delay_step {FF 10.0 TT 12.0 SS 15.0} ;# ps, one delay_cell
set mended 0
foreach corner {FF TT SS} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $end endpoint]
        set short [expr {-[get_property $end slack]}]
        set setup_path [find_timing_paths -path_delay max -scenes SS -to $pin]
        set room [expr {[llength $setup_path] ? [get_property [lindex $setup_path 0] slack] : 1e6}]
        set count [expr {int(ceil(($short + 2.0) / [dict get $delay_step $corner]))}]
        if {$room < 15.0 * $count + 10.0} {
            puts "WARNING: no setup room to mend hold at [get_full_name $pin] ($corner)"
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set name eco_hold_[incr mended]
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        }
    }
}
puts "$mended delay cells for the hold that repair left"

# PLACEMENT
# Only new and resized cells may move, so the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Wires of every net whose pins changed or whose cells moved or changed size.
lassign [snapshot] cells_after nets_after
set changed {}
set new_cells 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[dict get $cells_before $name] eq $state} {
        continue
    }
    lappend changed [$block findInst $name]
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
set repaired_nets [dict size $touched]

# A new or moved cell can take the access points of its neighbours' pins, and the router then
# stops on a net it was never asked to route (DRT-1231). The signal nets of every cell within a
# few sites in the same row, or in the rows above and below, are routed again as well. Clock
# nets keep their wires, so that no register's arrival moves.
set neighbour_sites 6
set row_dbu [expr {round($row_height * $dbu)}]
set reach [expr {round($neighbour_sites * $site_width * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_dbu}]} {$row * $row_dbu < [$box yMax]} {incr row} {
        dict lappend rows $row $inst
    }
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    set first [expr {[$box yMin] / $row_dbu - 1}]
    set last [expr {([$box yMax] - 1) / $row_dbu + 1}]
    for {set row $first} {$row <= $last} {incr row} {
        if {![dict exists $rows $row]} continue
        foreach other [dict get $rows $row] {
            set other_box [$other getBBox]
            if {[$other_box xMax] > $left && [$other_box xMin] < $right} { dict set neighbours $other 1 }
        }
    }
}
foreach inst [dict keys $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set touched [$net getName] 1
    }
}
puts "$new_cells new cells, [llength $changed] new or changed, [dict size $neighbours] cells beside them"
puts "$repaired_nets nets changed by the repairs, [dict size $touched] with their neighbours"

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
set route_rounds 3
set extra_nets {}
for {set round 1} {1} {incr round} {
    set log_file $reports/route_round$round.log
    if {![catch {tee -file $log_file {detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1}} message]} break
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
