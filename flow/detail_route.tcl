set corners {SS TT FF}
source flow/common.tcl
source flow/corners.tcl
load_clocked $out/10_grt.odb
if {![grt::have_routes]} { fail "$out/10_grt.odb holds no global route" }

# Detailed routing takes long, so it starts only from a global route that nearly meets timing.
estimate_parasitics -global_routing
foreach corner $corners {
    foreach side {max min} {
        set slack [ps [sta::worst_slack_scene [scene $corner] $side]]
        if {$slack < $route_slack_floor} {
            fail [format "%s slack %.1f ps at %s after global route, under %s ps" $side $slack $corner $route_slack_floor]
        }
    }
}

# ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.rpt]
write_db $out/11_route_unfilled.odb

# FILL
# Each threshold flavour needs fillers of its own beside its cells, so the fillers named in
# the settings are taken in every flavour of the placement.
set fillers {}
foreach vt $place_vts {
    foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

finish_stage $out/11_route.odb
set file [open $reports/route.txt w]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }

# PARASITICS
# Extracted after the database is written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_route.spef
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
report_corners
set misses [report_clock_tree]
if {[llength $misses]} { fail [join $misses "; "] }
