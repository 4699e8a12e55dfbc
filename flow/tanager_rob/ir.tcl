# The flow's own static drop estimate of the top, per rail, fed from the bump plan. It judges a
# grid before sign-off's ir check, which stays the measure. Each partition draws
# partition_power and each staging macro macro_power; the top's own cells draw what OpenSTA
# gives them at the typical corner with the SDC's clocks and default activity.
#   IR_DB      database to read
#   IR_REGRID  when 1, the grid is taken off and built again from flow/tanager_rob/grid.tcl
set corners TT
source flow/common.tcl
source flow/tanager_rob/bump_plan.tcl
load_stage $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(IR_REGRID)] && $::env(IR_REGRID)} {
    if {[info exists ::env(IR_SET)]} { eval $::env(IR_SET) }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
        foreach port [[$block findNet $net] getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    }
    set_voltage_domain -power VDD -ground VSS
    source flow/tanager_rob/grid.tcl
    pdngen
}

# RESISTANCE
# The kit's per-um values for M1 to M7 and V1 to V8. M8 and M9 have none in the kit and take M7's
# sheet resistance, and V9 takes V8's.
source $platform/setRC.tcl
set m7_sheet [expr {[[$tech findLayer M7] getResistance]}]
foreach layer {M8 M9} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set_layer_rc -layer $layer -resistance [expr {$m7_sheet / $width / 1000.0}] -capacitance 0
}
set_layer_rc -via V9 -resistance 6.3e-3

# POWER
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rob_vault"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    } elseif {$master eq $staging_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    }
}

# SOURCES
# The solver feeds a rail over all of its pins, so the M9 pins become plain wires and the bump
# points become the only pins.
set plan [bump_plan $block]
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set wire [odb::dbSWire_create $db_net ROUTED]
    foreach port [$db_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$db_net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $db_net ${net}_bumps] }
    set pin [odb::dbBPin_create $port]
    foreach point [lindex [dict get $plan $net] 1] {
        lassign $point x y half
        odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
            [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
    }
    $pin setPlacementStatus FIRM
}

# ANALYSIS
set volts 0.7
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/$net.voltage.csv
    set worst 0
    set where ""
    set partitions {}
    set file [open $reports/$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop; set where "$inst at $x $y" }
        if {[string match u_vault* $inst]} { lappend partitions [format "%s %.2f%%" $inst [expr {100 * $drop / $volts}]] }
    }
    close $file
    puts [format "IR %s worst %.2f%% (%.1f mV) at %s; partitions: %s" $net [expr {100 * $worst / $volts}] \
        [expr {1000 * $worst}] $where [join $partitions ", "]]
}
