set mode $::env(MODE)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# INPUTS
# Every netlist and parasitics file must exist. A level timed without its
# parasitics would give slack that no layout has.
set inputs [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) \
  constraints/chub_cde_$mode.sdc]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: flat timing needs [join $missing {, }]"
  exit 1
}

# LIBRARIES
# The memories have a typical view only, which serves both corners.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# BOTH LEVELS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chub_cde

set lanes [get_cells -filter "ref_name == cde_lane" *]
if {[llength $lanes] != 4} {
  puts "FAIL: [llength $lanes] lane instances linked, 4 expected"
  exit 1
}

proc read_parasitics {} {
  global lanes
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}

# CONSTRAINTS AND PARASITICS
# With a clock tree the port budgets count from the registers' mean clock
# arrival, so the wires are read before the constraints that measure it and
# again after their loads. Placed netlists have no tree and are timed with
# ideal clocks.
if {$::env(CLOCKS) eq "propagated"} {
  read_parasitics
  set ::clock_tree_built 1
}
read_sdc constraints/chub_cde_$mode.sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# The top's constraints reach into the lanes through their clock pins. The
# lane's memories get the same 10% as the top's, since their views are
# typical only as well.
set lane_memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $lane_memories
set_timing_derate -cell_delay -late 1.10 $lane_memories
set_timing_derate -cell_check -early 1.10 $lane_memories
set_timing_derate -cell_check -late 1.10 $lane_memories

# Every copy reads the same file, so each must leave the same few drivers
# without parasitics, such as unloaded adder outputs. The spare cells
# (spare_*) and their tie cells drive open or pin-only nets by design; they
# are counted apart and left out of the 1% bound, which holds the rest.
tee -file $report_dir/${mode}_${corner}_annotation.rpt {report_parasitic_annotation -report_unannotated}
set annotation [open $report_dir/${mode}_${corner}_annotation.rpt]
set unannotated [split [read $annotation] "\n"]
close $annotation
set counts {}
foreach lane $lanes {
  set name [get_full_name $lane]
  set spares [llength [lsearch -all -glob $unannotated " $name/spare_*"]]
  set count [expr {[llength [lsearch -all -glob $unannotated " $name/*"]] - $spares}]
  set cells [llength [get_cells $name/*]]
  puts "unannotated drivers in $name: $count of $cells cells, and $spares of its spare and tie cells"
  if {$count * 100 > $cells} {
    puts "FAIL: $name has $count drivers without parasitics"
    exit 1
  }
  lappend counts "$count/$spares"
}
if {[llength [lsort -unique $counts]] != 1} {
  puts "FAIL: the lane copies differ in their unannotated drivers: $counts"
  exit 1
}

# CLOCK BALANCE
# Each lane's registers must be clocked within 30 ps of the top's own, the
# share that the lane's port budgets leave for it. Arrivals are midway between
# early and late, and the memories and clock gates are left out.
set balance_faults 0
if {$::env(CLOCKS) eq "propagated" && $mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeram*" [get_property $cell ref_name]] || [string match "ICG*" [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? $lane : "top"}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "FAIL: cannot read the clock arrival at $name"
      exit 1
    }
    dict lappend arrivals $group [expr {($early + $late) / 2.0}]
  }
  if {![dict exists $arrivals top] || [dict size $arrivals] != 5} {
    puts "FAIL: clock arrivals found for [dict keys $arrivals], expected the top and four lanes"
    exit 1
  }
  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }
  set top_mean [mean [dict get $arrivals top]]
  puts [format "FLAT %s %s insertion top %.1f ps over %d registers" $mode $corner $top_mean \
    [llength [dict get $arrivals top]]]
  foreach lane [lsort [dict keys $arrivals]] {
    if {$lane eq "top"} {
      continue
    }
    set offset [expr {[mean [dict get $arrivals $lane]] - $top_mean}]
    set verdict [expr {abs($offset) <= 30.0 ? "PASS" : "FAIL"}]
    puts [format "FLAT %s %s balance %s %+.1f ps against the top over %d registers %s" $mode $corner $lane \
      $offset [llength [dict get $arrivals $lane]] $verdict]
    if {$verdict ne "PASS"} {
      incr balance_faults
    }
  }
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$check eq "min" ? "hold" : "setup"}]
report_checks -path_delay $check -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${mode}_${corner}_$name.rpt
tee -variable worst [list report_worst_slack -$check -digits 1]
tee -variable total [list report_tns -$check -digits 1]
if {![regexp "worst slack $check (-?\[0-9.\]+)" $worst -> slack] || ![regexp "tns $check (-?\[0-9.\]+)" $total -> tns]} {
  puts "FAIL: cannot read the slack report: $worst $total"
  exit 1
}

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
puts "FLAT $mode $corner $name worst $slack ps total $tns ps $verdict"
if {$verdict ne "PASS" || $balance_faults > 0} {
  exit 1
}
