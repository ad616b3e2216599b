proc bbox_of {insts} {
  global dbu
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
       [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
}

# CAPTURE PORT
# The capture bus lands on the west edge right behind the capture buffer, so
# that each bit crosses only the macro's width to its pin.
lassign [bbox_of $capture] capture_lx capture_ly capture_ux capture_uy
spread_pins west [port_names cap_*] [expr {$capture_ly + 1}] [expr {$capture_uy - 1}]

# HAND-OFF PORT
# The hand-off pins face the scoring unit in the east strip, level with the
# horizontal channel where the lanes' result pins meet.
spread_pins east [port_names ho_*] [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]

# NORTH EDGE
# The register port, the reset and the top's own scan chains sit over the west
# region. The lanes' scan chains and the clock sit over the vertical channel,
# whose rows reach the north edge, so that their repeaters can follow the
# channels down to the lanes' pins.
lassign [bbox_of $lanes] array_lx array_ly array_ux array_uy
set west_width [expr {$array_lx - 1}]
set register_east [expr {$::env(REGISTER_SPAN) * $west_width}]
spread_pins north [port_names reg_clk reg_rst_n reg_*] 2 $register_east
set top_chains {}
set lane_chains {}
for {set chain 0} {$chain < [llength [port_names scan_in*]]} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $::env(SCAN_LANE_FIRST)} {
    lappend top_chains {*}$pair
  } else {
    lappend lane_chains {*}$pair
  }
}
# The top's last chain serves the scoring unit's flops in the east strip, so
# its ports sit over that strip.
set east_chain [lrange $top_chains end-1 end]
spread_pins north [concat [port_names scan_en test_mode] [lrange $top_chains 0 end-2]] \
  [expr {$register_east + 2}] [expr {0.94 * $west_width}]
spread_pins north $east_chain [expr {$array_ux + 1}] [expr {$die_width - 1}]
spread_pins north [port_names rst_n] [expr {0.96 * $west_width}] $west_width
set channel_west [expr {$array_lx + $lane_width}]
set channel_east [expr {$array_lx + $column_step}]
set channel_x [expr {($channel_west + $channel_east) / 2}]
spread_pins north [lrange $lane_chains 0 23] [expr {$channel_west - 3}] [expr {$channel_x - 0.5}]
spread_pins north [port_names clk] [expr {$channel_x - 0.5}] [expr {$channel_x + 0.5}]
spread_pins north [lrange $lane_chains 24 end] [expr {$channel_x + 0.5}] [expr {$channel_east + 3}]
