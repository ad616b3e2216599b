set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/chub_cde_func.sdc"}]

# INPUTS
set missing {}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_LIB) $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: the capture window needs [join $missing {, }]"
  exit 1
}

# LIBRARIES AND DESIGN
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_liberty $::env(LANE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design chub_cde

# With the tree built the port budgets count from the registers' mean clock
# arrival, so the wires are read before the constraints that measure it.
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# WINDOW
# Setup is judged at SS and hold at FF, each from the port to the capture
# memory's write pins. The lead is the reference register's clock arrival
# less the memory's, both late at SS and both early at FF.
set memory_clock [get_pins u_capture.u_buffer.u_macro/clk]
set reference [get_full_name [lindex [at_mean_arrival clk] 3]]
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set memory_pins [get_pins -of_objects [get_cells u_capture.u_buffer.u_macro] -filter "direction == input"]
if {$corner eq "SS"} {
  set check setup
  set path [lindex [find_timing_paths -from $capture_inputs -to $memory_pins -path_delay max] 0]
  set edge arrival_max_rise
} else {
  set check hold
  set path [lindex [find_timing_paths -from $capture_inputs -to $memory_pins -path_delay min] 0]
  set edge arrival_min_rise
}
if {$path eq ""} {
  puts "FAIL: no timed path from the capture port to the capture memory"
  exit 1
}
set slack [get_property $path slack]
set lead [expr {[get_property [get_pins $reference] $edge] - [get_property $memory_clock $edge]}]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
report_checks -from $capture_inputs -to $memory_pins -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
  -format full_clock_expanded -digits 1

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
puts [format "CAPTURE %s %s %s %+.1f ps from %s to %s, memory clock %.1f ps ahead of %s" \
  $verdict $corner $check $slack $start $end $lead $reference]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
