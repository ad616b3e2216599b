source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Scan shift holds the shift enable and test mode high, which opens every clock gate and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -max 5000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# REGISTER CROSSING
# The tester drives the two clocks apart in shift as well. Paths between them, the reset inputs that the
# bypassed synchronizers pass to the other domain among them, only have to settle within one shift
# period, and hold is not checked across the crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESET PORTS
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_side -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports reg_rst_n]

# TEST PORTS
# Scan chain 0 holds the reg_clk flops, so its ports are timed on reg_clk; every other chain's are timed
# on clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 1} {$chain < 36} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$register_side -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_side -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[0]}]

# OTHER PORTS
set other_inputs [get_ports [concat cap_valid {cap_data[*]} ho_ready test_mode scan_en $clk_scan_inputs]]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

set other_outputs [get_ports [concat cap_ready ho_valid {ho_data[*]} $clk_scan_outputs]]
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
