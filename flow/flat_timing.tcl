set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set dir $::env(FLAT_DIR)
set out $dir/${corner}_$mode
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7
set copies {u_vault0 u_vault1 u_vault2 u_vault3}

# LIBRARIES
# One corner a session: with several loaded, latencies mix corners. The kit holds a second,
# newer SIMPLE RVT FF file, and the oldest of each group matches the rest of the set.
# The platform's suppression file is written for openroad, so its one message is named here.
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

# NETLISTS
# The partition's netlist stands for all four copies. A cell that links to nothing stops the run.
read_verilog $dir/rob_vault.v
read_verilog $dir/tanager_rob.v
sta::redirect_string_begin
link_design tanager_rob
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp {(?i)warning|error} $log]} {
    puts "FAIL: the flat netlist did not link cleanly"
    exit 1
}

# PARASITICS
set top_spef $::env(FLAT_TOP_SPEF)
set vault_spef $::env(FLAT_VAULT_SPEF)
if {[file exists $top_spef] && [file exists $vault_spef]} {
    read_spef $top_spef
    foreach copy $copies { read_spef -path $copy $vault_spef }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    regexp {Found (\d+) unannotated} $annotation -> missing
    set basis "parasitics from sign-off, $missing drivers unannotated"
} elseif {[file exists $top_spef] || [file exists $vault_spef]} {
    puts "FAIL: only one of $top_spef and $vault_spef exists"
    exit 1
} else {
    set basis "estimate, no parasitics"
}

# CONSTRAINTS
if {$::env(FLAT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/tanager_rob.$mode.sdc"}]
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp {(?i)warning} $log]} {
    puts "FAIL: $sdc: $log"
    exit 1
}
# The top's SDC derates only its own staging macros. The header table inside each partition has
# a typical view only as well, so it takes the partition's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# WHOLE DESIGN
proc ps {seconds} {
    if {$seconds eq ""} { return "-" }
    return [format %.1f [sta::time_sta_ui $seconds]]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set summary [format "%-3s %-10s setup WNS %8s ps TNS %10s ps, hold WNS %8s ps TNS %10s ps (%s)" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $basis]
puts $summary

# PORT GROUPS
set groups {
    allocation     {vault_ready vault_alloc_valid vault_alloc_header[*] vault_alloc_slot[*]}
    completion     {vault_cpl_valid vault_cpl_slot[*] vault_cpl_flit[*] vault_cpl_data[*]}
    credit         {vault_credit vault_credit_link[*]}
    out_stream     {out_valid out_first out_last out_header[*] out_data[*] out_credit}
    tag_credit     {tag_credit[*]}
    config_status  {cfg_valid cfg_ordered[*] stat_retire stat_drop stat_error}
    reset          {core_rst_n}
    scan           {scan_en test_mode scan_in[*] scan_out[*]}
}

# The worst slack of the paths through a set of pins, or "-" where none is constrained.
proc worst_through {pins side} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set table [open $out/groups.txt w]
set paths $out/paths.rpt
file delete $paths
foreach {group names} $groups {
    foreach copy $copies {
        set pins {}
        foreach name $names { lappend pins {*}[get_pins $copy/$name] }
        if {![llength $pins]} {
            puts "FAIL: no pins $copy/$names"
            exit 1
        }
        set setup [ps [worst_through $pins max]]
        set hold [ps [worst_through $pins min]]
        puts $table [format "%-3s %-10s %-14s %-9s %9s %9s" $corner $mode $group $copy $setup $hold]
        sta::redirect_file_append_begin $paths
        puts "==== $group $copy"
        report_checks -through $pins -path_delay min_max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        sta::redirect_file_end
    }
}
close $table

set file [open $out/summary.txt w]
puts $file $summary
close $file
