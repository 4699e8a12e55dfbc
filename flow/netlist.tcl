# NETLIST QUERIES
# Used by the scan stage and the targets check, on the database alone.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin's net, through clock gates and buffers; empty if none.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Each scan flop and its clock port.
proc scan_flop_domains {block} {
    set domain {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict set domain $inst [clock_port_of [[$inst findITerm CLK] getNet]]
    }
    return $domain
}

# Flops that may be a synchronizer's first stage: D comes straight, or through buffers, from a
# flop of another clock or from an asynchronous port.
proc first_stages {domain async_ports} {
    set found {}
    dict for {inst port} $domain {
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $async_ports} { dict set found $inst async }
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                set other [clock_port_of [[$source findITerm CLK] getNet]]
                if {$other ne $port} { dict set found $inst clock }
                break
            }
            if {![regexp {^BUF} $master]} break
            set net [[$source findITerm A] getNet]
        }
    }
    return $found
}
