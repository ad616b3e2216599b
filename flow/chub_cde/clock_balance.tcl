# LONG LEAVES
# The tree builder puts the scoring unit's leaf buffers in the horizontal
# channel, where its trunk arrives, up to 90 um from their registers in the
# east strip. Those leaves gave register clock edges of 87 ps at TT at
# sign-off, against 60 allowed. A leaf buffer more than 20 um from its
# registers' centre is moved there, so that its parent net, which drives a
# few buffer inputs, carries the distance. A leaf whose registers span more
# than 40 um is also cut by height into parts of at most 30 um, each with a
# copy of the leaf buffer at its centre on the same parent net.
set leaf_span [expr {40 * [$block getDefUnits]}]
set part_span [expr {30 * [$block getDefUnits]}]
set leaf_reach [expr {20 * [$block getDefUnits]}]
set split_count 0
set moved_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $x $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set ys [lmap sink $sinks {lindex $sink 0}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set span [expr {max([lindex $ys end] - [lindex $ys 0], [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  if {$span <= $leaf_span} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_reach} {
      [$driver getInst] setLocation $x $y
      incr moved_count
    }
    continue
  }
  set parts {}
  set part {}
  foreach sink $sinks {
    if {[llength $part] > 0 && [lindex $sink 0] - [lindex $part 0 0] > $part_span} {
      lappend parts $part
      set part {}
    }
    lappend part $sink
  }
  lappend parts $part
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set index 0
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]))}]
    if {$index == 0} {
      $leaf_buffer setLocation $x $y
    } else {
      set name [$leaf_buffer getName]_part$index
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      set part_net [odb::dbNet_create $block [$net getName]_part$index]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr index
  }
  incr split_count
  puts [format "long leaf: %s over %.1f um cut into %d parts" [$net getName] \
    [expr {$span / double([$block getDefUnits])}] [llength $parts]]
}
puts "long leaves: $split_count cut, $moved_count leaf buffers moved to their registers"
legalize

# TIMED TREE
set ::clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [dict create SS [mean_clock_arrival clk SS] FF [mean_clock_arrival clk FF]]

# Arrival of the rising clock edge at a pin, midway between early and late,
# as the port budgets count it.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# LANE INSERTION DELAY
# A lane's registers are clocked the insertion delay of its view after its
# clock pin, which the view gives for the pin's edge rate. The midway of the
# shortest and longest path at a 20 ps edge is taken.
proc lane_insertion {corner} {
  set view [open [string map [list CORNER $corner] [lindex $::env(BLOCK_LIBS) 0]]]
  set text [read $view]
  close $view
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
    regexp $pattern $text -> row
    lappend values [lindex [split $row ,] 3]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}
set insertion [lane_insertion SS]

# LANE CLOCK PINS
# The tree reaches the lanes' clock pins, in the horizontal channel, through a
# short trunk, so their registers come early against the top's. Each pin gets
# buffers beside it, one at a time, until its registers are within half a
# buffer of the top's mean arrival at SS.
set lane_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set pin [$lane findITerm clk]
  lassign [$pin getAvgXY] found x y
  for {set stage 0} {$stage < 4} {incr stage} {
    set gap [expr {[dict get $register_mean SS] - [clock_arrival [pin_name $pin] SS] - $insertion}]
    if {$gap < 12} {
      break
    }
    set name [$lane getName]_clock_$stage
    set buffer [odb::dbInst_create $block $lane_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  puts [format "lane clock: %s with %d buffers, registers %.1f ps from the top's mean at SS" \
    [$lane getName] $stage [expr {[clock_arrival [pin_name $pin] SS] + $insertion - [dict get $register_mean SS]}]]
}

# CAPTURE MEMORY CLOCK
# The capture buffer takes cap_data straight from the port with a zero
# minimum input delay, so its clock is moved up the tree, one net at a time,
# and each net is tried with each size of the memory's own buffer, in both
# flavours. Each is scored by the capture paths' worst setup slack at SS and
# hold slack at FF, with the port buffers that the ECO stage adds counted in
# (about 25 ps at SS and 10 ps at FF). A hold shortfall is padded with delay
# cells, which cost about 2.5 times their FF delay at SS, so it is charged
# that much against setup. Hold keeps 15 ps in hand for the routed wires and
# for the constraints' reference register, which can change as the repairs
# resize the tree. The ECO stage sizes the buffer again on extracted wires.
# Where the memory's clock gate stands ahead of the buffer, the gate is what
# moves up the tree.
set port_buffer_slow 25.0
set port_buffer_fast 10.0
set hold_guard 15.0
set capture_clock [[$block findInst u_capture.u_buffer.u_macro] findITerm clk]
set capture_buffer [[[$capture_clock getNet] getFirstOutput] getInst]
set capture_masters {}
foreach size {x4 x6f x8 x12f} {
  foreach flavour {L R} {
    lappend capture_masters [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$flavour]
  }
}
set capture_input [$capture_buffer findITerm A]
set gate_output [[$capture_input getNet] getFirstOutput]
if {$gate_output ne "NULL" && [string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
  set capture_input [[$gate_output getInst] findITerm CLK]
}
set candidates {}
set net [$capture_input getNet]
while {$net ne "NULL"} {
  $capture_input disconnect
  $capture_input connect $net
  foreach master $capture_masters {
    $capture_buffer swapMaster $master
    estimate_parasitics -placement
    set setup [get_property [lindex [find_timing_paths -from [get_ports {cap_data[*]}] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports {cap_data[*]}] -path_delay min] 0] slack]
    set setup [expr {$setup - $port_buffer_slow}]
    set hold [expr {$hold + $port_buffer_fast}]
    set score [expr {$setup - 2.5 * max(0.0, $hold_guard - $hold)}]
    lappend candidates [list $score $net $master $setup $hold]
    puts [format "capture clock candidate: %s with %s, setup %.1f ps at SS, hold %.1f ps at FF" \
      [$net getName] [$master getName] $setup $hold]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] score net master setup hold
$capture_input disconnect
$capture_input connect $net
$capture_buffer swapMaster $master
estimate_parasitics -placement
puts [format "capture clock: from %s with %s, setup %.1f ps at SS, hold %.1f ps at FF" \
  [$net getName] [$master getName] $setup $hold]
