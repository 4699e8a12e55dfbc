set platform $::env(FLOW_HOME)/platforms/asap7
set copies {u_vault0 u_vault1 u_vault2 u_vault3}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# INPUTS
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_VAULT_NETLIST FLAT_TOP_SPEF FLAT_VAULT_SPEF FLAT_SDC} {
    set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {$file eq "" || ![file exists $file]} { fail "$name '$file' does not exist" }
    dict set inputs $name $file
}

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
read_verilog [dict get $inputs FLAT_VAULT_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
sta::redirect_string_begin
link_design tanager_rob
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp {(?i)warning|error} $log]} { fail "the flat netlist did not link cleanly" }
foreach copy $copies {
    if {[get_cells -quiet $copy] eq ""} { fail "no partition $copy in the top's netlist" }
}

# PARASITICS
# Each level has one extraction, which every corner reads.
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach copy $copies { read_spef -path $copy [dict get $inputs FLAT_VAULT_SPEF] }

# Drivers without a load, such as unused inputs and the tree's dummy loads, are in no SPEF.
proc loaded {name} {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net in {"" NULL}} { return 0 }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> names partial]} {
    fail "no annotation report: $annotation"
}
set missing [lmap name [split [string trim $names] \n] {
    if {![loaded [string trim $name]]} continue
    string trim $name
}]
if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded drivers have no parasitics and $partial have some, first [lrange $missing 0 9]"
}

# CONSTRAINTS
# The SDC is read once the parasitics are in, so that its port delays count from the registers'
# mean arrival on the routed clock tree, and each SPEF again after it for the SDC's loads.
set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) ? 1 : 0}]
set sdc [dict get $inputs FLAT_SDC]
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp {(?i)warning|error} $log]} { fail "$sdc: $log" }
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach copy $copies { read_spef -path $copy [dict get $inputs FLAT_VAULT_SPEF] }

# The top's SDC derates only its own staging macros. The header table inside each partition has
# a typical view only as well, so it takes the partition's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
