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
# The capture bus lands on the west edge right behind the capture buffer. Each
# data pin stands level with its write data pin, which faces east, so that
# its wire only crosses the macro. Spread in bus order over the macro's
# height, the low bits ran 38 um down to their pins, about 15 ps at SS on a
# path with a third of a cycle. cap_valid and cap_ready sit just above.
set capture_macro [lindex $capture 0]
set capture_layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set capture_width [expr {[$capture_layer getWidth] / double($dbu)}]
set capture_step [lindex [[$block findTrackGrid $capture_layer] getGridPatternY 0] 2]
set data_top 0
foreach port [port_names cap_data*] {
  regexp {\[([0-9]+)\]} $port -> bit
  lassign [[$capture_macro findITerm "wd_in\[$bit\]"] getAvgXY] found x y
  set data_top [expr {max($data_top, $y)}]
  place_pin -pin_name $port -layer [$capture_layer getName] \
    -location [list [expr {4 * $capture_width}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {8 * $capture_width}] $capture_width]
}
set control_y [expr {$data_top + 4 * $capture_step}]
foreach port [port_names cap_valid cap_ready] {
  place_pin -pin_name $port -layer [$capture_layer getName] \
    -location [list [expr {4 * $capture_width}] [expr {$control_y / double($dbu)}]] \
    -pin_size [list [expr {8 * $capture_width}] $capture_width]
  set control_y [expr {$control_y + 4 * $capture_step}]
}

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
