# SCAN PORT CLOCKS
# Every scan_in and scan_out port of a level must be timed, for setup and for
# hold, on the clock of the flops of its chain, in the mode that SDC gives.
# For a scan_in port that is the clock of the register that captures it; for
# a scan_out port, of the register that launches it. A port with no timed path
# for either check, or whose constraint's clock is another than that
# register's, fails. Paths are read at the FF corner with ideal clocks, which
# decide which checks exist, not their slack.
#
# LEVEL names the level (cde_lane or chub_cde), NETLIST its netlist, SDC the
# constraints, LANE_LIB the lane's view (chub_cde only).
set level $::env(LEVEL)
set sdc $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# INPUTS
set inputs [list $::env(NETLIST) $sdc]
if {$level eq "chub_cde"} {
  lappend inputs $::env(LANE_LIB)
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: the scan port check needs [join $missing {, }]"
  exit 1
}

# LIBRARIES AND DESIGN
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
  }
}
if {$level eq "chub_cde"} {
  set memories {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
} else {
  set memories {fakeram_256x64 fakeram7_64x256}
}
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
if {$level eq "chub_cde"} {
  read_liberty $::env(LANE_LIB)
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $sdc

# PORTS
# Each scan port is looked at alone, with every path group it reaches.
proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

proc index_of {port} {
  regexp {\[(\d+)\]} [get_name $port] -> index
  return $index
}

set scan_ports {}
foreach name {scan_in scan_out} {
  set ports [get_ports -quiet "${name}\[*\]"]
  if {[llength $ports] == 0} {
    puts "FAIL: $level has no $name ports"
    exit 1
  }
  foreach port [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $ports] {
    lappend scan_ports $name $port
  }
}

set failures 0
set checked 0
puts [format "%-14s %-5s %-9s %-9s %-8s %s" port check port_clk flop_clk ideal_ps "register pin"]
foreach {name port} $scan_ports {
  set port_name [get_name $port]
  foreach {check delay} {setup max hold min} {
    if {$name eq "scan_in"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
    }
    incr checked
    if {[llength $paths] == 0} {
      puts [format "%-14s %-5s %-9s %-9s %-8s %s" $port_name $check - - - "(unconstrained)"]
      puts "FAIL: $port_name has no $check check"
      incr failures
      continue
    }
    foreach path $paths {
      if {$name eq "scan_in"} {
        set port_clock [clock_name $path startpoint_clock]
        set flop_clock [clock_name $path endpoint_clock]
        set pin [get_full_name [get_property $path endpoint]]
      } else {
        set port_clock [clock_name $path endpoint_clock]
        set flop_clock [clock_name $path startpoint_clock]
        set pin [get_full_name [get_property $path startpoint]]
      }
      set slack [get_property $path slack]
      puts [format "%-14s %-5s %-9s %-9s %-8s %s" $port_name $check $port_clock $flop_clock \
        [format %.1f $slack] $pin]
      if {$port_clock eq "-" || $flop_clock eq "-"} {
        puts "FAIL: $port_name's $check path to $pin has no clock at one end"
        incr failures
      } elseif {$port_clock ne $flop_clock} {
        puts "FAIL: $port_name is timed on $port_clock for $check, its chain's register $pin on $flop_clock"
        incr failures
      }
    }
  }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts "SCAN PORTS $verdict $level [file tail $sdc]: [expr {[llength $scan_ports] / 2}] ports, $checked checks,\
  $failures faults"
exit [expr {$failures == 0 ? 0 : 1}]
