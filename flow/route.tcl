set stage_input 4_cts
source flow/routed_setup.tcl
set_wire_rc -clock -layer M5

# LEVEL'S OWN BLOCKAGES
if {[file exists flow/$design/route_blockages.tcl]} {
  source flow/$design/route_blockages.tcl
}

# LEVEL'S OWN CELLS
# A level may add cells before the nets are routed, in a procedure of its
# stage settings.
if {[info procs level_route] ne ""} {
  level_route
  legalize
  global_connect
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_route_congestion.rpt

# ANTENNAS
# The kit's technology file has no antenna rules, so this finds nothing today.
# It stays in the flow so that a rule added to the kit is not passed by.
if {[check_antennas -report_file $reports/5_route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

# TIMING AT GLOBAL ROUTE
global_route -start_incremental
estimate_parasitics -global_routing
if {![info exists repair_design_on_global_routes] || $repair_design_on_global_routes} {
  repair_electrical
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_connect
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
tee -file $reports/5_route_global.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/5_route_global.rpt {report_tns -max -digits 1}
tee -append -file $reports/5_route_global.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports/5_route_global.rpt {report_tns -min -digits 1}

# DETAILED ROUTE
# Options that only the router of the tools folder knows come in through
# ROUTER_OPTIONS.
set router_options [expr {[info exists ::env(ROUTER_OPTIONS)] ? $::env(ROUTER_OPTIONS) : ""}]
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -or_seed $route_seed \
  -output_drc $reports/5_route_drc.rpt \
  {*}$router_options

# SUPPLY PINS
# The top joins the lane's grid on its M5 pins, so every supply pin must be
# there. The top's own pins stand on its grid's pin layer.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(PDN_PIN_LAYER)} {
          error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# STAGE CHECKS
check_supply_pins
check_endpoints

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# REPORTS
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_route_hold.rpt
tee -file $reports/5_route_summary.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/5_route_summary.rpt {report_tns -max -digits 1}
tee -append -file $reports/5_route_summary.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports/5_route_summary.rpt {report_tns -min -digits 1}
tee -append -file $reports/5_route_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout}
tee -append -file $reports/5_route_summary.rpt {report_design_area}

