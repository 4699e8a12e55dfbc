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
read_constraints $sdc
read_spef $out/final.spef

# LIBERTY
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
set file [open $views/${level}_$view.latency w]
puts $file [format "%s core_clk insertion delay %.1f ps, mean of the registers' arrivals" \
    $view [mean_clock_arrival core_clk]]
close $file
