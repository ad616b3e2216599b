source flow/setup.tcl
source flow/checks.tcl

# BASE DATABASE
# The final revision starts from the base's placed top, which holds the
# outline, pins, macros, lanes, grid, taps, fences and every cell's place.
read_db $::env(BASE_DIR)/3_place.odb
set block [ord::get_db_block]

# NEW NETLIST
# Cells that still serve the new netlist keep their places, and new cells are
# put near their neighbours. The step is the router's own and comes from the
# tools folder's hook.
proc fixed_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch]} {
      incr count
    }
  }
  return $count
}
set spares [fixed_spares]
source $::env(NETLIST_HOOK)
take_netlist $::env(NETLIST)

# SPARE CELLS
# The spares and their tie cells are in no netlist, and must come through
# fixed and kept.
if {[fixed_spares] != $spares} {
  error "spares: [fixed_spares] of $spares still fixed and kept"
}
puts "spares: $spares fixed and kept"

# CONSTRAINTS
write_layout_sdc $::env(SDC) $build_dir/3_place.sdc
read_sdc_strict $build_dir/3_place.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN FLOPS
# The new netlist has plain flops, so they are rebuilt as scan flops as the
# base's floorplan does. The rebuilt flops take back the place and fence of
# the flop they replace. Spare flops are the base's and stay as they are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getGroup]]
  }
}
source flow/scan_swap.tcl
set restored 0
foreach flop $flops {
  lassign $flop name location orient group
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr restored
}
puts "scan swap: $restored flops back in place"

# The buffers that drove the base's scan enable pins drive nothing now.
eliminate_dead_logic

# SCAN CHAINS
# Chains are stitched again by location, since the base's chain nets are not
# in the new netlist.
source flow/scan_stitch.tcl

# INCREMENTAL PLACEMENT
# The new cells are spread among the placed ones, which move only as far as
# the room for them needs.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# REPAIR, LEGALIZATION AND CHECKS
source flow/place_repair.tcl
