source flow/config.tcl
read_physical_views
read_def $::env(BUILD_DIR)/6_final.def

# A close view of a metal ECO: the nets that it routed again are
# highlighted over the cells, with the signal layers M1 to M4 drawn and the
# grid above them left out. AREA is the window in um, NETS the edited nets
# (highlight group 0), TIES the spares' tie nets (2) and CELLS the spares
# and edited gates (1).
foreach net $::env(NETS) {
  select -type Net -name $net -highlight 0
}
foreach net $::env(TIES) {
  select -type Net -name $net -highlight 2
}
foreach inst $::env(CELLS) {
  select -type Inst -name $inst -highlight 1
}
gui::fit
save_image -width 1200 -area $::env(AREA) \
  -display_option {Rows/* false} \
  -display_option {Tracks/* false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Misc/Regions false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(OUTPUT)
exit
