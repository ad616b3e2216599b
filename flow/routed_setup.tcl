source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/checks.tcl
source flow/corners.tcl
source flow/$design/cts.tcl
source flow/$design/route.tcl

# TECHNOLOGY, CELLS AND CORNERS
read_physical_views
read_corner_libraries {SS FF}
read_db $build_dir/$stage_input.odb

# CONSTRAINTS
# Names are checked on a first read, before the tree's reference pin is
# taken. The second read times the design and brings the kit's own library
# warnings, which are no constraint faults.
read_sdc_strict $build_dir/4_cts.sdc
set ::clock_tree_built 1
read_sdc $build_dir/4_cts.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7*}
set block [ord::get_db_block]
