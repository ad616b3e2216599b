# The level's config.mk is read here as well as by make, so that a stage
# started by hand sees the same values.
set design $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set config [open flow/$design/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]
      && ![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
close $config

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::env(MEMORIES) {
    read_lef $platform_dir/lef/$memory.lef
  }
  foreach block_lef [glob -nocomplain {*}$::env(BLOCK_LEFS)] {
    read_lef $block_lef
  }
}
