source flow/setup.tcl
read_db $build_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL RAILS
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M5 STRAPS
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid core -layers {M2 M5}

if {$::env(PDN_PIN_LAYER) eq "M7"} {
  # STRAPS OVER THE LANES
  # The M7 straps are the top's supply pins, where the chip's grid lands.
  add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) \
    -spacing $::env(PDN_M6_SPACING) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
  add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) \
    -spacing $::env(PDN_M7_SPACING) -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
  add_pdn_connect -grid core -layers {M5 M6}
  # The stock via arrays between M6 and M7 put cuts closer than the V6 rule allows.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # LANES
  define_pdn_grid -name lanes -macro -cells $::env(BLOCKS)
  add_pdn_connect -grid lanes -layers {M5 M6}
}

# MEMORIES
# The M5 straps that cross a memory join its M4 supply bars.
set halo $::env(MACRO_HALO)
define_pdn_grid -name memories -macro -cells $::env(MEMORIES) \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_stage 2_pdn
