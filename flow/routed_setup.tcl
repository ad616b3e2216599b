source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/checks.tcl
source flow/corners.tcl
source flow/$design/cts.tcl
source flow/$design/route.tcl

# TECHNOLOGY, CELLS AND CORNERS
read_physical_views
set corners {SS FF}
read_corner_libraries $corners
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

# EXTRACTION
# Sign-off extracts with OpenROAD's own extractor, and this tool's gives each
# net nearly the same resistance and capacitance but places the coupling
# along the wire, where sign-off's puts it at the far end of each long
# resistor. Long repeated nets then read up to 5 ps faster a stage here, and
# the read path from the scoring unit to the register file 17.6 ps faster in
# all. The routed stages therefore write the layout as it stands, have
# OpenROAD extract it as sign-off does, and read that SPEF at each corner.
proc extract_wires {name} {
  global build_dir corners
  write_def $build_dir/extraction.def
  set ::env(EXTRACT_DEF) $build_dir/extraction.def
  set ::env(EXTRACT_SPEF) $build_dir/$name.spef
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
    > $build_dir/logs/${name}_extraction.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }

  # The port budgets count from the register nearest the mean clock arrival,
  # which is chosen as the constraints are read. Sign-off chooses it on its
  # extracted wires, so the constraints are read again here, and the wires
  # once more behind them.
  read_sdc $build_dir/4_cts.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
