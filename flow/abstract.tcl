source flow/setup.tcl
read_db $build_dir/3_place.odb
set view_dir $build_dir/abstract
file mkdir $view_dir

# PHYSICAL VIEW
# Every layer the lane uses is blocked whole, so the top routes over the lane
# only on M6 and up and reaches it only at its pins.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# TIMING VIEW
# The view is written from the constraints without their driving cells, which
# would otherwise count the slow corner's port driver into every arc.
set source [open $::env(SDC)]
set filtered [open $view_dir/${design}_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $view_dir/${design}_view.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
