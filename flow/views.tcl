source flow/setup.tcl
read_db $build_dir/6_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# PHYSICAL VIEW
# Every layer the lane uses is blocked whole, so the top reaches the lane only
# at its pins and crosses it on M6 and up.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# TIMING VIEW
# One corner a session, from the extracted wires and from the constraints
# without their driving cells, which would count the slow corner's port
# driver into every arc.
set view_sdc $view_dir/${design}_$corner.sdc
set source [open $::env(SDC)]
set filtered [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
