# SYNTHESIS
set top rob_vault
set units {slot_state slot_allocator header_table completion_writer payload_store order_lists retire_arbiter readout}
set synth_vts {R L}                     ;# first one gives flops, ties and clock buffers
set place_vts {R L SL}
set synth_blackboxes {}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# FLOORPLAN
set core_utilization 0.56
set aspect_ratio 0.5                    ;# height over width
set core_margin 1.08
set macro_halo {1.08 1.08}              ;# x y
set payload_master fakeregfile_128x64
set header_master fakeregfile_64x64
set bank_channel 8.0
set header_channel 7.5
set back_gap 0.54

# Bank and lane of a payload macro, taken from its instance path.
set lane_regexp {bank\D*(\d+).*lane\D*(\d+)}

# PINS
set pin_layer M5
set bottom_pins {^vault_}
set bottom_center_pins {^vault_(ready|alloc_|credit|cpl_valid|cpl_slot|cpl_flit)}
set bottom_center_width 40.0
set top_pin_pitch 0.24
set clock_port core_clk

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# POWER
set strap_pitch 5.4
set strap_offset 0.3                    ;# M5, from the core's left edge
set strap_width 0.12
set strap_spacing 0.072

# SCAN
set scan_chains {core_clk {0 11}}       ;# clock port, first and last chain
set scan_max_flops 500
set scan_band 5.4                       ;# height of one pass of a chain
set scan_async_ports {}

# PLACEMENT AND REPAIR
set place_density 0.62
set setup_margin 0
