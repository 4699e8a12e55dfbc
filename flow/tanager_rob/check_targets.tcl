source flow/kit.tcl
source flow/netlist.tcl
source flow/tanager_rob/settings.tcl
set fault [expr {[info exists ::env(TARGET_FAULT)] ? $::env(TARGET_FAULT) : ""}]

# TARGETS
# The top's floorplan, cell mix, scan and routing plan, independent of the flow's settings.
set channel_limit 10.0                  ;# um between neighbouring partitions
set slvt_limit 25.0                     ;# percent of cells
set chain_limit 500                     ;# flops, each chain under it
set top_chains {48 88}
set partition_orient R0
set staging_orients {MY R0 MY R0}
set signal_top_layer M7
set supply_layers {M8 M9}

set misses 0
proc judge {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::misses
    }
}

if {![file exists $::env(TARGET_DB)]} {
    puts "FAIL: $::env(TARGET_DB) does not exist"
    exit 1
}
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# The check must refuse a partition moved right by 6 um, which widens its left channel.
if {$fault eq "channel"} {
    set inst [$block findInst u_vault1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 6 * $dbu}] $y
} elseif {$fault eq "routing"} {
    # A net with one wire on M8, which the routing check must refuse
    set net [odb::dbNet_create $block routing_fault]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M8] ROUTED
    set box [$block getCoreArea]
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 2000}] [$box yMin]
    $encoder end
} elseif {$fault ne ""} {
    puts "FAIL: unknown fault $fault"
    exit 1
}

# PARTITIONS
set partitions {}
set staging {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rob_vault"} { lappend partitions [list $inst [[$inst getBBox] xMin]] }
    if {$master eq $staging_master} { lappend staging [list $inst [[$inst getBBox] xMin]] }
}
set partitions [lmap item [lsort -integer -index 1 $partitions] { lindex $item 0 }]
set staging [lmap item [lsort -integer -index 1 $staging] { lindex $item 0 }]
judge floorplan/partitions [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"

set channels {}
set widest 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    lappend channels [format %.2f $gap]
    set widest [expr {max($widest, $gap)}]
}
judge floorplan/channels [expr {$widest <= $channel_limit && [llength $channels] == 3}] \
    "channels $channels um, at most $channel_limit"

set wrong {}
foreach inst $partitions {
    if {[$inst getOrient] ne $partition_orient} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
foreach inst $staging orient $staging_orients {
    if {$inst eq "" || [$inst getOrient] ne $orient} {
        lappend wrong "staging column [lsearch $staging $inst] [expr {$inst eq "" ? "missing" : [$inst getOrient]}]"
    }
}
judge floorplan/orientation [expr {[llength $wrong] == 0}] \
    "partitions $partition_orient, staging macros $staging_orients[expr {[llength $wrong] ? "; $wrong" : ""}]"

# CELLS
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    dict incr counts [lindex [split [$master getName] _] end]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
judge cells/slvt [expr {$slvt <= $slvt_limit}] [format "%.1f%% SLVT of %d cells, at most %.0f%%" $slvt $cells $slvt_limit]

# PINS
# Vault ports on the bottom edge, every other signal port on the top edge, all on M5.
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^vault\d} $name]} {
                set ok [expr {$layer eq $pin_layer && [$box yMin] == [$die yMin]}]
            } else {
                set ok [expr {$layer eq $pin_layer && [$box yMax] == [$die yMax]}]
            }
            if {!$ok} { lappend wrong "$name on $layer" }
        }
    }
}
judge pins/sides [expr {[llength $wrong] == 0}] \
    "[llength $wrong] pins off their edge[expr {[llength $wrong] ? ", first [lrange $wrong 0 4]" : ""}]"

# SCAN CHAINS
# Each of the top's chains is walked from its scan_in through buffers and inverters to its
# scan_out.
proc next_in_chain {net end_port} {
    set found {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set net [lindex $nets $index]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $end_port} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

set domain [scan_flop_domains $block]
set faults {}
set lengths {}
lassign $top_chains first last
for {set chain $first} {$chain <= $last} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend faults "no scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set flops {}
    while {1} {
        set next [next_in_chain $net "scan_out\[$chain\]"]
        if {[llength $next] != 1} { lappend faults "chain $chain forks or breaks"; break }
        set item [lindex $next 0]
        if {[string match *dbBTerm* $item]} break
        lappend flops $item
        if {[llength $flops] > 10 * $chain_limit} { lappend faults "chain $chain loops"; break }
        set net [[$item findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap flop $flops { dict get $domain $flop }]]
    if {[llength $clocks] != 1} { lappend faults "chain $chain has clocks $clocks" }
    if {[llength $flops] >= $chain_limit} { lappend faults "chain $chain has [llength $flops] flops" }
    lappend lengths [llength $flops]
}
judge scan/chains [expr {[llength $faults] == 0}] \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, under $chain_limit[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : ""}]"

# ROUTING LAYERS
# Signal and clock wires end at M7, and M8 and M9 hold supply straps only.
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set above 0
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    # Opcode 12 ends the wire. Paths, junctions and vias each name a layer.
    while {[set opcode [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr above
            break
        }
    }
}
judge routing/signal [expr {$routed > 0 && $above == 0}] "$above of $routed routed nets above $signal_top_layer"

set supply {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict incr supply [[$box getTechLayer] getName] }
        }
    }
}
set missing [lmap layer $supply_layers { if {[dict exists $supply $layer]} continue; set layer }]
judge routing/supply [expr {[llength $missing] == 0}] \
    "supply straps on [lsort [dict keys $supply]][expr {[llength $missing] ? ", none on $missing" : ""}]"

if {$misses} {
    puts "$misses targets missed"
    exit 1
}
puts "all targets met"
exit 0
