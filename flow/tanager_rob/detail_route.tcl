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
puts "router violations: $violations"

# FILL
# Plain fillers only: decap cells put after routing can break spacing to the wires.
filler_placement $fill_cells
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal after fill" }

# CHECKS
check_antennas -report_file $reports/antennas.txt
finish_stage $out/11_route.odb
set file [open $reports/summary.txt w]
puts $file "router_violations $violations"
close $file
