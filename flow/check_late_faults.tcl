set corners {SS TT FF}
source flow/common.tcl
source flow/corners.tcl

# Each fault is set on the clock tree stage's database and handed to the checks of the later
# stages, so this session ends in an error when a check works.
set fault $::env(FAULT)
load_clocked $out/9_cts.odb
set block [ord::get_db_block]
set db [ord::get_db]
set weak [$db findMaster BUFx2_ASAP7_75t_R]

switch $fault {
    clock_slew {
        # Every leaf buffer of the register tree shrinks to the weakest.
        foreach inst [$block getInsts] {
            if {[string match clkbuf_leaf* [$inst getName]]} { $inst swapMaster $weak }
        }
    }
    port_skew {
        # One register at a port is clocked through four more buffers: the first by name, so
        # that every run breaks the same one.
        set pin [get_pins [lindex [lsort [port_register_pins]] 0]]
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        for {set index 0} {$index < 4} {incr index} {
            set buffer [odb::dbInst_create $block $weak "fault_buffer$index"]
            set next [odb::dbNet_create $block "fault_net$index"]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $next
        }
        $iterm disconnect
        $iterm connect $net
    }
    electrical {
        # A slew limit that every net breaks.
        set_max_transition 10 [current_design]
    }
    default {
        fail "unknown fault $fault"
    }
}
estimate_parasitics -placement
report_corners
check_electrical
set misses [report_clock_tree]
if {[llength $misses]} { fail [join $misses "; "] }
puts "the $fault fault passed the checks"
