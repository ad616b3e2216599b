source flow/setup.tcl
source flow/checks.tcl

# DESIGN AND CONSTRAINTS
read_db $build_dir/2_pdn.odb
# The layout's copy of the functional constraints leaves scan_en free
# (write_layout_sdc in config.tcl).
write_layout_sdc $::env(SDC) $build_dir/3_place.sdc
read_sdc_strict $build_dir/3_place.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
# A quick wire-length placement gives the flop locations for chain order.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# REPAIR, LEGALIZATION AND CHECKS
# Shared with the final revision's placement, which starts from this stage's
# database.
source flow/place_repair.tcl
