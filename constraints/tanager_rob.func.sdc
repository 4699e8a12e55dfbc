set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# Functional operation holds both test inputs low, which selects the synchronized resets and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging macros have a typical view only, so their arcs carry twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk fabric_clk}]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set vault_inputs [get_ports -filter "direction == input" vault*]
set vault_outputs [get_ports -filter "direction == output" vault*]
set link_inputs [get_ports -filter "direction == input" {rsp_* tag*}]
set link_outputs [get_ports -filter "direction == output" {rsp_* tag*}]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 88} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $vault_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 4 $vault_outputs
set_load 10 $link_outputs
set_load 5 $ahb_outputs
set_load 4 [get_ports {scan_out[*]}]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 470 $vault_inputs
set_input_delay {*}$core_outside -min 0 $vault_inputs
set_output_delay {*}$core_outside -max 470 $vault_outputs
set_output_delay {*}$core_outside -min 0 $vault_outputs

set_input_delay {*}$core_outside -max 588 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 588 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

set_input_delay {*}$core_outside -max 588 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 588 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# The test inputs are held by case analysis here and count only where the flow frees scan_en.
set_input_delay {*}$core_outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# FABRIC_CLK PORTS
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[88]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[88]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[88]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[88]}]

# RESETS
# Both resets are asserted without a clock and released through reset_sync, so they are bounded like a crossing into the registers and their hold is cut.
# The bound ends at registers only. Assertion also reaches ahb_hreadyout and ahb_hresp through the synchronizer's clear arc, and a max delay there would count from the pin against their 1250 ps output delay. The master is reset by fabric_rst_n too, so it samples neither output during assertion.
set_max_delay 1176 -ignore_clock_latency -from $reset_ports -to [all_registers]
# Release comes at any time against the clock, and the second synchronizer stage takes the metastability, so removal from the pin is not checked.
set_false_path -hold -from $reset_ports

# CROSSINGS
# The clocks are asynchronous and meet only in config_sync, status_sync and the reset status synchronizers.
# Each way is bounded to one core period without clock latency, so a handshake's data settles before its request is sampled.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
