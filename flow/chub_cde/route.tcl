# LAYERS
# The top's signals run on M2 to M7 and cross the lanes on M6 and M7. M8 and
# M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7

# GLOBAL ROUTE
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Electrical repair on the global routes buffers every net that runs into or
# over the lanes and memories for sharper edges. That was 11,500 buffers for
# one net over its limit, and setup fell from -54 to -396 ps, so the top
# repairs slew and load after the tree and on the extracted wires of the ECO
# stage, where the same repair takes about 500 buffers.
set repair_design_on_global_routes 0

# DETAILED ROUTE
set route_seed 1

# EXTRACTION
# Sign-off extracts with the kit's via resistances, which the technology
# views leave at zero. The top's nets that cross the lanes climb to M6 and M7
# through many cuts. Without them the ECO stage found no slew fault where
# sign-off found 114, so the ECO and final stages extract with the same cut
# resistances, taken from the platform's wire settings in kilohms.
set cut_resistances {}
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> layer resistance]} {
    dict set cut_resistances $layer [expr {$resistance * 1000.0}]
  }
}
close $settings
