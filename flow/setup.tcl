source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_physical_views

# TIMING VIEWS
# Stages time at the slow corner. Every threshold flavour is read so that any
# cell of the netlist links.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach memory $::env(MEMORIES) {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $block_lib]
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
