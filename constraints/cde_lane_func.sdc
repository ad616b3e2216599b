source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan shift enable and the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs and checks carry 10% on top of the cells' variation.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# FILL PORT
set fill_ports [get_ports {fill_valid fill_half fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max 472 $fill_ports
set_input_delay {*}$outside -min 0 $fill_ports

# CONTROL PORT
set control_ports [get_ports {ctl_start ctl_slot[*] ctl_passes[*] ctl_step[*] ctl_radius[*]}]
set_input_delay {*}$outside -max 472 $control_ports
set_input_delay {*}$outside -min 0 $control_ports

# RESULT PORT
set result_inputs [get_ports {res_rd_req res_rd_addr[*]}]
set_input_delay {*}$outside -max 472 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs

set result_outputs [get_ports {res_busy res_done res_cost[*] res_rd_valid res_rd_data[*]}]
set_output_delay {*}$outside -max 566 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# RESET AND TEST PORTS
set test_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max 472 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# SCAN PORTS
set_input_delay {*}$outside -max 660 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 660 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
