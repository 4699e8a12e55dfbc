source flow/common.tcl

# Each fault is set on the placed design and handed to the flow check that must refuse it, so
# this session ends in an error when the check works.
set fault $::env(FAULT)
set bad $out/bad
file mkdir $bad
read_db $out/8_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros {} {
    lmap inst [$::block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }
}

proc write_sdc_variant {name script} {
    set file [open constraints/$::level.func.sdc]
    set text [read $file]
    close $file
    set file [open $::bad/$name.sdc w]
    puts $file [apply [list {text} $script] $text]
    close $file
    return $::bad/$name.sdc
}

switch $fault {
    sdc_name {
        read_constraints [write_sdc_variant $fault {
            string map {stat_* stats_*} $text
        }]
    }
    unconstrained {
        read_constraints [write_sdc_variant $fault {
            regsub -all -line {^\s*vault_outputs\s.*$} $text {}
        }]
        check_constrained
    }
    macro_overlap {
        set inst [lindex [macros] 0]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round(80 * $site_width * $dbu)}] $y
        check_macros
    }
    macro_outside {
        set inst [lindex [macros] 0]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + round(2 * $m4_pitch * $dbu)}]
        check_macros
    }
    supply_pin {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            [$inst findITerm VDD] disconnect
            break
        }
        check_supplies
    }
    supply_grid {
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { odb::dbSBox_destroy $box }
            }
        }
        check_grid
    }
    default {
        fail "unknown fault $fault"
    }
}
puts "the $fault fault passed the flow's checks"
