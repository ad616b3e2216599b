# CHANNEL EDGE
# The south edge faces the horizontal channel of the lane array. The fill bus
# lands in front of the double buffer, the controls beside it.
spread_pins south [port_names fill_*] 0.03 0.44
spread_pins south [port_names clk rst_n test_mode scan_en] 0.46 0.50
spread_pins south [port_names scan_in* scan_out*] 0.52 0.60
spread_pins south [port_names ctl_*] 0.62 0.78

# RESULT EDGE
# Result pins stay below the tap store, which takes the north end of the east edge.
spread_pins east [port_names res_*] 0.06 0.44
