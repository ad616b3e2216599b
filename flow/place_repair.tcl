# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# PORT BUFFERS
# They go in after the electrical repair, so that each drives the first
# repair buffer of a long net rather than the whole net: a BUFx2 put in
# before it drove the top's scan inputs over 250 um to the far lanes and
# missed setup by 40 ps. test_mode is held by case analysis in every mode,
# so no timing sees its buffers. The top buffers it in groups before
# routing, and the lane's ECO stage gives it a port buffer.
buffer_inputs {test_mode}

# LEGALIZATION
# Legalization can push logic into the soft blockages over the lane channels,
# which are kept for repeaters. Each such cell is moved to the nearest point
# of a row outside the channels and legalized again. A cell that lands in a
# fence joins it, or legalizing would push it back into the channel, and the
# pass is repeated while any cell is left.
proc clear_channels {} {
  set block [ord::get_db_block]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [$blockage getBBox]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channels {
      if {[$box yMin] >= [$channel yMax] || [$box yMax] <= [$channel yMin]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece from to
        if {$from < [$channel xMin]} {
          lappend cut [list $from [expr {min($to, [$channel xMin])}]]
        }
        if {$to > [$channel xMax]} {
          lappend cut [list [expr {max($from, [$channel xMax])}] $to]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list [$box yMin] {*}$piece]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach channel $channels {
      if {$x >= [$channel xMin] && $x < [$channel xMax] && $y >= [$channel yMin] && $y < [$channel yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set best {}
    foreach span $spans {
      lassign $span row_y from to
      set to [expr {$to - [$master getWidth]}]
      if {$to < $from} {
        continue
      }
      set target_x [expr {min(max($x, $from), $to)}]
      set distance [expr {abs($target_x - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $target_x $row_y]
      }
    }
    lassign $best distance target_x target_y
    $inst setLocation $target_x $target_y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$target_x >= [$box xMin] && $target_x < [$box xMax]
            && $target_y >= [$box yMin] && $target_y < [$box yMax] && [$inst getGroup] eq "NULL"} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
    incr moved
  }
  puts "channels: $moved cells moved out"
  if {$moved > 0} {
    legalize
  }
  return $moved
}

legalize
for {set pass 0} {$pass < 5 && [clear_channels] > 0} {incr pass} {}

# SETUP REPAIR
# Wires across the west region already miss the clock before the tree is
# built, so setup is repaired here on the legal placement and legalized again.
repair_timing -setup -repair_tns 100
legalize
for {set pass 0} {$pass < 5 && [clear_channels] > 0} {incr pass} {}
optimize_mirroring
check_placement -verbose

# SLOW CORNER
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
tee -file $reports/3_place_summary.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/3_place_summary.rpt {report_tns -digits 1}
tee -append -file $reports/3_place_summary.rpt {report_design_area}

# CONGESTION
# The global route is only read for its overflow. The stage keeps the placed
# database without it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt

# STAGE CHECKS
# The database is written only once the checks pass, so that a failed stage
# leaves nothing for the next one to build on.
check_macros
check_supply_pins
check_endpoints

write_stage 3_place
