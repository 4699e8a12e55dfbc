set_units -time ps -capacitance fF

# CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift: every scan flop takes its scan input and the clock gates are held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Top edge: the partition keeps 40% of the period, the top's bus the rest.
set top_inputs [get_ports {core_rst_n test_mode scan_en scan_in[*] out_credit tag_credit[*] cfg_valid cfg_ordered[*]}]
set top_outputs [get_ports {scan_out[*] out_valid out_first out_last out_header[*] out_data[*] stat_*}]
set top_budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Vault edge: the top's 470 ps, widened by the 30 ps that the partition's registers may be
# clocked after the top's mean at any of the four positions.
set vault_inputs [get_ports {vault_alloc_valid vault_alloc_header[*] vault_cpl_*}]
set vault_outputs [get_ports {vault_ready vault_alloc_slot[*] vault_credit vault_credit_link[*]}]
set_input_delay {*}$outside -max 470 $vault_inputs
set_input_delay {*}$outside -min -30 $vault_inputs
set_output_delay {*}$outside -max 500 $vault_outputs
set_output_delay {*}$outside -min 0 $vault_outputs
