set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/10_grt.odb
if {![grt::have_routes]} { fail "the database has no global routes" }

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

if {[llength $misses]} { puts "WARNING: [join $misses {; }]" }
if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }
