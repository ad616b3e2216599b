set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it, so that no chain mixes clock domains.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root "none"
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

proc x_of {inst} {
  lindex [$inst getLocation] 0
}

proc y_of {inst} {
  lindex [$inst getLocation] 1
}

# GROUPS
# A clock's flops are parted wherever a gap wider than SCAN_CLUSTER_GAP runs
# between them from north to south, such as the lane array at the top, so that
# no chain has to cross it to reach its scan ports. A group of fewer than a
# quarter of the chain limit joins its neighbour, so that a few stray flops
# never take a chain of their own.
set gap [expr {round($::env(SCAN_CLUSTER_GAP) * $dbu)}]
set smallest [expr {$::env(SCAN_CHAIN_LIMIT) / 4}]
set flops_by_group [dict create]
dict for {clock flops} $flops_by_clock {
  set clusters {}
  set current {}
  set previous {}
  foreach inst [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $flops] {
    if {$previous ne {} && [x_of $inst] - $previous > $gap} {
      lappend clusters $current
      set current {}
    }
    lappend current $inst
    set previous [x_of $inst]
  }
  lappend clusters $current
  set merged {}
  foreach cluster $clusters {
    if {[llength $merged] > 0 && [llength $cluster] < $smallest} {
      lset merged end [concat [lindex $merged end] $cluster]
    } elseif {[llength $merged] > 0 && [llength [lindex $merged end]] < $smallest} {
      lset merged end [concat [lindex $merged end] $cluster]
    } else {
      lappend merged $cluster
    }
  }
  set index 0
  foreach cluster $merged {
    dict set flops_by_group "$clock $index" $cluster
    incr index
  }
}

# CHAINS PER GROUP
# The level's chains are shared out between groups by their flop counts, at
# least one each.
set chain_count $::env(SCAN_CHAINS)
set total 0
dict for {group flops} $flops_by_group {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {group flops} $flops_by_group {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
  dict set shares $group $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]

# ORDER BY LOCATION
# A group's flops are cut into vertical strips of equal count, one a chain.
# Each chain runs away from the scan pins in the west half of its strip and
# back in the east half, in bands of alternating direction.
set band [expr {int(8.0 * $dbu)}]
set pin_edge_y [lindex [[[$block findBTerm "scan_in\[0\]"] getBBox] yMin] 0]
set die_middle [expr {[[$block getDieArea] dy] / 2}]
set from_south [expr {$pin_edge_y < $die_middle}]

proc serpentine {flops outward} {
  global band from_south
  set keyed {}
  foreach inst $flops {
    set y [y_of $inst]
    set distance [expr {$from_south ? $y : -$y}]
    set row [expr {int(floor($distance / double($band)))}]
    set row [expr {$outward ? $row : -$row}]
    set x [expr {($row % 2 == 0) ? [x_of $inst] : -[x_of $inst]}]
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
dict for {group flops} $flops_by_group {
  set share [dict get $shares $group]
  set size [expr {int(ceil([llength $flops] / double($share)))}]
  for {set index 0} {$index < [llength $flops]} {incr index $size} {
    set strip [lrange $flops $index [expr {$index + $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]
    lappend chains [list [expr {[x_of [lindex $strip $half]]}] $group $chain]
  }
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, whose output is
# not safe to capture, and falling-edge flops go last. A level may name a
# clock whose chains take the first scan ports, so that its constraints can
# time those ports on that clock.
set chains [lsort -integer -index 0 $chains]
if {[info exists ::env(SCAN_FIRST_CLOCK)]} {
  set first {}
  set rest {}
  foreach entry $chains {
    if {[lindex $entry 1 0] eq $::env(SCAN_FIRST_CLOCK)} {
      lappend first $entry
    } else {
      lappend rest $entry
    }
  }
  set chains [concat $first $rest]
}
set fixed {}
foreach entry $chains {
  lassign $entry middle group chain
  set rising {}
  set falling {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $rising $falling]
  set last [expr {[llength $chain] - 1}]
  set keep $last
  while {$keep > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $chain $keep] getName]]} {
    incr keep -1
  }
  if {$keep < $last} {
    set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
  }
  lappend fixed $chain
}

# STITCHING
# Chains are matched to scan ports in the order of the ports along their edge.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist. The tie is taken off before a
# chain end drives the port.
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

if {[llength $fixed] != $chain_count} {
  error "[llength $fixed] chains formed for $chain_count scan ports"
}
set port_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend port_order [list [lindex [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin] 0] $index]
}

set longest 0
foreach chain $fixed port [lsort -integer -index 0 $port_order] {
  set index [lindex $port 1]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  drive_port "scan_out\[$index\]" $previous
  set longest [expr {max($longest, [llength $chain])}]
  puts "scan chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  error "the longest scan chain has $longest flops, over the limit of $::env(SCAN_CHAIN_LIMIT)"
}

# LANE CHAINS
# Each lane's chains reach the top's scan ports from SCAN_LANE_FIRST on, in
# the order of the lanes' names.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
    lappend lanes $inst
  }
}
set lane_port $::env(SCAN_LANE_FIRST)
foreach lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
  for {set chain 0} {$chain < $::env(SCAN_LANE_CHAINS)} {incr chain} {
    set scan_input [$lane findITerm "scan_in\[$chain\]"]
    set net [port_net "scan_in\[$lane_port\]"]
    if {[$scan_input getNet] ne $net} {
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
    }
    drive_port "scan_out\[$lane_port\]" [output_net [$lane findITerm "scan_out\[$chain\]"]]
    incr lane_port
  }
}
