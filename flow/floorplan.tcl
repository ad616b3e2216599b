source flow/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# OUTLINE
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
# Flops are rebuilt as scan flops before the fences are drawn, so that the
# rebuilt instances are the ones that join them.
source flow/scan_swap.tcl

# MACROS AND PINS
# Pins come second because some follow the macros they feed.
source flow/macros.tcl
source flow/pins.tcl

# ROWS AND TAPS
# Each macro carries its own halo, so the tap step cuts rows by those alone.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 \
  -halo_width_y 0

# SPARE CELLS
source flow/spares.tcl

write_stage 1_floorplan
