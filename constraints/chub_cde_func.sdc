source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Functional mode holds the scan shift enable and the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their arcs and checks carry 10% on top of the
# cells' variation.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# CAPTURE PORT
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$outside -max 615 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs

set_output_delay {*}$outside -max 615 [get_ports cap_ready]
set_output_delay {*}$outside -min 0 [get_ports cap_ready]

# HAND-OFF PORT
set_input_delay {*}$outside -max 380 [get_ports ho_ready]
set_input_delay {*}$outside -min 0 [get_ports ho_ready]

set handoff_outputs [get_ports {ho_valid ho_data[*]}]
set_output_delay {*}$outside -max 380 $handoff_outputs
set_output_delay {*}$outside -min 0 $handoff_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -max 5000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# REGISTER CROSSING
# Request, acknowledge, reset copies and held fields cross between the asynchronous clocks through
# two-flop synchronizers. Each path is bounded to one clk period, so that the held fields settle before
# the synchronized request is seen, and hold is not checked across the crossing.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asynchronous and reach only the first stage of their reset synchronizer and the bypass
# select of their distribution register in this mode. Each is given a zero input delay on its own clock so
# that the path has a start, is bounded to one clk period and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# TEST PORTS
# Scan chain 0 holds the reg_clk flops, so its ports are timed on reg_clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 1} {$chain < 36} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en $clk_scan_inputs]]
set_input_delay {*}$outside -max 472 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max 472 [get_ports $clk_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_outputs]

set_input_delay {*}$register_side -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_side -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[0]}]
