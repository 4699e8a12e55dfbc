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
