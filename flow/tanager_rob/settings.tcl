# SYNTHESIS
set top tanager_rob
set units {response_merge staging_fifo response_port tag_return ahb_registers config_sync status_sync reset_control}
set synth_vts {R L}                     ;# first one gives flops, ties and clock buffers
set place_vts {R L SL}
set synth_blackboxes {}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 rob_vault} ;# the 64x64 only for the partition RTL that synthesis parses

# PARTITION VIEWS
# rob_vault is read from the abstract of its placed database, not from the kit. Its Liberty is
# the slow view, as for every other library of the flow.
set abstract_dir build/tanager_rob/abstract
set abstract_lib_name rob_vault_placed
proc macro_lef {name} {
    if {$name eq "rob_vault"} { return $::abstract_dir/rob_vault.lef }
    return $::platform/lef/$name.lef
}
proc macro_lib {name} {
    if {$name eq "rob_vault"} { return $::abstract_dir/${::abstract_lib_name}_SS.lib }
    return $::platform/lib/NLDM/$name.lib
}

# FLOORPLAN
set core_margin 1.296                   ;# on the 0.432 um grid of M5 tracks and sites
set partition_channel 4.32
set partition_gap 1.08                  ;# from the partitions' top edge to the band's first row
set band_height 45.36                   ;# 168 rows; 42.12 overflowed M6 across the staging macros
set macro_halo {1.08 1.08}              ;# x y
set staging_master fakeregfile_128x64
set staging_channel 8.1                 ;# between the pins of a facing pair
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
set upper_pitch 10.8                    ;# M7 straps
set mesh_pitch 21.6                     ;# M8 and M9

# SCAN
set scan_chains {core_clk {48 79} fabric_clk {80 80}}
set scan_max_flops 500
set scan_band 4.32
set scan_async_ports {core_rst_n fabric_rst_n}

# PLACEMENT AND REPAIR
set place_density 0.55
set setup_margin 0
