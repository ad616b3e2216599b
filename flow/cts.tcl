source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/checks.tcl
source flow/corners.tcl
source flow/$design/cts.tcl

# TECHNOLOGY AND CELLS
read_physical_views

# CORNERS
# Setup is repaired at SS and hold at FF in the same session. The lane has no
# generated clock, so the two corners do not mix latencies.
read_corner_libraries {SS FF}
read_db $build_dir/3_place.odb

# CONSTRAINTS
# The layout's copy of the functional constraints leaves scan_en free
# (write_layout_sdc in config.tcl).
set layout_sdc $build_dir/4_cts.sdc
write_layout_sdc $::env(SDC) $layout_sdc
read_sdc_strict $layout_sdc

# WIRE MODEL
# The platform estimates clock wires at 51 ohm/um. Their trunks are routed on
# M4 and M5, so they are estimated as M5, which has 19 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# The two smaller delay cells are freed for hold repair. The larger two give
# edges of over 400 ps at SS, past the library's 320 ps limit.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the clock net here and
# hung on the register tree once it stands. Hardened blocks stay on the net,
# so that the tree is balanced to the insertion delay of their views. A
# register file has a read and a write clock pin, and each pin keeps the net
# it came from, which may be a clock gate's output. A memory with a clock gate
# of its own keeps it: the gate's clock pin is taken off instead, and the gate
# later stands in for the memory's leaf buffer.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(BLOCKS)} {
    foreach name {clk rclk wclk} {
      set pin [$inst findITerm $name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
          && [llength [$net getITerms]] == 2} {
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend memory_clocks [list $gate_clock [[$gate_clock getNet] getName] $pin]
        $gate_clock disconnect
      } else {
        lappend memory_clocks [list $pin [$net getName] $pin]
        $pin disconnect
      }
    }
  }
}

# CLOCK TREE
set clock_tree_options [expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew \
  -max_skew $clock_max_skew \
  {*}$clock_tree_options

# MEMORIES ON THE REGISTER TREE
# Each memory clock pin gets a leaf buffer of its own beside it. The buffer
# hangs on the parent of the nearest leaf that grows from the pin's own net,
# so the memory is clocked at the level of the flops around it and stays
# behind its clock gate. A shared leaf would carry the memory's pin load over
# 50 um of wire and reach it with a slow edge. A memory's own clock gate takes
# the leaf buffer's place and moves beside the memory's pin, at four times
# the RTL's drive, as the floorplan takes it (again here, for a netlist that
# reached the placed database by a netlist update). A memory that the level
# lists in buffered_memory_gates
# keeps a leaf buffer behind its gate, for a level that sizes that buffer.
proc grows_from {net root} {
  if {$net eq $root} {
    return 1
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return 0
  }
  set input [[$output getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  return [grows_from [$input getNet] $root]
}

set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]] == 0 && [lsearch -exact $leaf_nets $net] < 0} {
      lappend leaf_nets $net
    }
  }
}
puts "clock leaves: [llength $leaf_nets]"

set buffered_memory_gates [expr {[info exists buffered_memory_gates] ? $buffered_memory_gates : {}}]
set count 0
foreach memory_clock $memory_clocks {
  lassign $memory_clock pin root_name memory_pin
  set root [$block findNet $root_name]
  lassign [$memory_pin getAvgXY] found pin_x pin_y
  set best {}
  foreach net $leaf_nets {
    if {$net eq $root || ![grows_from $net $root]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq {}} {
    error "no clock leaf grows from $root_name for [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"
  }
  set leaf_driver [lindex $best 1]
  set parent [[$leaf_driver findITerm A] getNet]
  if {$pin ne $memory_pin} {
    set gate [$pin getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    $pin connect $parent
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    puts "memory clock: [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName] behind [$gate getName] from [$parent getName]"
    if {[[$memory_pin getInst] getName] ni $buffered_memory_gates} {
      continue
    }
    set parent [$memory_pin getNet]
    $memory_pin disconnect
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $memory_pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "memory clock: [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName] on clkbuf_memory_$count from [$parent getName]"
  incr count
}

# LEVEL'S OWN CLOCK PINS
# A level with hardened blocks balances their clock pins against its own
# registers here, once the memories hang on the tree.
if {[file exists flow/$design/clock_balance.tcl]} {
  source flow/$design/clock_balance.tcl
}
legalize

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_electrical
legalize

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Some hold cells break slew limits on long nets, and their resizing takes
# back part of the padding, so hold is repaired once more.
repair_electrical
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose
global_connect

# REPORTS
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
tee -file $reports/4_cts_summary.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_tns -max -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_tns -min -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_clock_skew -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_clock_skew -hold -digits 1}
tee -append -file $reports/4_cts_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout}
tee -append -file $reports/4_cts_summary.rpt {report_design_area}

# STAGE CHECKS
check_supply_pins
check_endpoints

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
