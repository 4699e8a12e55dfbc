source flow/kit.tcl
source flow/rob_vault/settings.tcl
set view $::env(ABSTRACT_VIEW)
set source $::env(ABSTRACT_SOURCE)
set out build/tanager_rob/abstract
file mkdir $out
set_thread_count $::env(NUM_THREADS)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# The kit holds a second, newer SIMPLE RVT FF file. The oldest of each group matches the rest
# of the set, as the platform's own lists have it.
proc corner_libs {vt corner} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        lappend files [lindex $found 0]
    }
    return $files
}

# LIBRARIES
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
if {$view ni {lef SS TT FF}} { fail "ABSTRACT_VIEW is lef, SS, TT or FF, not $view" }
if {$view ne "lef"} {
    source $platform/liberty_suppressions.tcl
    foreach vt $place_vts {
        foreach lib [corner_libs $vt $view] { read_liberty $lib }
    }
    foreach macro $macro_masters { read_liberty [macro_lib $macro] }
}
read_db $source

# LEF
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/rob_vault.lef
    exit 0
}

# CONSTRAINTS
# The partition's own SDC without set_driving_cell, because write_timing_model would add the
# port driver's delay to every arc, clock pin included, and so hide hold at the top.
set sdc $out/rob_vault_abstract_$view.sdc
set input [open constraints/rob_vault.func.sdc]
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
if {$dropped == 0} { fail "constraints/rob_vault.func.sdc has no set_driving_cell to leave out" }

# A source with a clock tree has only the root buffer on the clock port's net. Its views then
# carry the tree's latency in every arc, and the clock pin the root buffer's capacitance.
set tree [expr {[llength [[[[ord::get_db_block] findBTerm $clock_port] getNet] getITerms]] < 8}]
if {$tree} { set ::clock_tree_built 1 }
tee -variable log [list read_sdc $sdc]
if {[regexp {\[WARNING STA-\d+\]} $log]} { fail "$sdc: $log" }
unset_case_analysis [get_ports scan_en]

# PARASITICS
source $platform/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# LIBERTY
set stage [file rootname [file tail $source]]
set name rob_vault_${stage}_$view
set lib $out/rob_vault_$view.lib
write_timing_model -library_name $name -cell_name rob_vault $lib

# The view is marked as an estimate inside the file too, since it outlives this build.
set file [open $lib]
set text [read $file]
close $file
set clocks [expr {$tree ? "propagated clock" : "ideal clock"}]
set note "/* Estimate at $view from the unrouted partition [file tail $source]: $clocks, parasitics from placement. */"
if {![regsub {^(\s*library\s*\([^)]*\)\s*\{)} $text "\\1\n  $note" text]} { fail "no library group in $lib" }
set file [open $lib w]
puts -nonewline $file $text
close $file
