set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/9_cts.odb

# MIRRORING
# Done here, in a fresh session, rather than at the end of the tree stage, where its result
# varied from run to run after that session's edits.
optimize_mirroring

# TEST MODE
# Both modes hold test_mode, and repair_design leaves a held net alone, so the clock gate copies
# of the tree stage would keep their test enables on one long net. Freed and cut from timing
# here, the net gets its buffers with the rest.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# CORE INPUTS
# Their minimum delay of 0 counts from the registers' mean arrival, and detailed routing moves
# the registers' and partitions' clocks against each other and shortens the long port wires'
# delay estimates. Hold from the vault inputs into the partitions, which pass one port buffer,
# fell by 18 ps and more: u_vault2's from at least 15 ps here to -3.3 ps at FF after routing
# (tanager_rob-route-9), as the registers' mean at FF fell from 255.0 to 236.9 ps. Timed from
# 20 ps before the reference, they kept at least 6.7 ps (tanager_rob-route-10), but the scan
# inputs, timed so already, fell by up to 37 ps: scan_in[48] to -2.0 ps and eleven scan inputs
# into u_vault3 to 0.7 to 9.1 ps, over long wires from their ports. This stage alone times the
# scan inputs from 40 ps before the reference and the other data inputs of core_clk from 20 ps,
# so that their hold repair keeps that much more.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports -filter "direction == input" {vault* rsp_* tag*}]
set_input_delay {*}[at_mean_arrival core_clk] -min -20 $core_inputs
set scan_inputs {}
for {set chain 0} {$chain < 88} {incr chain} { lappend scan_inputs [get_ports "scan_in\[$chain\]"] }
set_input_delay {*}[at_mean_arrival core_clk] -min -40 $scan_inputs

# ROUTE
# Signals and clocks stay on M2 to M7, so the M8 and M9 mesh carries power alone. Clocks held to
# M4 and above took detours of ten times their length around the crowded M4 and M6 of the
# band, and one gated branch came 160 ps late.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners _before_repair

# REPAIR
# With global-route parasitics, setup at SS and hold at FF, routed again incrementally. The
# legalized repairs move registers, whose rerouted clock wires move their arrivals, so a second
# round repairs on the new route. The partitions' input pins are held to the limits of their
# Liberty.
#
# Slew and load keep a margin, since detailed routing lengthened the long test enable nets of
# the clock gate copies by up to 70 ps of slew over their global route. A round's timing repair
# and legalization also move cells after its electrical repair, and the incremental route that
# follows can take a moved net down to M2 and M3, whose resistance per um is about twice M4's:
# on tanager_rob-grt-10, response_merge/net6008 (a BUFx10 over 30 loads) left this stage at
# 322.5 ps of slew at FF, where a fresh global route of the same placement gives 173 ps, and was
# routed to 361.3 ps (tanager_rob-route-10). Rounds therefore go on, up to four, until a round's
# electrical repair finds nothing on the previous round's route.
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    tee -variable log [list repair_design -slew_margin $slew_margin -cap_margin $cap_margin]
    set found 0
    foreach {all count} [regexp -all -inline {Found (\d+) (?:slew|capacitance|fanout|long wire)} $log] {
        incr found $count
    }
    puts "repair round $round: electrical repair found $found"
    if {$round > 2 && $found == 0} {
        global_route -end_incremental
        break
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair$round.rpt
    estimate_parasitics -global_routing
}
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

check_constrained
finish_stage $out/10_grt.odb
estimate_parasitics -global_routing
report_corners
set misses [report_top_clocks]
if {[llength $misses]} { puts "WARNING: [join $misses {; }]" }
