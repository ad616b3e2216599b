# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Sign-off allows 60 ps at a register clock pin at TT. The tree is built at
# SS, where edges are slower, so it aims lower.
set clock_max_slew 45
# Port registers must stay within 30 ps of the mean arrival.
set clock_max_skew 30

# REPAIR
# Hold is padded 10 ps past the SDC's own 8 ps, because the lane's hold paths
# read 4 to 6 ps worse in flat timing at the top than alone.
set hold_margin 10
set setup_margin 10
