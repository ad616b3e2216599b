source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/2_pdn.odb
read_sdc_strict $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
# A quick wire-length placement gives the flop locations for chain order.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_place

# STAGE CHECKS
check_macros
check_supply_pins
check_endpoints

# SLOW CORNER
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
tee -file $reports/3_place_summary.rpt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}

# CONGESTION
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
