source flow/config.tcl
read_physical_views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_def $::env(BUILD_DIR)/$stage.def

# The cell rails on M1 and M2 would cover the cells, so only the straps of the
# grid are drawn.
save_image -width 1600 \
  -display_option {Rows/* false} \
  -display_option {Tracks/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions false} \
  $::env(BUILD_DIR)/$stage.png
