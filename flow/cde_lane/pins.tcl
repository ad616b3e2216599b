# CHANNEL EDGE
# The south edge faces the horizontal channel of the lane array. The fill bus
# lands in front of the double buffer, the controls beside it.
spread_pins south [port_names fill_*] [expr {0.03 * $die_width}] [expr {0.44 * $die_width}]
spread_pins south [port_names clk rst_n test_mode scan_en] [expr {0.46 * $die_width}] [expr {0.50 * $die_width}]
spread_pins south [port_names scan_in* scan_out*] [expr {0.52 * $die_width}] [expr {0.60 * $die_width}]
spread_pins south [port_names ctl_*] [expr {0.62 * $die_width}] [expr {0.78 * $die_width}]

# RESULT EDGE
# Result pins stay below the tap store, which takes the north end of the east edge.
spread_pins east [port_names res_*] [expr {0.06 * $die_height}] [expr {0.44 * $die_height}]
