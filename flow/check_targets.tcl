source flow/netlist.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rob_vault"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/$level/6_gpl.odb"}]
set start [expr {[info exists ::env(START)] ? $::env(START) : "build/$level/2_floorplan.odb"}]

# TARGETS
# The floorplan and scan plan of each level, independent of the flow's settings.
set all_targets {
    rob_vault {
        utilization 0.56
        aspect 2.0
        halo 1.0
        macros 9
        pin_layer M5
        bottom_pins {^vault_}
        top_center 0.7
        chains 12
        chain_limit 500
        min_layer M2
        max_layer M6
        slvt_pct 25
    }
}
if {![dict exists $all_targets $level]} {
    puts "FAIL: no targets for $level"
    exit 1
}
set target [dict get $all_targets $level]
proc target {key} { return [dict get $::target $key] }

set misses 0
proc judge {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::misses
    }
}

# SETTINGS
source $settings
judge settings/utilization [expr {abs($core_utilization - [target utilization]) < 1e-6}] \
    "core_utilization $core_utilization, target [target utilization]"
judge settings/aspect [expr {abs(1.0 / $aspect_ratio - [target aspect]) < 1e-6}] \
    "width over height [expr {1.0 / $aspect_ratio}], target [target aspect]"
judge settings/halo [expr {[tcl::mathfunc::min {*}$macro_halo] >= [target halo]}] \
    "macro_halo $macro_halo, at least [target halo]"
judge settings/pin_layer [expr {$pin_layer eq [target pin_layer]}] "$pin_layer"
judge settings/routing_layers \
    [expr {$min_routing_layer eq [target min_layer] && $max_routing_layer eq [target max_layer]}] \
    "$min_routing_layer to $max_routing_layer, target [target min_layer] to [target max_layer]"
set chain_count 0
foreach {port range} $scan_chains { incr chain_count [expr {[lindex $range 1] - [lindex $range 0] + 1}] }
judge settings/chains [expr {$chain_count == [target chains] && $scan_max_flops <= [target chain_limit]}] \
    "$chain_count chains under $scan_max_flops flops, target [target chains] under [target chain_limit]"

# DATABASES
proc open_block {file} {
    if {![file exists $file]} {
        puts "FAIL: $file does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# START
set block [open_block $start]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
judge start/utilization [expr {abs($utilization - [target utilization]) < 0.005}] \
    [format "%.3f of the core at the floorplan, target %.2f" $utilization [target utilization]]

# OUTLINE
set block [open_block $placed]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge outline/aspect [expr {abs($aspect / [target aspect] - 1) < 0.02}] \
    [format "core %.2f x %.2f um, width over height %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [[$inst getBBox] xMin]] }
}
set macros [lsort -integer -index 1 $macros]
judge macros/count [expr {[llength $macros] == [target macros]}] "[llength $macros] macros"

set flush 1
foreach item $macros {
    set box [[lindex $item 0] getBBox]
    if {[$core yMax] - [$box yMax] > 0.05 * $dbu || [$box yMax] > [$core yMax]} { set flush 0 }
}
judge macros/row $flush "every macro's top within 0.05 um of the core's top edge"

# Payload lanes, left to right, pair up as mirrored and upright with their pin edges facing
# across a channel. The header table is upright at the row's center.
set payload {}
set header {}
foreach item $macros {
    set inst [lindex $item 0]
    if {[[$inst getMaster] getName] eq $header_master} { lappend header $inst } else { lappend payload $inst }
}
set facing [expr {[llength $payload] % 2 == 0 && [llength $payload] > 0}]
foreach {left right} $payload {
    if {$right eq ""} break
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $gap < 2 * [target halo] * $dbu} {
        set facing 0
    }
}
judge macros/lanes $facing "payload lanes in MY and R0 pairs that face across a channel"
set centered 0
if {[llength $header] == 1} {
    set box [[lindex $header 0] getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0)}]
    set centered [expr {[[lindex $header 0] getOrient] eq "R0" && $offset < 2 * $dbu}]
}
judge macros/header $centered "one header table, R0, within 2 um of the core's center"

# KEEP-OUTS
set halo [expr {round([target halo] * $dbu)}]
set intruders 0
set cut 1
foreach item $macros {
    set box [[lindex $item 0] getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} { set cut 0 }
    }
    foreach inst [$block getInsts] {
        if {![is_logic $inst] || [$inst getPlacementStatus] eq "NONE"} continue
        set ibox [$inst getBBox]
        if {[$ibox xMin] < $x1 && $x0 < [$ibox xMax] && [$ibox yMin] < $y1 && $y0 < [$ibox yMax]} {
            incr intruders
        }
    }
}
judge keepouts/rows $cut "no row within [target halo] um of a macro"
judge keepouts/cells [expr {$intruders == 0}] "$intruders cells within [target halo] um of a macro"

# PINS
set wrong {}
set width [$die dx]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne [target max_layer]} { lappend wrong "$name on $layer" }
            } elseif {[regexp [target bottom_pins] $name]} {
                if {$layer ne [target pin_layer] || [$box yMin] != [$die yMin]} { lappend wrong "$name off the bottom" }
            } else {
                set off [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $width}]
                if {$layer ne [target pin_layer] || [$box yMax] != [$die yMax] || $off > [target top_center] / 2} {
                    lappend wrong "$name off the top's center"
                }
            }
        }
    }
}
judge pins/sides [expr {[llength $wrong] == 0}] \
    "[llength $wrong] pins misplaced[expr {[llength $wrong] ? ", first [lrange $wrong 0 4]" : ""}]"

# SCAN CHAINS
# Each chain is walked from its scan_in through buffers and inverters to its scan_out.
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
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

set domain [scan_flop_domains $block]
set first_stage [first_stages $domain $scan_async_ports]
set chained 0
set faults {}
set lengths {}
for {set chain 0} {$chain < [target chains]} {incr chain} {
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
        if {[llength $flops] > 10 * [target chain_limit]} { lappend faults "chain $chain loops"; break }
        set net [[$item findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap flop $flops { dict get $domain $flop }]]
    if {[llength $clocks] != 1} { lappend faults "chain $chain has clocks $clocks" }
    if {[llength $flops] >= [target chain_limit]} { lappend faults "chain $chain has [llength $flops] flops" }
    if {[llength $flops] && [dict exists $first_stage [lindex $flops end]]} {
        lappend faults "chain $chain ends on a synchronizer's first stage"
    }
    incr chained [llength $flops]
    lappend lengths [llength $flops]
}
if {$chained != [dict size $domain]} { lappend faults "$chained of [dict size $domain] scan flops in chains" }
judge scan/chains [expr {[llength $faults] == 0}] \
    "lengths $lengths[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : ""}]"

# ROUTING LAYERS
set top_level [[[[$block getDb] getTech] findLayer [target max_layer]] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
        }
    }
}
judge routing/supply [expr {[llength $above] == 0}] \
    "[llength [lsort -unique $above]] layers above [target max_layer] in the grid"

# ROUTED SIGNALS
# On a routed database, no signal or clock wire may reach above the top routing layer. The
# fault case adds one net with a wire on the layer above, which the check must refuse.
if {[info exists ::env(ROUTED)]} {
    set block [open_block $::env(ROUTED)]
    set tech [[$block getDb] getTech]
    if {[info exists ::env(ROUTING_FAULT)]} {
        set layer [$tech findRoutingLayer [expr {$top_level + 1}]]
        set net [odb::dbNet_create $block routing_fault]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        set box [$block getCoreArea]
        $encoder addPoint [$box xMin] [$box yMin]
        $encoder addPoint [expr {[$box xMin] + 2000}] [$box yMin]
        $encoder end
    }
    set routed 0
    set above 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $decoder begin $wire
        # Opcode 12 ends the wire. Paths, junctions and vias each name a layer.
        while {[$decoder next] != 12} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr above
                break
            }
        }
    }
    judge routing/signal [expr {$routed > 0 && $above == 0}] \
        "$above of $routed routed nets above [target max_layer]"

    # SLVT share of the logic cells
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        dict incr counts [lindex [split [$master getName] _] end]
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    judge cells/slvt [expr {$slvt <= [target slvt_pct]}] \
        [format "%.1f%% SLVT of %d cells, at most %.0f%%" $slvt $cells [target slvt_pct]]
}

if {$misses} {
    puts "$misses targets missed"
    exit 1
}
puts "all targets met"
exit 0
