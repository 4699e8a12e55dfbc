set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {BUDGET_NETLIST BUDGET_SPEF BUDGET_SDC} {
    if {![file exists $::env($name)]} { fail "$name '$::env($name)' does not exist" }
}

# LIBRARIES
suppress_msg 1212
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# PARTITION
# Timed alone, as its own sign-off does, with the routed extraction and the tree built.
read_verilog $::env(BUDGET_NETLIST)
link_design rob_vault
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)

# PORT GROUPS
source flow/port_groups.tcl

proc worst_slack {ports side} {
    set worst ""
    foreach path [find_timing_paths -through $ports -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f [expr {$worst * 1e12}]]}]
}

set table [open $out/groups.txt w]
foreach {group names} $groups {
    set ports [get_ports $names]
    if {![llength $ports]} { fail "no ports $names" }
    puts $table [format "%-3s %-14s %9s %9s" $corner $group [worst_slack $ports max] [worst_slack $ports min]]
}
close $table
