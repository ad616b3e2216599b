source flow/config.tcl
read_physical_views
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology views leave the cuts at zero. The platform's wire settings
# give the kit's values in kilohms, and the extractor takes ohms.
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $settings

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
