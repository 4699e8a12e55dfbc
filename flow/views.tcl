set view $::env(VIEW)
set corners [expr {$view eq "lef" ? "SS" : $view}]
source flow/common.tcl
source flow/corners.tcl
set views $out/views
file mkdir $views
read_db $out/final.odb

# LEF
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    exit
}

# CONSTRAINTS
# The main mode's SDC without set_driving_cell, since write_timing_model would count the port
# driver into every arc, the clock's too, and so hide hold at the top. One corner a session, so
# that no view takes another corner's clock-to-output.
set sdc $reports/$level.func.sdc
set input [open constraints/$level.func.sdc]
set output [open $sdc w]
set dropped 0
foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} { fail "set_driving_cell continues on the next line" }
        incr dropped
        continue
    }
    # Port delays from the clock edge alone, as the check derates below are measured against them.
    # A reference register's clock latency would take the derates as well.
    regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]} line
    puts $output $line
}
close $input
close $output
if {!$dropped} { fail "constraints/$level.func.sdc has no set_driving_cell to leave out" }

set ::clock_tree_built 1
read_spef $out/final.spef

# PIN LIMITS
# The timing model carries no pin limits, so a parent's repair would see neither slew nor load
# at the pins. Inputs take the kit's max_transition. An output takes its driver's
# max_capacitance, less the load that the net already has inside the block.
proc kit_text {file} {
    if {![info exists ::kit_texts($file)]} {
        set channel [open [expr {[string match *.gz $file] ? "|gzip -dc $file" : $file}]]
        set ::kit_texts($file) [read $channel]
        close $channel
    }
    return $::kit_texts($file)
}

proc kit_max_capacitance {master pin} {
    foreach vt $::place_vts {
        foreach file [corner_libs $vt $::view] {
            set text [kit_text $file]
            set start [string first "cell ($master)" $text]
            if {$start < 0} continue
            set end [string first "\n  cell (" $text [expr {$start + 1}]]
            set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
            set start [string first "pin ($pin)" $text]
            if {$start < 0 || ![regexp {max_capacitance : ([0-9.]+);} \
                    [string range $text $start end] -> limit]} {
                fail "no max_capacitance on $master/$pin"
            }
            return $limit
        }
    }
    fail "no $::view Liberty holds $master"
}

set invbuf [lindex [corner_libs [lindex $place_vts 0] $view] 1]
if {![regexp {default_max_transition : ([0-9.]+)} [kit_text $invbuf] -> max_transition]} {
    fail "no default_max_transition in $invbuf"
}

set block [ord::get_db_block]
set output_limits [dict create]
set driver_limits [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { fail "output $name has no driver" }
    set key "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
    if {![dict exists $driver_limits $key]} {
        dict set driver_limits $key [kit_max_capacitance {*}[split $key /]]
    }
    # Before the SDC, whose set_load would count as well.
    set load [expr {1e15 * [sta::Net_capacitance [sta::find_net $name] [sta::cmd_scene] max]}]
    dict set output_limits $name [expr {[dict get $driver_limits $key] - $load}]
}

read_constraints $sdc
read_spef $out/final.spef
# The clocks are propagated here, as at_mean_arrival did in the SDC.
set_propagated_clock [all_clocks]

# LIBERTY
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# The limits go in after each pin's direction.
set file $views/${level}_$view.lib
set channel [open $file]
set lines [split [read $channel] \n]
close $channel
set edited {}
set pin ""
set inputs 0
set outputs 0
foreach line $lines {
    lappend edited $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {$pin eq ""} continue
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
        lappend edited "${indent}max_transition : $max_transition;"
        incr inputs
        set pin ""
    } elseif {[regexp {^(\s*)direction : output;} $line -> indent]} {
        if {![dict exists $output_limits $pin]} { fail "no limit for output $pin" }
        lappend edited [format "%smax_capacitance : %.3f;" $indent [dict get $output_limits $pin]]
        incr outputs
        set pin ""
    }
}
if {$inputs + $outputs != [llength [$block getBTerms]]} {
    fail "limits on $inputs inputs and $outputs outputs, but the block has [llength [$block getBTerms]] pins"
}
set channel [open $file w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "pin limits: max_transition $max_transition ps on $inputs inputs, max_capacitance on $outputs outputs"

# LATENCY
set file [open $views/${level}_$view.latency w]
puts $file [format "%s core_clk insertion delay %.1f ps, mean of the registers' arrivals" \
    $view [mean_clock_arrival core_clk]]
close $file

# CHECK DERATES
# write_timing_model sets the SDC's derates aside, and a parent derates the model's delay arcs but
# not its setup and hold arcs. Each check table takes what the derates cost its input: the worst
# slack without them less the worst slack with them, for each data edge and clock edge. A path
# group for each input and data edge gives every input's worst paths in one search.
set input_names {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    dict set input_names $name 1
    foreach data {rise fall} { group_path -name "$name $data" -${data}_from $port }
}

# {{input data_edge clock clock_edge min|max} slack_ps}
proc input_slacks {} {
    set slacks {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set name [get_full_name [$start pin]]
        set edge [$end target_clk_edge]
        if {![dict exists $::input_names $name] || $edge eq "NULL"} continue
        set key [list $name [expr {[$start edge] eq "^" ? "rise" : "fall"}] [get_name [$edge clock]] \
            [$edge transition] [$end min_max]]
        dict set slacks $key [expr {[$end slack] * 1e12}]
    }
    return $slacks
}

set derated [input_slacks]
unset_timing_derate
set underated [input_slacks]

# EARLY ARCS
# write_timing_model gives each output one clock-to-output arc, from its latest path, which a
# parent takes for hold as well. A second library, for a parent to read with read_liberty -min,
# holds the same arcs moved to the earliest arrival, measured without the derates as the late one.
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach data {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $data $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
                set key [list $name $data $clock $edge $side]
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $arrivals $key] || $time == [tcl::mathfunc::$side $time [dict get $arrivals $key]]} {
                    dict set arrivals $key $time
                }
            }
            $paths finish
        }
    }
}

# Clock port to clock
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set port_clocks [get_full_name $source] [get_name $clock] }
}

proc moved_values {line shift} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} { fail "unparsed values line '$line'" }
    return "$head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail"
}

# Each timing group is read whole, and written to both libraries.
set file $views/${level}_$view.lib
set channel [open $file]
set lines [split [read $channel] \n]
close $channel
set late {}
set early {}
set group {}
set depth 0
set corrections {}
set shifts {}
set missing {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {!$depth && ![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend late $line
        lappend early [regsub {^library \((\S+)\)} $line {library (\1_min)}]
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} continue
    set clock ""
    if {[regexp {related_pin : "([^"]+)"} [join $group] -> related] && [dict exists $port_clocks $related]} {
        set clock [dict get $port_clocks $related]
    }
    regexp {timing_type : (\w+);} [join $group] -> type
    if {$type eq "combinational"} {
        fail "$pin has an input-to-output arc, which the early library would keep late"
    }
    set table ""
    foreach line $group {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
        if {[regexp {^\s*values\(} $line]} {
            if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
                set key [list $pin [lindex [split $table _] 0] $clock [expr {$edge eq "rising" ? "^" : "v"}] \
                    [expr {$check eq "setup" ? "max" : "min"}]]
                if {[dict exists $derated $key] && [dict exists $underated $key]} {
                    set shift [expr {[dict get $underated $key] - [dict get $derated $key]}]
                    set line [moved_values $line $shift]
                    lappend corrections $shift
                } else {
                    lappend missing [join $key]
                }
                lappend late $line
                lappend early $line
                continue
            }
            if {[regexp {^(rising|falling)_edge$} $type -> edge] && [regexp {^cell_(rise|fall)$} $table -> data]} {
                lappend late $line
                set key [list $pin $data $clock [expr {$edge eq "rising" ? "^" : "v"}]]
                if {![dict exists $arrivals [list {*}$key min]] || ![dict exists $arrivals [list {*}$key max]]} {
                    fail "no arrival at $pin from $clock"
                }
                set shift [expr {[dict get $arrivals [list {*}$key min]] - [dict get $arrivals [list {*}$key max]]}]
                lappend early [moved_values $line $shift]
                lappend shifts $shift
                continue
            }
        }
        lappend late $line
        lappend early $line
    }
    set group {}
}
foreach {name text} [list $file $late $views/${level}_${view}_min.lib $early] {
    set channel [open $name w]
    puts -nonewline $channel [join $text \n]
    close $channel
}
puts [format "check derates: %d tables moved by %.1f to %.1f ps" \
    [llength $corrections] [tcl::mathfunc::min {*}$corrections] [tcl::mathfunc::max {*}$corrections]]
if {[llength $missing]} {
    puts "check derates: [llength $missing] tables without a path from their input, first [lrange $missing 0 3]"
}
puts [format "early arcs: %d tables, %.1f to %.1f ps before the late ones" \
    [llength $shifts] [expr {-[tcl::mathfunc::max {*}$shifts]}] [expr {-[tcl::mathfunc::min {*}$shifts]}]]
