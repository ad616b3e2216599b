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
  # The supply pins are frozen since release 1.0. Each M7 strap runs as far
  # as the outermost M6 strap of its net: up to release 1.3 the north pair's
  # VSS strap sat on the core's north edge and carried the VSS pins 0.135 um
  # past the VDD pins, to 212.904 um. The pairs every 5.4 um end 2.7 um lower,
  # so that VSS strap is drawn again here. The tool takes no single strap
  # whose offset leaves it no core height above, so it is the second of two
  # straps a half core apart; the first falls on a VSS strap of the pairs.
  if {[info exists ::env(PDN_M6_NORTH_VSS)]} {
    add_pdn_stripe -grid core -layer M6 -nets VSS -width $::env(PDN_M6_WIDTH) \
      -pitch $::env(PDN_M6_NORTH_VSS) -offset $::env(PDN_M6_NORTH_VSS) -number_of_straps 2
  }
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
