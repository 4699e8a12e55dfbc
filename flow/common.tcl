set level $::env(LEVEL)
set stage $::env(STAGE)
set out build/$level
set reports $out/reports/$stage
file mkdir $reports
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Placement reads the slow corner alone. A later stage names its corners before it sources this
# file, and each corner then gets its own libraries. The macros have a typical view only, which
# every corner shares.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} { set corners SS }

# The kit holds a second, newer SIMPLE RVT FF file. The oldest of each group is the one that
# matches the rest of the set, and the one that sign-off reads.
proc corner_libs {vt corner} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        if {![llength $found]} { error "no $group Liberty file for ${vt}VT $corner" }
        lappend files [lindex $found 0]
    }
    return $files
}

# A hardened partition's view gives each output one clock-to-output arc, from its latest path.
# Its _min library beside it holds the earliest, which the early (hold) analysis takes.
proc read_macro_liberty {macro {corner ""}} {
    set lib [macro_lib $macro]
    set min_lib [file rootname $lib]_min.lib
    set args [expr {$corner eq "" ? {} : [list -corner $corner]}]
    read_liberty {*}$args $lib
    if {[file exists $min_lib]} { read_liberty {*}$args -min $min_lib }
}

if {[llength $corners] == 1} {
    foreach vt $place_vts {
        foreach lib [corner_libs $vt $corners] { read_liberty $lib }
    }
    foreach macro $macro_masters { read_macro_liberty $macro }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $place_vts {
            foreach lib [corner_libs $vt $corner] { read_liberty -corner $corner $lib }
        }
        foreach macro $macro_masters { read_macro_liberty $macro $corner }
    }
}

# Only the floorplan reads LEF. Later stages take the libraries from the database.
proc read_lefs {} {
    read_lef $::tech_lef
    foreach vt $::place_vts { read_lef [cell_lef $vt] }
    foreach macro $::macro_masters { read_lef [macro_lef $macro] }
}

proc fail {message} {
    error "FAIL: $message"
}

# Reads the main mode's SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc constraints/$::level.func.sdc }
    tee -variable log [list read_sdc $sdc]
    set misses [regexp -all -line -inline {^\[WARNING STA-\d+\].*} $log]
    if {[llength $misses]} {
        fail "$sdc: [join $misses {; }]"
    }

    # scan_en is left free in the flow, so that shift paths get hold repair along with the
    # functional ones. Its own setup is never timed at sign-off, where every mode holds it
    # constant, so it is cut here rather than buffered for the functional period.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc load_stage {odb} {
    read_db $odb
    read_constraints
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc check_constrained {} {
    tee -variable log [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]
    if {[string trim $log] ne ""} {
        fail "check_setup reported:\n$log"
    }
}

# Every supply pin of every instance on a supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

# Every instance reaches its rails and no shape of the grid floats.
proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "the grid of $net is broken: $message"
        }
    }
}

# Each macro inside the core, on the site grid, with its M4 pins on tracks, and clear of the
# others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
        if {[$box yMin] % round($::m4_pitch * $dbu)} { fail "$name has its pins off the M4 tracks" }
        if {([$box xMin] - [$core xMin]) % round($::site_width * $dbu)} { fail "$name is off the site grid" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc finish_stage {odb} {
    global_connect
    check_supplies
    write_db $odb
}
