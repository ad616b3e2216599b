# LANE VIEWS
# The top is placed against the placed lane's views, which CI can make, and
# finished against the routed lane's. Both have the same LEF.
set ::env(BLOCK_LEFS) build/cde_lane/views/cde_lane.lef
set ::env(BLOCK_LIBS) build/cde_lane/views/cde_lane_CORNER.lib

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 45
# Port registers must stay within 30 ps of the mean arrival, and the lanes'
# own registers are balanced against the top's through their views.
set clock_max_skew 30
# The scoring unit's registers stand in the east strip, 8.6 um wide and the
# die's height. Leaf clusters there spanned up to 81 um, and their wires on M4
# gave edges of 100 ps at TT at sign-off against 45 ps estimated, so the
# clusters are held to 30 um and the register pins to 50 ps.
set clock_tree_options {-sink_clustering_max_diameter 30 -max_sink_slew 50}
# The capture memory's clock is trimmed by moving its gate up the tree and
# sizing the leaf buffer behind the gate (clock_balance.tcl, and again at the
# ECO stage). The gates' own drives step the clock by about 20 ps, too coarse
# for the capture window.
set buffered_memory_gates {u_capture.u_buffer.u_macro}

# REPAIR
# The lanes' hold paths read 4 to 6 ps worse in flat timing than alone, and
# the top's paths into the lanes end on those registers.
set hold_margin 10
set setup_margin 10
# The ECO stage times OpenROAD's extraction, as sign-off does. On release
# 1.2's routed top it read sign-off's 100 worst setup endpoints at SS within
# 0.7 ps, and no endpoint more than 0.5 ps better than sign-off, so setup is
# repaired below 1 ps, to the level's own margin.
set eco_setup_floor 1
set eco_setup_margin $setup_margin

# POWER RECOVERY
# Paths with more than 14 ps of setup slack give the rest back for power in
# the ECO stage: the level's 10 ps margin, which is the register-to-register
# goal, and 4 ps for the stage's reading before the changed nets are routed
# against its reading after. At 12 ps the final revision's twiddle multiplier
# path read 9.5 ps once routed and 9.9 ps in sign-off, under the goal
# (runs/frozen_pins_1_4.rst); the base's first trial had lost 0.7 ps.
set eco_power_margin 14
