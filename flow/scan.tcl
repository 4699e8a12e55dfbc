source flow/common.tcl
source flow/netlist.tcl
load_stage $out/4_tap.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# SWAP
# Plain flops become scan flops of the same drive. SDFH has only QN, like DFFHQN, so every
# functional connection carries over. Flops with an asynchronous reset have no scan twin and
# stay out of the chains.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { fail "no scan twin for $master" }
    # swapMaster refuses a master with more pins, so the scan flop is a new instance that
    # takes over the old one's name and nets.
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "swapped $swapped flops"

# QUICK PLACEMENT
# The chains follow a placement by wire length alone. Timing-driven placement starts afresh.
global_placement -density $place_density

# CLOCKS AND SYNCHRONIZERS
set domain [scan_flop_domains $block]
dict for {inst port} $domain {
    if {$port eq ""} { fail "no clock port found for [$inst getName]" }
}
set first_stage [first_stages $domain $scan_async_ports]

# STITCH
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Flops of one clock are cut into vertical strips of equal count, one strip a chain, and each
# strip is walked from the top down in bands of alternating direction.
set report [open $reports/chains.txt w]
foreach {port range} $scan_chains {
    lassign $range first last
    set members {}
    dict for {inst clock} $domain {
        if {$clock eq $port} { lappend members [list $inst {*}[location $inst]] }
    }
    set count [expr {$last - $first + 1}]
    set total [llength $members]
    if {$total == 0} { fail "no scan flops on $port" }
    set length [expr {int(ceil(double($total) / $count))}]
    if {$length >= $scan_max_flops} {
        fail "$total flops of $port need chains of $length, the limit is under $scan_max_flops"
    }
    set members [lsort -real -index 1 $members]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $total / $count}]
        set end [expr {($chain - $first + 1) * $total / $count - 1}]
        set strip {}
        foreach member [lrange $members $start $end] {
            lassign $member inst x y
            set band [expr {int(($die_top - $y) / $scan_band)}]
            lappend strip [list $inst $band [expr {$band % 2 ? -$x : $x}]]
        }
        set order {}
        foreach member [lsort -integer -index 1 [lsort -real -index 2 $strip]] {
            lappend order [lindex $member 0]
        }

        # A synchronizer's first stage is moved away from the chain's end.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [lindex $order $index]]} break
        }
        if {$index < 0} { fail "chain $chain holds only synchronizer first stages" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL ties scan_out low, through a port buffer or directly.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        set driver [driver_of $tied]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set tie_net [[[$driver getInst] findITerm A] getNet]
            [[$driver getInst] findITerm A] connect $previous
        } else {
            $bterm disconnect
            $bterm connect $previous
            set tie_net $tied
        }
        set tie [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
            odb::dbNet_destroy $tie_net
        }

        puts $report [format "chain %2d %-10s %4d flops  first %s  last %s" $chain $port \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $report

finish_stage $out/5_scan.odb
