fconfigure stdout -buffering line
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
# The first round reads the routed stage. Where it has to route again, a second round
# (ECO_ROUND=2) reads the first round's route and extraction and mends by the steps that move no
# wire (ROUTED EDITS).
set round_two [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2}]
set source [expr {$round_two ? "13_eco_routed" : "11_route"}]
if {$round_two} {
    set reports $reports/after_route
    file mkdir $reports
}
load_stage $out/$source.odb
set block [ord::get_db_block]

# PARASITICS
# The routed stage's extraction is read, because extraction in this session would drop the
# router's patches. A flavour swap or a delay cell put in place keeps the routed wires, so the
# SPEF stays valid for both; the nets of inserted cells are estimated (ROUTED EDITS).
foreach corner $corners { read_spef -corner $corner $out/$source.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/$source.spef }
report_corners _start

# The ECO takes the last misses that the routed layout shows, found here by query, and mends them
# in steps that move ever more of the layout:
#   1. threshold flavour: the flavours of a cell share one layout but for the implant;
#   2. delay cells in place: a buffer on a short hold path takes the kit's delay cell of the same
#      outline, where the routed wires still land on its pins (flow/tanager_rob/in_place.tcl);
#   3. only where hold endpoints stay under sign-off's own margin: delay cells put in place of
#      buffers whose wires miss the new pins, then inserted delay cells, after which the design
#      is routed again along its global routes and a second round mends what that moved by
#      steps 1 and 2.
# A miss that none mends is reported and left to sign-off.
#
# Slew misses get no buffers. repair_design plans them on Steiner estimates, which lack the
# routed detours that put these pins over the target: on a route with one net over it, with the
# target's margin it changed nothing, and with 10% it buffered eight nets under the target and
# left that one as it was.
#
# The func SDC serves both modes. Unlike the partition's, the top's scan_shift SDC gives every
# port the minimum delay that func does (0 ps), and with scan_en free the func timing holds every
# shift path as well.
set slew_limit 320.0                    ;# ps, the kit's max_transition
set slew_target 304.0                   ;# ps, 5% under it for the difference to sign-off's extraction
set hold_target 8.0                     ;# ps, at every corner; see HOLD
set insert_below 5.0                    ;# ps, sign-off's hold margin; see ROUTED EDITS
set setup_reserve 40.0                  ;# ps of setup slack that a cell slowed for hold keeps
set rounds 4
set faster {R L L SL}
set slower {SL L L R}
set registers {^(SDF|DFF|DHL|DLL|ICG)}  ;# keep their flavour, since each starts many paths
set edits {}

proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return {} }
    return [list $stem $flavour]
}

proc swap {inst master reason} {
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    replace_cell $inst $master
    lappend ::edits [list $name $old $master $reason]
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# SLEW
# Each driver of a pin over the target goes one flavour faster.
proc slew_misses {} {
    tee -quiet -variable log {report_check_types -max_slew -violators}
    set misses {}
    foreach name [lsort -unique [regexp -all -line -inline {^[^\s-]\S*(?=[ \t].*\(VIOLATED\)$)} $log]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} { fail "no pin named $name" }
            continue
        }
        # Tied macro inputs carry a constant, which no slew limit concerns.
        set driver [driver_of $pin]
        if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        lappend misses $pin
    }
    return $misses
}
set_max_transition $slew_target [current_design]

for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set done {}
    foreach pin [slew_misses] {
        set driver [driver_of $pin]
        if {$driver eq ""} continue
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {$name in $done} continue
        lappend done $name
        lassign [flavour_of [get_property $inst ref_name]] stem flavour
        if {$stem eq "" || $flavour eq "SL"} continue
        set master $stem[dict get $faster $flavour]
        if {[get_lib_cells -quiet */$master] eq ""} continue
        swap $inst $master slew
        incr changed
    }
    puts "slew round $round: $changed drivers faster"
    if {!$changed} break
}

# A path's pins run from its endpoint back to its clock's source. The data part ends at the
# launching register's clock pin, or at the input port, so that no clock cell is ever swapped.
proc data_pins {path} {
    set pins {}
    foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin is_register_clock]} break
        lappend pins $name
    }
    return $pins
}

# Each path under the target as its endpoint, slack, data pins and startpoint. -slack_max and pin
# slack properties are in the SDC's unit (ps), a path's slack in seconds.
proc paths_under {side target} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target] {
        lappend found [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] [data_pins $path] \
            [get_full_name [get_property $path startpoint]]]
    }
    return $found
}

# HOLD
# On each path under the target, the data cells with setup slack to spare go one flavour slower,
# nearest the endpoint first, one cell a path and round.
#
# Sign-off's hold margin is 5 ps. The first two steps mend to 8 ps, since this session times the
# flow's extraction where sign-off extracts the layout afresh. On eco-10 both read the worst
# endpoint at +7.3 ps at FF (runs/tanager_rob_closure.rst); the 3 ps stay for routes where they
# differ.
# Paths from scan_en are left alone. The flow frees it, but every mode of sign-off holds it
# constant, so no hold from it is signed off.
proc hold_paths {} {
    return [lmap path [paths_under min $::hold_target] { if {[lindex $path 3] eq "scan_en"} continue; set path }]
}

for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set done {}
    set paths [hold_paths]
    foreach path $paths {
        lassign $path endpoint slack pins
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$name in $done} break
            set master [get_property $inst ref_name]
            if {[regexp $::registers $master]} continue
            lassign [flavour_of $master] stem flavour
            if {$stem eq "" || $flavour eq "R"} continue
            set setup [get_property $pin slack_max]   ;# ps, the SDC's unit
            if {$setup eq "" || $setup < $setup_reserve} continue
            swap $inst $stem[dict get $slower $flavour] hold
            lappend done $name
            incr changed
            break
        }
    }
    puts "hold round $round: [llength $paths] endpoints under $hold_target ps, $changed cells slower"
    if {!$changed} break
}

# SETUP
# On each path under the target, the data cell nearest the endpoint with hold slack to spare goes
# one flavour faster, one cell a path and round.
set setup_target 5.0                    ;# ps, at every corner
set hold_reserve 15.0                   ;# ps of hold slack that a cell made faster keeps

proc setup_paths {} { return [paths_under max $::setup_target] }

for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set done {}
    set paths [setup_paths]
    foreach path $paths {
        lassign $path endpoint slack pins
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$name in $done} break
            set master [get_property $inst ref_name]
            if {[regexp $::registers $master]} continue
            lassign [flavour_of $master] stem flavour
            if {$stem eq "" || $flavour eq "SL"} continue
            set hold [get_property $pin slack_min]    ;# ps, the SDC's unit
            if {$hold eq "" || $hold < $hold_target + $hold_reserve} continue
            swap $inst $stem[dict get $faster $flavour] setup
            lappend done $name
            incr changed
            break
        }
    }
    puts "setup round $round: [llength $paths] endpoints under $setup_target ps, $changed cells faster"
    if {!$changed} break
}

# DELAY CELLS IN PLACE
# On each hold path under the target, the buffer nearest the endpoint whose routed wires fit the
# delay cell of its outline takes that cell, one a path and round. It keeps the swap where the
# cell's output still has the setup target and its loads the slew target; else it is undone.
source flow/tanager_rob/in_place.tcl
set twins {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set unfit {}                            ;# buffers whose wires miss their twin's pins, with the reason
set slow {}                             ;# buffers whose twin breaks setup or slew, with the figures

proc load_slew {pin} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# One round: on each hold path under the target, the first buffer from the endpoint that takes
# its twin. With fit set, only buffers whose wires fit the twin are tried. Returns the count.
proc twin_round {reason fit} {
    set changed 0
    set done {}
    foreach path [hold_paths] {
        lassign $path endpoint slack pins
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$name in $done} break
            if {[dict exists $::slow $name] || ($fit && [dict exists $::unfit $name])} continue
            set master [get_property $inst ref_name]
            if {![regexp {^(BUFx[234])_ASAP7_75t_(R|L|SL)$} $master -> stem]} continue
            set new [dict get $::twins $stem]_ASAP7_75t_R
            if {$fit && ![fits_in_place [$::block findInst $name] [[ord::get_db] findMaster $new] why]} {
                dict set ::unfit $name $why
                continue
            }
            swap $inst $new $reason
            set pin [get_pins $pin_name]
            set setup [get_property $pin slack_max]
            set slew [load_slew $pin]
            if {$setup eq "" || $setup < $::setup_target || $slew > $::slew_target} {
                replace_cell $inst $master
                set ::edits [lrange $::edits 0 end-1]
                dict set ::slow $name [format "setup %s ps, slew %.1f ps" $setup $slew]
                continue
            }
            lset ::edits end [concat [lindex $::edits end] [list $endpoint [format "%.1f ps before" $slack]]]
            lappend done $name
            incr changed
            break
        }
    }
    return $changed
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
for {set round 1} {$round <= $rounds} {incr round} {
    set changed [twin_round delay 1]
    puts "delay cells in place, round $round: $changed buffers to delay cells"
    if {!$changed} break
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ROUTED EDITS
# Where hold endpoints stay under sign-off's own margin, buffers whose wires missed their twin's
# pins take it now, and endpoints still under that margin get delay cells in front of their
# pins. Only the new cells move. The nets of changed cells get new global routes, and then the
# whole design is routed again (ROUTE).

# Each cell's master and place, and each net's pins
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

proc insert_paths {} {
    return [lmap path [paths_under min $::insert_below] { if {[lindex $path 3] eq "scan_en"} continue; set path }]
}
set routing [expr {!$round_two && [llength [insert_paths]] > 0}]
set touched {}
set violations 0
set antennas 0
if {$routing} {
    remove_fillers
    lassign [snapshot] cells_before nets_before
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route -start_incremental

    # The resizer then estimates each net that it changes from the placement, and every other net
    # keeps the routed stage's SPEF. With no source set it gives a changed net no wire at all.
    est::set_parasitics_src placement

    # DELAY CELLS ROUTED AGAIN
    # Buffers whose wires missed their twin's pins now take it as well, still one a path and
    # round, to the hold target. No cell moves for them.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed [twin_round "delay, routed" 0]
        puts "delay cells routed again, round $round: $changed buffers to delay cells"
        if {!$changed} break
    }
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    # HOLD CELLS
    # Each endpoint under sign-off's margin gets a delay cell in front of its pin, and the cell grows a
    # size each round while the endpoint is short. A step that takes the endpoint's setup under the
    # setup target is undone, and the endpoint is left. The platform bars the HB cells (*xp*), so
    # they are let through for this step only.
    set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set hold_rounds 6
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    set delay_cells {}                      ;# name -> index in hold_cells
    set cell_ends {}                        ;# name -> its endpoint and the slack there before
    set blocked {}
    for {set round 1} {$round <= $hold_rounds} {incr round} {
        set paths [insert_paths]
        set steps {}
        foreach path $paths {
            set endpoint [lindex $path 0]
            set pin [get_pins -quiet $endpoint]
            if {$pin eq "" || $endpoint in $blocked} continue
            set driver [driver_of $pin]
            set inst [expr {$driver eq "" ? "" : [get_full_name [get_cells -of_objects $driver]]}]
            if {[dict exists $delay_cells $inst] && [dict get $delay_cells $inst] < [llength $hold_cells] - 1} {
                dict incr delay_cells $inst
                replace_cell [get_cells $inst] [lindex $hold_cells [dict get $delay_cells $inst]]
            } else {
                insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] -buffer_name eco_hold \
                    -net_name eco_hold_net
                set inst [get_full_name [get_cells -of_objects [driver_of $pin]]]
                dict set delay_cells $inst 0
                dict set cell_ends $inst [list $endpoint [lindex $path 1]]
            }
            lappend steps [list $endpoint $inst]
        }

        # Setup check
        set undone 0
        foreach step $steps {
            lassign $step endpoint inst
            set setup [get_property [get_pins $endpoint] slack_max]
            if {$setup eq "" || $setup >= $setup_target} continue
            set index [dict get $delay_cells $inst]
            if {$index == 0} {
                remove_buffers [get_cells $inst]
                dict unset delay_cells $inst
            } else {
                dict set delay_cells $inst [incr index -1]
                replace_cell [get_cells $inst] [lindex $hold_cells $index]
            }
            lappend blocked $endpoint
            incr undone
        }
        puts "hold cells round $round: [llength $paths] endpoints under $insert_below ps,\
            [expr {[llength $steps] - $undone}] cells added or larger, $undone steps undone for setup"
        if {[llength $steps] == $undone} break
    }
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    dict for {name index} $delay_cells {
        lassign [dict get $cell_ends $name] endpoint slack
        lappend edits [list $name - [lindex $hold_cells $index] hold $endpoint \
            [format "%.1f -> %.1f ps" $slack [get_property [get_pins $endpoint] slack_min]]]
    }

    # PLACEMENT
    # Unchanged cells locked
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

    # Every net whose pins changed or whose cells moved or changed size gets a new global route.
    lassign [snapshot] cells_after nets_after
    set touched {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
            }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt

    # ROUTE
    # Every signal wire is taken up and the design is routed again along its global routes, the
    # changed nets along their new ones. Routing only the changed nets was tried on two routes of
    # this top: on one the router stopped on pins without access (DRT-1231) in two attempts in a
    # row, at an untouched flop and then at a swapped buffer, with neighbours' wires in place; on
    # the other it left 76 violations. The second round then mends what the new route moved.
    set wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
    puts "[dict size $touched] nets with new global routes; wires of $wires nets routed again"
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}

# FILL
# Each threshold flavour takes fillers of its own beside its cells, placed again around the new
# and swapped cells.
if {[llength $edits]} {
    if {!$routing} { remove_fillers }
    set fillers {}
    foreach vt $place_vts {
        foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
    }
    filler_placement $fillers
    tee -variable log [list check_placement -verbose]
    if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal after fill" }
}

# RESULT
# Edit counts
set counts [dict create flavour_swaps 0 delay_cells_in_place 0 delay_cells_routed_again 0 delay_cells_inserted 0]
foreach edit $edits {
    switch -- [lindex $edit 3] {
        delay { dict incr counts delay_cells_in_place }
        "delay, routed" { dict incr counts delay_cells_routed_again }
        default { dict incr counts [expr {[lindex $edit 1] eq "-" ? "delay_cells_inserted" : "flavour_swaps"}] }
    }
}
set file [open $reports/unfit.txt w]
dict for {name why} $unfit { puts $file "$name  wires: $why" }
dict for {name why} $slow { puts $file "$name  twin: $why" }
close $file
set file [open $reports/edits.txt w]
dict for {key count} $counts { puts $file "$key $count" }
foreach edit $edits { puts $file [join $edit "  "] }
close $file
puts "eco: [llength $edits] edits"

# Routing counts
set file [open $reports/route.txt w]
puts $file "nets_with_new_global_routes [dict size $touched]"
puts $file "routed_again [expr {$routing ? "all" : "none"}]"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file

if {$routing} {
    finish_stage $out/13_eco_routed.odb
    if {$violations || $antennas} { fail "$violations routing and $antennas antenna violations" }
    # Extracted after the database is written, since extraction drops the router's patches. The
    # second round reads it.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/13_eco_routed.spef
    foreach corner $corners { read_spef -corner $corner $out/13_eco_routed.spef }
    report_corners _routed
    exit
}

# Misses left
set slew_left [slew_misses]
set hold_left [hold_paths]
set setup_left [setup_paths]
set left_slew [llength $slew_left]
set left_hold [llength $hold_left]
set left_setup [llength $setup_left]
set file [open $reports/left.txt w]
puts $file "slew_pins_over_target $left_slew"
foreach pin $slew_left {
    set driver [driver_of $pin]
    puts $file [format "  %-50s %7.1f ps  driver %s (%s)" [get_full_name $pin] [get_property $pin slew_max] \
        [expr {$driver eq "" ? "-" : [get_full_name $driver]}] \
        [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]]
}
puts $file "hold_endpoints_under_target $left_hold"
foreach path $hold_left { puts $file [format "  %-50s %7.1f ps" [lindex $path 0] [lindex $path 1]] }
puts $file "setup_endpoints_under_target $left_setup"
foreach path $setup_left { puts $file [format "  %-50s %7.1f ps" [lindex $path 0] [lindex $path 1]] }
close $file
if {$left_slew || $left_hold || $left_setup} {
    puts "WARNING: $left_slew pins over $slew_target ps, $left_hold endpoints under $hold_target ps of hold\
        and $left_setup under $setup_target ps of setup after the ECO"
}

finish_stage $out/13_eco.odb
report_corners
