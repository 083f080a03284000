# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Shift holds scan_en high through the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# High test_mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports rec_ready]
set_load 15 [get_ports {pld_ready swp_valid swp_data[*] prd_valid prd_data[*]}]
set_load 10 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so its arcs carry 10% either way and its setup and hold checks grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, west edge
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional streams, held by the tester
set_input_delay {*}$outside -max 2000 [get_ports {rec_valid rec_data[*] pld_valid pld_data[*] swp_ready prd_ready}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*] pld_valid pld_data[*] swp_ready prd_ready}]
set_output_delay {*}$outside -max 2000 [get_ports {rec_ready pld_ready swp_valid swp_data[*] prd_valid prd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rec_ready pld_ready swp_valid swp_data[*] prd_valid prd_data[*]}]

# RESET
# rst_n stays asynchronous at the pin in test too, so it keeps a one-period bound and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# Hold on rst_n is not checked for the same reason.
set_false_path -hold -from [get_ports rst_n]
