set corners {SS TT FF}
source flow/common.tcl
source flow/corners.tcl
load_clocked $out/11_route.odb
set block [ord::get_db_block]

# PARASITICS
# The routed stage's extraction, read rather than made again: extraction in this session would
# drop the router's patches, and the router then finds 2,540 broken nets.
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
read_constraints

# HOLD IN BOTH MODES
# The flow times the func SDC alone, but sign-off also judges hold in scan_shift, whose minimum
# budgets are up to 5 ps stricter on some groups (out_credit gave +4.1 ps at FF in
# rob_vault-final-2). This session takes each group's stricter minimum of the two modes, so
# that the hold repair below leaves its margin in both.
set file [open constraints/$level.scan_shift.sdc]
set text [read $file]
close $file
if {![regexp {\nset budgets \{\n(.*?)\n\}} $text -> shift_budgets]} {
    fail "constraints/$level.scan_shift.sdc has no budgets table"
}
set shift_min [dict create]
foreach {group max min inputs outputs} $shift_budgets { dict set shift_min $group $min }
set tightened 0
foreach {group max min inputs outputs} $::budgets {
    if {![dict exists $shift_min $group]} { fail "scan_shift has no budget for $group" }
    set shift [dict get $shift_min $group]
    if {$shift >= $min} continue
    if {[llength $inputs]} { set_input_delay {*}$::outside -min $shift [get_ports $inputs] }
    if {[llength $outputs]} { set_output_delay {*}$::outside -min $shift [get_ports $outputs] }
    puts "hold budget of $group: $min ps (func) -> $shift ps (scan_shift)"
    incr tightened
}
puts "$tightened groups take scan_shift's minimum"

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

# REPAIR
# The slew misses are on long nets that routing made longer than the global route had them.
# Only new and resized cells may move, so the rest of the routing stands.
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental
set slew_margin 10                      ;# percent under Liberty's limit
repair_design -slew_margin $slew_margin

# repair_design can leave a pin a few ps over the limit behind a small driver. Each such driver
# takes the fastest flavour of its cell, which has the same outline and pins.
set_max_transition [expr {320.0 * (100 - $slew_margin) / 100}] [current_design]
tee -quiet -variable log {report_check_types -max_slew -violators}
set swapped 0
foreach name [lsort -unique [regexp -all -line -inline {^[^\s-]\S*(?=[ \t].*\(VIOLATED\)$)} $log]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] -> stem]} continue
    if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
    replace_cell $inst ${stem}SL
    incr swapped
}
puts "$swapped slew drivers to SLVT"
set_max_transition 320.0 [current_design]

repair_timing -hold -hold_margin $hold_margin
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

# Wires of every net whose pins changed or whose cells moved or changed size are routed anew.
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that was not taken up,
# when a new cell beside it blocks the wire that reached it. Then the wires of every net on that
# pin's cell are taken up as well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/route_attempt$attempt.log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/drc.rpt \
            -droute_end_iter 64 -verbose 1]} message]} break
    set file [open $route_log]
    set text [read $file]
    close $file
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        fail "detailed route, attempt $attempt: $message"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} { fail "no cell for the pin $pin_name" }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend nets [$net getName]
    }
    puts "route attempt $attempt stopped at $pin_name; wires of [join $nets {, }] taken up"
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set fillers {}
foreach vt $place_vts {
    foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

finish_stage $out/13_eco.odb
set file [open $reports/route.txt w]
puts $file "nets_rerouted [dict size $touched]"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }
