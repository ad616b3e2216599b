# Liberty of each named corner, every threshold flavour, the memories and the
# hardened blocks.
# A session that names several corners must call this before any other read.
proc read_corner_libraries {corners} {
  global platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
      }
    }
    foreach memory $::env(MEMORIES) {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$memory.lib
    }
    foreach block_lib $::env(BLOCK_LIBS) {
      read_liberty -corner $corner [string map [list CORNER $corner] $block_lib]
    }
  }
}
