source flow/config.tcl
read_physical_views
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$design/3_place.def"}]
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um2 {value} {
  global dbu
  expr {$value / ($dbu * $dbu)}
}

proc box_area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}
}

# TARGETS
# The figures below are the specification's, not the flow's settings.
set targets [dict create \
  cde_lane [dict create utilization 54 tolerance 1.0 top_layer M5 supply_layer M5 chains 6 \
    sides {south {fill_* ctl_* clk rst_n test_mode scan_*} east {res_*}}] \
  chub_cde [dict create utilization 46 tolerance 2.0 final 56 top_layer M7 supply_layer M7 chains 12 \
    sides {west {cap_*} east {ho_*} north {reg_* scan_* test_mode clk reg_clk rst_n reg_rst_n}}]]
set target [dict get $targets $design]
set tolerance [dict get $target tolerance]
set chain_limit 800
set channel_limit 12.0

# INSTANCES BY KIND
set memories {}
set lanes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(BLOCKS)} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cell area, taps included, over the core left after the macros and, at the
# top, after the lane array's bounding box with its channels.
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set free_area [box_area [$block getCoreArea]]
foreach inst $memories {
  set free_area [expr {$free_area - [box_area [$inst getBBox]]}]
}
if {[llength $lanes] > 0} {
  set xs {}
  set ys {}
  foreach inst $lanes {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set array_lx [tcl::mathfunc::min {*}$xs]
  set array_ux [tcl::mathfunc::max {*}$xs]
  set array_ly [tcl::mathfunc::min {*}$ys]
  set array_uy [tcl::mathfunc::max {*}$ys]
  set free_area [expr {$free_area - double($array_ux - $array_lx) * ($array_uy - $array_ly)}]
}
set spare_area 0.0
set spare_cells 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
    incr spare_cells
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set logic_area 0.0
set logic_cells 0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + [box_area [$inst getBBox]]}]
    incr logic_cells
  }
}
set mean_cell [expr {$logic_area / $logic_cells}]
set extra_cells [expr {[info exists ::env(FINAL_EXTRA_CELLS)] ? $::env(FINAL_EXTRA_CELLS) : 0}]

# The final revision's placed top is held to the limit after the drop, with any cells still reserved.
if {$revision eq "final"} {
  set reserved [expr {100.0 * ($cell_area + $extra_cells * $mean_cell) / $free_area}]
  verdict final_utilization [expr {$reserved <= [dict get $target final]}] \
    [format "%.1f%% of %.0f um2 free with %d spare cells of %.1f um2 (%.1f%% without them), %.1f%% with %d more cells of the mean size reserved (at most %d%%)" \
      $utilization [um2 $free_area] $spare_cells [um2 $spare_area] \
      [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $reserved $extra_cells [dict get $target final]]
} else {
  verdict utilization [expr {abs($utilization - [dict get $target utilization]) <= $tolerance}] \
    [format "%.1f%% of %.0f um2 free with %d spare cells of %.1f um2 (%.1f%% without them, target %d%% within %.0f)" \
      $utilization [um2 $free_area] $spare_cells [um2 $spare_area] \
      [expr {100.0 * ($cell_area - $spare_area) / $free_area}] [dict get $target utilization] $tolerance]
  if {[dict exists $target final]} {
    set reserved [expr {100.0 * ($cell_area + $extra_cells * $mean_cell) / $free_area}]
    verdict final_reserve [expr {$reserved <= [dict get $target final]}] \
      [format "%.1f%% with %d more cells of the mean size (at most %d%%)" \
        $reserved $extra_cells [dict get $target final]]
  }
}

# KEEP-OUTS
# No cell may enter a memory's halo, and the lane channels hold repeaters only.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach memory $memories {
  set box [$memory getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach inst $cells {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [overlaps [$inst getBBox] {*}$keep_out]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict memory_halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside [expr {$halo / $dbu}] um of a memory [lrange $intruders 0 2]"

if {[llength $lanes] > 0} {
  set gaps {}
  foreach a $lanes {
    foreach b $lanes {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_b xMin] >= [$box_a xMax] && [$box_b yMin] < [$box_a yMax] && [$box_a yMin] < [$box_b yMax]} {
        lappend gaps [expr {([$box_b xMin] - [$box_a xMax]) / $dbu}]
      }
      if {[$box_b yMin] >= [$box_a yMax] && [$box_b xMin] < [$box_a xMax] && [$box_a xMin] < [$box_b xMax]} {
        lappend gaps [expr {([$box_b yMin] - [$box_a yMax]) / $dbu}]
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  verdict lane_channels [expr {$widest < $channel_limit}] \
    [format "widest %.2f um of %d channels (under %.0f um)" $widest [llength $gaps] $channel_limit]

  set channel_cells {}
  foreach inst $cells {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $array_lx && [$box xMax] <= $array_ux
                      && [$box yMin] >= $array_ly && [$box yMax] <= $array_uy}]
    set master [[$inst getMaster] getName]
    if {$inside && ![regexp {^(BUF|INV|HB|TAPCELL)} $master]} {
      lappend channel_cells "[$inst getName] ($master)"
    }
  }
  verdict channel_contents [expr {[llength $channel_cells] == 0}] \
    "[llength $channel_cells] cells other than repeaters [lrange $channel_cells 0 2]"
}

# PIN SIDES
set die [$block getDieArea]
set misplaced {}
dict for {side patterns} [dict get $target sides] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set box [$bterm getBBox]
    switch $side {
      north { set on_side [expr {[$box yMax] == [$die yMax]}] }
      south { set on_side [expr {[$box yMin] == [$die yMin]}] }
      east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
      west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$on_side} {
      lappend misplaced "$name not $side"
    }
  }
}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $unplaced == 0}] \
  "[llength $misplaced] pins off their side, $unplaced unplaced [lrange $misplaced 0 2]"

# MACRO ORIENTATION
# A memory stands upright, with the pin edge (west in the master) turned to
# rows of the core. Plain lanes stand in the north row and mirrored lanes in
# the south row, so that both face the horizontal channel.
set core [$block getCoreArea]
set wrong {}
foreach memory $memories {
  set orient [$memory getOrient]
  set box [$memory getBBox]
  if {$orient ni {R0 MX MY R180}} {
    lappend wrong "[$memory getName] turned $orient"
    continue
  }
  set reach [expr {$halo + round(1.0 * $dbu)}]
  set probe_x [expr {$orient in {R0 MX} ? [$box xMin] - $reach : [$box xMax] + $reach}]
  set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set faces_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$probe_x >= [$row_box xMin] && $probe_x <= [$row_box xMax]
        && abs($probe_y - [$row_box yMin]) < [$row_box dy] * 8} {
      set faces_rows 1
      break
    }
  }
  if {!$faces_rows} {
    lappend wrong "[$memory getName] pins face no rows"
  }
}
if {[llength $lanes] > 0} {
  set middle [expr {($array_ly + $array_uy) / 2}]
  foreach lane $lanes {
    set north [expr {[[$lane getBBox] yMin] >= $middle}]
    set orient [$lane getOrient]
    if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
      lappend wrong "[$lane getName] is $orient in the [expr {$north ? "north" : "south"}] row"
    }
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  "[expr {[llength $memories] + [llength $lanes]}] macros, [llength $wrong] wrong [lrange $wrong 0 2]"

# SCAN CHAINS
# Each chain is traced from its scan input through SI pins, and through any
# repeater that placement put on it, to its scan output. The search runs
# through repeaters only, one level at a time, and stops at the nearest level
# that reaches an SI pin or a scan output, since a repair can put a flop's
# functional fan-out and its chain successor behind the same repeaters.
# Repairs also take the kit's clock inverters as repeaters.
proc next_on_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0 && [llength $found] == 0} {
    set behind {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list lane $iterm]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
          lappend behind [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
    }
    set nets $behind
  }
  if {[llength $found] != 1} {
    return [list none {}]
  }
  return [lindex $found 0]
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
set longest 0
set problems {}
set scan_ports [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ending ""
  while {$net ne "NULL"} {
    lassign [next_on_chain $net] kind object
    if {$kind eq "flop"} {
      incr length
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "lane"} {
      set lane_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set ending "lane [[$object getInst] getName]"
      set net [[[$object getInst] findITerm $lane_pin] getNet]
    } else {
      set ending [expr {$kind eq "port" ? [$object getName] : "nothing"}]
      break
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ending"
  }
  if {$chain < [dict get $target chains] && $length == 0} {
    lappend problems "chain $chain holds no flop"
  }
  if {[string match $::env(SCAN_NOT_LAST) $last]} {
    lappend problems "chain $chain ends on $last"
  }
  set longest [expr {max($longest, $length)}]
  incr on_chains $length
}
verdict scan_chains [expr {[llength $problems] == 0 && $on_chains == $scan_flops}] \
  "$scan_ports ports, $on_chains of $scan_flops scan flops on chains [lrange $problems 0 2]"
verdict scan_length [expr {$longest <= $chain_limit}] "longest $longest flops (at most $chain_limit)"

# ROUTING LAYERS
# Signal routing, pins and the supply pins stay within the level's layers.
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
          lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_layer} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set flow_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict routing_layers [expr {[llength $high_pins] == 0 && $flow_layer == $top_layer}] \
  "flow routes to $::env(MAX_ROUTING_LAYER), [llength $high_pins] pins off their layers [lrange [lsort -unique $high_pins] 0 2]"

if {$failures > 0} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: all passed"
