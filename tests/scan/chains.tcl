set source $::env(SCAN_DB)
set out $::env(SCAN_OUT)
file mkdir $out
read_db $source
set block [ord::get_db_block]
set level [$block getName]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# NETLIST
# Taps, fill and decap have no signal pins and no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$level.v

# ESTIMATED PARASITICS
# Flat timing ahead of extraction takes the level's global route, or its placement before that,
# with the clock nets on the tree's layer. The Liberty is read only for its units.
if {[info exists ::env(ESTIMATE_SPEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]] 0]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set source [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
    estimate_parasitics $source -spef_file $::env(ESTIMATE_SPEF)
    puts "estimated parasitics of $level from [string range $source 1 end]"
}
if {[info exists ::env(NETLIST_ONLY)]} { exit 0 }

# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port behind a clock pin
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "logic:$master"
        }
    }
    return none
}

# Every scan input that a net reaches through buffers and inverters, with the inversion on the
# way: a flop's SI, a partition's scan_in pin, or a scan_out port.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend found [list block [list $inst $index] $inverted]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inverted] }
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output $inverted] }
            } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {!$inverted}]] }
            }
        }
    }
    return $found
}

# SCAN FLOPS
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set flops $inst [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend other_flops "[$inst getName] ($master)"
    }
}

# CHAINS
# Each chain is followed from its scan_in port to the scan_out port that it reaches. The
# flops are listed in shift order, and a partition's chain stands as one segment.
set chains [open $out/chains.txt w]
set order [open $out/order.txt w]
set visited {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { fail "$level has no scan_in ports" }

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set clocks {}
    set segments {}
    set end broken
    set note ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set note "net [$net getName] reaches [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "block"} {
            lassign $target inst index
            lappend segments "[$inst getName]:$index"
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            continue
        }
        if {[dict exists $visited $target]} {
            set note "[$target getName] is on two chains"
            break
        }
        dict set visited $target $chain
        incr length
        set clock [dict get $flops $target]
        if {$clock ni $clocks} { lappend clocks $clock }
        puts $order "$chain [$target getName]"
        set net [[$target findITerm QN] getNet]
    }
    if {$net eq "NULL" && $end eq "broken"} { set note "an open scan output" }
    set clocks [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
    set segments [expr {[llength $segments] ? [join $segments ,] : "-"}]
    puts $chains [string trimright "chain $chain $end $length $inversions $clocks $segments $note"]
}

# FLOPS OUTSIDE THE CHAINS
set totals {}
dict for {inst clock} $flops { dict incr totals $clock }
dict for {clock total} $totals {
    puts $chains "clock $clock $total"
}
dict for {inst clock} $flops {
    if {![dict exists $visited $inst]} { puts $chains "unchained [$inst getName] $clock" }
}
foreach name $other_flops { puts $chains "other $name" }

# PARTITION CLOCK PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *clk $pin] || [$iterm getNet] eq "NULL"} continue
        puts $chains "block [$inst getName] $pin [clock_port [$iterm getNet]]"
    }
}
close $chains
close $order
puts "traced $chain_count chains of $level, [dict size $visited] of [dict size $flops] scan flops"
