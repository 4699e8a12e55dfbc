# SYNTHESIS
set top tanager_rob
set units {response_merge staging_fifo response_port tag_return ahb_registers config_sync status_sync reset_control}
set synth_vts {R L}                     ;# first one gives flops, ties and clock buffers
set place_vts {R L SL}
set synth_blackboxes {}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 rob_vault} ;# the 64x64 only for the partition RTL that synthesis parses

# PARTITION VIEWS
# rob_vault is read from the LEF and the Liberty of each corner in the folder that make names in
# VAULT_VIEWS: the abstract of its unrouted database until its routed views exist.
set vault_views [expr {[info exists ::env(VAULT_VIEWS)] ? $::env(VAULT_VIEWS) : "build/tanager_rob/abstract"}]
proc macro_lef {name} {
    if {$name eq "rob_vault"} { return $::vault_views/rob_vault.lef }
    return $::platform/lef/$name.lef
}

# common.tcl reads the macros inside its loop over the corners, whose variable names the corner
# being read. A session of one corner, and synthesis, take the slow view.
proc macro_lib {name} {
    if {$name ne "rob_vault"} { return $::platform/lib/NLDM/$name.lib }
    set corner SS
    if {[info exists ::corners] && [llength $::corners] > 1} {
        if {![info exists ::corner] || $::corner ni $::corners} { error "no corner named for the rob_vault view" }
        set corner $::corner
    } elseif {[info exists ::corners]} {
        set corner $::corners
    }
    return $::vault_views/rob_vault_$corner.lib
}

# FLOORPLAN
set core_margin 1.296                   ;# on the 0.432 um grid of M5 tracks and sites
set partition_channel 4.32
set partition_gap 1.08                  ;# from the partitions' top edge to the band's first row
set band_height 64.8                    ;# 240 rows; 45.36 and 54.0 overflowed M2, M4 and M6 around the staging macros
set macro_halo {1.08 1.08}              ;# x y
set staging_master fakeregfile_128x64
set staging_channel 10.8                ;# between the pins of a facing pair
set staging_gap 0.54                    ;# between the backs of the two pairs

# Column of a staging macro, taken from its instance path.
set staging_regexp {bank\D*(\d+)}

# PINS
set pin_layer M5
set pin_pitch 0.24
set clock_port core_clk

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# POWER
set strap_pitch 5.4
set strap_offset 0.3                    ;# M5, from the core's left edge
set strap_width 0.12
set strap_spacing 0.072
set upper_width 0.544                   ;# M7, the widest the kit allows
set upper_spacing 0.1
set upper_pitch 1.62                    ;# leaves four M7 tracks a pair for signals
set upper_offset 0.5
set m8_width 1.8                        ;# under the deck's 2.0 um limit
set m8_spacing 1.0                      ;# the deck's spacing from 1.0 um wide
set m8_pitch 5.6
set m8_offset 1.0
set m9_width 1.8
set m9_spacing 1.0
set m9_pitch 5.6
set m9_offset 1.0

# SCAN
set scan_chains {core_clk {48 87} fabric_clk {88 88}}
set scan_max_flops 500
set scan_band 4.32
set scan_async_ports {core_rst_n fabric_rst_n}

# PLACEMENT AND REPAIR
set place_density 0.55
set setup_margin 0

# BUMPS
set bump_pitch 50.0                     ;# um, each rail
set bump_pad 16.0
set bump_offset 12.5                    ;# um, VDD column from the die's centre along x
set bump_points {-7.0 -3.5 0.0 3.5 7.0} ;# along the strap, from the pad's centre

# CLOCK TREE
set hold_margin 8                       ;# ps, at the tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set clock_sink_cluster {16 20}          ;# registers a leaf buffer, diameter in um
set clock_leaf_span 40.0                ;# um, width plus height of one leaf buffer's registers
set clock_gate_cluster {10 20}          ;# the same for the clock gates
set clock_gate_cell ICGx4_ASAP7_75t_R
set clock_gate_span 20.0                ;# um, width plus height of one gate's registers
set clock_gate_fanout 20                ;# registers on one gate; 32 gave 73 ps of slew at TT
set gate_balance_cell BUFx2_ASAP7_75t_L ;# BUFx4 steps of 24 ps at SS left the gated registers 11 ps early
set gate_tolerance 5.0                  ;# ps, gated registers against ungated, at SS and FF
set early_cell BUFx2_ASAP7_75t_L
set early_step 17.0                     ;# ps at SS, one early_cell in the tree
set early_limit 20.0                    ;# ps before the mean at SS, beyond which a branch is padded
set port_margin 12.0                    ;# ps before the mean at SS, beyond which a port register's branch is padded
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_level 2                 ;# above the leaf buffers
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeat 80.0                   ;# um, longest trunk wire between buffers
set trunk_delay_cell BUFx2_ASAP7_75t_L
set trunk_tolerance 5.0                 ;# ps, partitions against the top, at SS and FF
set clock_slew_limit 60                 ;# ps at registers, TT
set port_skew_limit 30                  ;# ps from the mean, at every corner

# ROUTING STAGES
set route_adjustment 0.2                ;# M2 to M7, global route
set slew_margin 35                      ;# %, repair at global route, for nets that routing lengthens:
                                        ;# on tanager_rob-route-10, pins routed over 200 ps had up to
                                        ;# 1.56 times (90th percentile 1.36) their global-route slew
set cap_margin 20                       ;# %, the same for load
set route_hold_margin 15                ;# ps, repair at global route, over the 5 ps that routes of it differ by
set route_threads 8                     ;# detailed route, when the machine has room
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# DROP ESTIMATE
set partition_power 62.1e-3             ;# W, rob_vault at TT on the workload (rob_vault-final-1)
set macro_power 1.5e-3                  ;# W, each staging macro, an estimate
