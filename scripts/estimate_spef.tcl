source flow/config.tcl

# PLACED LEVEL
foreach file [list $::env(DB)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
read_db $::env(DB)

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach memory $::env(MEMORIES) {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  set block_lib [string map {CORNER SS} $block_lib]
  if {![file exists $block_lib]} {
    puts "FAIL: $block_lib is missing"
    exit 1
  }
  read_liberty $block_lib
}

# ESTIMATE
# The same wire figures as the placement stage, written as SPEF so that the
# flat timing script can be tried before the levels are routed.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  puts "FAIL: no estimate written to $::env(SPEF)"
  exit 1
}
puts "wrote $::env(SPEF)"
