set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/10_grt.odb
if {![grt::have_routes]} { fail "the database has no global routes" }

# ECO PLAN
# The edits that earlier routes of this database asked for (flow/tanager_rob/eco_plan.tcl,
# written by 'make tanager_rob-eco-plan', in rounds), made ahead of detailed routing so that the router
# takes their nets with all the others: an incremental route of a routed top met a pin without
# access (DRT-1231) in every run. Only the new cells move in legalization.
set plan_file flow/tanager_rob/eco_plan.tcl
if {[file exists $plan_file]} {
    set block [ord::get_db_block]
    source flow/tanager_rob/eco_edits.tcl
    set before [llength [$block getInsts]]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    source $plan_file
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental -congestion_report_file $reports/congestion_plan.rpt
    tee -variable log [list check_placement -verbose]
    if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal after the plan" }
    puts "plan: [expr {[llength [$block getInsts]] - $before}] new cells"
}

# ROUTE
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(NUM_THREADS)}]
set_thread_count $threads
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(NUM_THREADS)
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.txt]

# FILL
# Each threshold flavour takes fillers of its own beside its cells. Plain fillers only, since
# decap cells put in after routing can break spacing to the wires.
set fillers {}
foreach vt $place_vts {
    foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal after fill" }

finish_stage $out/11_route.odb
set file [open $reports/route.txt w]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file

# PARASITICS
# Extracted after the database is written, since extraction drops the router's patches. An ECO
# reads this SPEF rather than extracting again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_route.spef
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
report_corners
set misses [report_top_clocks]

# The partitions' Liberty gives their input pins no slew limit, so sign-off does not judge them;
# they are held here to the kit's, since the partition was closed with a BUFx2 driving each input.
set partition_limit 320.0               ;# ps, the kit's max_transition
set file [open $reports/partition_slew.rpt w]
puts $file "partition input pins over [format %.0f $partition_limit] ps, worst of SS, TT and FF (ps)"
set over 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rob_vault"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $partition_limit} {
        puts $file [format "%-40s %8.1f" [get_full_name $pin] $slew]
        incr over
    }
}
puts $file "pins_over $over"
close $file
if {$over} { lappend misses "$over partition input pins over [format %.0f $partition_limit] ps" }
if {[llength $misses]} { puts "WARNING: [join $misses {; }]" }
if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }
