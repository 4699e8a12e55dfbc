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

# Each group's max and min delay in ps, from the one rebudget on flat timing, which leaves
# the partition half of each group's flat slack and the top the other half (Port budget
# record, New budgets).
set budgets {
    vault_inputs    6729  -26 {vault_alloc_valid vault_alloc_header[*] vault_cpl_*} {}
    vault_outputs   6858  -21 {}                                                   {vault_ready vault_alloc_slot[*] vault_credit vault_credit_link[*]}
    out_bus         5200  -15 {out_credit}                                         {out_valid out_first out_last out_header[*] out_data[*]}
    tag_credit      5018   -7 {tag_credit[*]}                                      {}
    config          5108    8 {cfg_valid cfg_ordered[*]}                           {stat_*}
    reset           5113   65 {core_rst_n}                                         {}
    scan            6875    2 {test_mode scan_en scan_in[*]}                       {scan_out[*]}
}
foreach {group max min inputs outputs} $budgets {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $max [get_ports $inputs]
        set_input_delay {*}$outside -min $min [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max [get_ports $outputs]
        set_output_delay {*}$outside -min $min [get_ports $outputs]
    }
}
