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

# REGISTER INSERTION
# The mean arrival of the rising clock edge at the block's registers, midway
# between early and late, the memories and clock gates left out, in ps from
# the clock port. A top balances its own registers against it, since the
# timing view gives only the shortest and longest clock path.
set arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match "fakeram*" [get_property $cell ref_name]] || [string match "ICG*" [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_full_name $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "FAIL: cannot read the clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] == 0} {
  puts "FAIL: no register of clk"
  exit 1
}
set insertion [open $view_dir/${design}_$corner.insertion w]
puts $insertion [format "%.3f %d" [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] [llength $arrivals]]
close $insertion
