fconfigure stdout -buffering line
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $out/11_route.odb
set block [ord::get_db_block]

# PARASITICS
# The routed stage's extraction is read, because extraction in this session would drop the
# router's patches. Every edit below keeps its cell's outline and pins, so the SPEF stays valid.
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/11_route.spef }
report_corners _start

# The ECO takes the last misses that the routed layout shows, found here by query, and mends them
# by threshold flavour alone. The flavours of a cell share one layout but for the implant, so
# no wire moves and no cell is added. An incremental detailed route of this top met a pin
# without access (DRT-1231) in four runs of five, so nothing here needs one. A miss that no swap
# mends is reported and left to sign-off.
set slew_limit 320.0                    ;# ps, the kit's max_transition
set slew_target 304.0                   ;# ps, 5% under it for the difference to sign-off's extraction
set hold_target 5.0                     ;# ps, at every corner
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

# -slack_max and pin slack properties are in the SDC's unit (ps), a path's slack in seconds.
proc paths_under {side target} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target] {
        lappend found [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] [data_pins $path]]
    }
    return $found
}

# HOLD
# On each path under the target, the data cells with setup slack to spare go one flavour slower,
# nearest the endpoint first, one cell a path and round.
proc hold_paths {} { return [paths_under min $::hold_target] }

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

# FILL
# Fillers take the flavour of their neighbours, so they are placed again around the swapped cells.
if {[llength $edits]} {
    remove_fillers
    set fillers {}
    foreach vt $place_vts {
        foreach cell $fill_cells { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
    }
    filler_placement $fillers
    tee -variable log [list check_placement -verbose]
    if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal after fill" }
}

# RESULT
set file [open $reports/edits.txt w]
puts $file "[llength $edits] edits"
foreach edit $edits { puts $file [join $edit "  "] }
close $file
puts "eco: [llength $edits] edits"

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
