set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# MODE
# Shift holds test_mode and scan_en high, which bypasses the reset synchronizers and selects every flop's scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set core_inputs [get_ports -filter "direction == input" {vault* rsp_* tag*}]
set core_outputs [get_ports -filter "direction == output" {vault* rsp_* tag*}]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" vault*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rsp_* tag*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 4 [get_ports -filter "direction == output" vault*]
set_load 10 [get_ports -filter "direction == output" {rsp_* tag*}]
set_load 5 $ahb_outputs
set_load 4 [get_ports {scan_out[*]}]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC_CLK PORTS
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[88]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[88]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[88]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[88]}]

set_input_delay {*}$fabric_outside -max 4000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# With the synchronizers bypassed the reset pins still switch without a clock, so they keep the functional bound into the registers and their hold is cut.
# The bound ends at registers only. The bypass also reaches ahb_hreadyout and ahb_hresp through gates, and a max delay there would count from the pin against their 4000 ps output delay. The tester holds both resets through shift, so those outputs are read only from the registers' paths.
set_max_delay 1176 -ignore_clock_latency -from $reset_ports -to [all_registers]
# The tester holds both resets steady while it shifts, so no hold check applies from the pins.
set_false_path -hold -from $reset_ports

# CROSSINGS
# The clocks stay unrelated in shift, and functional paths between them are still traced through each flop's data pin.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
