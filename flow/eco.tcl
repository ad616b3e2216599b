# A second round reads the first round's database and writes its own.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
set repair_options [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : ""}]
set stage_input $eco_input
source flow/routed_setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# CUT RESISTANCE
# A level that names cut resistances keeps them in the database, for the final
# stage's own extraction. The timing of this stage reads OpenROAD's
# extraction, which sets them for every level (extract_wires).
if {[info exists cut_resistances]} {
  dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# EXTRACTED TIMING
extract_wires ${eco_output}_before
tee -file $reports/${eco_output}_before.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/${eco_output}_before.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports/${eco_output}_before.rpt {report_check_types -max_slew -max_capacitance -violators}
set before [read [open $reports/${eco_output}_before.rpt]]
regexp {worst slack max (\S+)} $before -> setup_slack
regexp {worst slack min (\S+)} $before -> hold_slack
set limit_faults [regexp -all {VIOLATED} $before]
puts "eco: setup $setup_slack, hold $hold_slack, $limit_faults slew and load faults"

# INPUTS WITHOUT A BUFFER
# Placement buffers every input but test_mode, and a repair keeps them.
set bare_inputs [find_bare_inputs]
puts "eco: [llength $bare_inputs] inputs without a buffer"

# CHANGED NETS
# A net whose pins changed or moved keeps its old wires unless they are
# removed. The cells and nets are noted before a repair, and afterwards each
# changed net loses its wires and is routed anew within the new guides.
proc note_layout {} {
  global placed wiring
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set wiring {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set wiring [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

proc route_changed_nets {} {
  global placed wiring route_bottom_layer route_top_layer route_seed reports eco_output
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $wiring [$net getName]] || [dict get $wiring [$net getName]] ne $pins} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # Options that only the router of the tools folder knows come in through
  # ROUTER_OPTIONS.
  set router_options [expr {[info exists ::env(ROUTER_OPTIONS)] ? $::env(ROUTER_OPTIONS) : ""}]
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -or_seed $route_seed \
    -output_drc $reports/${eco_output}_drc.rpt \
    {*}$router_options
}

# Slew and load faults on the extracted wires of the database as it stands.
proc count_limit_faults {name} {
  global reports
  extract_wires $name
  tee -file $reports/$name.rpt {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} [read [open $reports/$name.rpt]]]
}

# A level may repair setup below a floor of its own and to a margin of its
# own here. The rounds on the routed wires below still stop at zero.
set setup_floor [expr {[info exists eco_setup_floor] ? $eco_setup_floor : 0}]
if {[info exists eco_setup_margin]} {
  set setup_margin $eco_setup_margin
}
set timing_faults [expr {$setup_slack < $setup_floor || $hold_slack < 0 || $limit_faults > 0}]
# The top's own ECO steps (reset delay cells, capture port) run in every build.
if {$timing_faults || [llength $bare_inputs] > 0 || [info procs level_eco] ne ""} {
  note_layout

  # REPAIR
  # A level may change its own cells first, in a procedure of its stage
  # settings that can also take ports off the list of bare inputs.
  global_route -start_incremental
  if {[info procs level_eco] ne ""} {
    level_eco
  }

  # PORT BUFFERS
  # Inputs still bare here (the lane's test_mode, which placement leaves)
  # get their buffers ahead of the repair, so that it times them.
  # A level's own steps may take padding out, so the repair then runs
  # whatever the timing read before them.
  buffer_inputs {}
  if {$timing_faults || [info procs level_eco] ne ""} {
    repair_electrical
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin
  }

  # POWER RECOVERY
  # A level may give the setup slack above a margin of its own back for
  # power, on the extracted wires: cells on paths with more slack are sized
  # down. Sizing alone is allowed, since the repair's last step, which also
  # swaps threshold flavours and sizes every cell at once, took the lane to
  # 18.1 ps against a margin of 20 and was taken back whole. The repair takes
  # itself back where the worst path ends under the margin; only a recovery
  # that changed cells has hold repaired again after it.
  if {[info exists eco_power_margin]} {
    set area_before [rsz::design_area]
    repair_timing -recover_power 100 -setup_margin $eco_power_margin -sequence size
    set area_after [rsz::design_area]
    puts [format "eco: power recovery above %s ps took the design area from %.2f to %.2f um2" \
      $eco_power_margin [expr {$area_before * 1e12}] [expr {$area_after * 1e12}]]
    if {$area_after != $area_before} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  legalize
  global_connect
  route_changed_nets

  # ELECTRICAL REPAIR ON THE NEW WIRES
  # Nets that the repair or the port buffers made have no extracted wires
  # while they are repaired, so a port buffer can be left driving a long net.
  # Once they are routed, slew and load are read again, and any fault gets
  # one electrical repair alone, whose nets are routed in turn.
  set faults [count_limit_faults ${eco_output}_routed]
  puts "eco: $faults slew and load faults once routed"
  if {$faults > 0} {
    note_layout
    global_route -start_incremental
    repair_electrical
    legalize
    global_connect
    route_changed_nets
  }
}

# TIMING ROUNDS ON THE ROUTED WIRES
# A repair on nets without wires can leave setup or hold short once they are
# routed: one top went from -7.4 ps into the ECO to -24.7 ps out of it. While
# either is short, timing is repaired again on the extracted wires, without
# the electrical repair, and the changed nets are routed, for at most three
# rounds.
proc worst_slacks {name} {
  global reports
  extract_wires $name
  tee -file $reports/$name.rpt {report_worst_slack -max -digits 1}
  tee -append -file $reports/$name.rpt {report_worst_slack -min -digits 1}
  set text [read [open $reports/$name.rpt]]
  regexp {worst slack max (\S+)} $text -> setup
  regexp {worst slack min (\S+)} $text -> hold
  return [list $setup $hold]
}
for {set round 1} {$round <= 3} {incr round} {
  lassign [worst_slacks ${eco_output}_round$round] setup_slack hold_slack
  puts "eco: round $round starts at setup $setup_slack, hold $hold_slack"
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
  note_layout
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin {*}$repair_options
  repair_timing -hold -hold_margin $hold_margin
  legalize
  global_connect
  route_changed_nets
}

# STAGE CHECKS
check_supply_pins
check_endpoints

write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def

# REPORTS
extract_wires $eco_output
set endpoint_report $reports/${eco_output}_endpoints.rpt
source flow/report_endpoints.tcl
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${eco_output}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${eco_output}_hold.rpt
tee -file $reports/${eco_output}_summary.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/${eco_output}_summary.rpt {report_tns -max -digits 1}
tee -append -file $reports/${eco_output}_summary.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports/${eco_output}_summary.rpt {report_tns -min -digits 1}
tee -append -file $reports/${eco_output}_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout}
tee -append -file $reports/${eco_output}_summary.rpt {report_design_area}
