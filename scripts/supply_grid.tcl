source flow/config.tcl
read_physical_views
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set lane_master $::env(LANE)
set pin_layer M5
set output [open $::env(OUT) w]

proc um {value} {
  global dbu
  return [format %.4f [expr {$value / $dbu}]]
}

proc rect {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# CUT CLASSES
# A bar cut counts as the cuts that its class in the technology LEF names,
# so a 0.024 by 0.288 um V5 bar counts as eight.
set weights {}
proc cut_weight {layer box} {
  global weights
  set width [expr {min([$box getDX], [$box getDY])}]
  set length [expr {max([$box getDX], [$box getDY])}]
  set shape [list [$layer getName] $width $length]
  if {![dict exists $weights $shape]} {
    set weight 1
    foreach rule [$layer getTechLayerCutClassRules] {
      if {[$rule getWidth] == $width && (![$rule isLengthValid] || [$rule getLength] == $length)} {
        if {[$rule isCutsValid]} {
          set weight [$rule getNumCuts]
        }
        break
      }
    }
    dict set weights $shape $weight
  }
  return [dict get $weights $shape]
}

# LAYERS
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $output [join [list layer [$layer getName] [$layer getType] [$layer getNumber] [um [$layer getWidth]]] "\t"]
  }
}

# LANE PINS
# Each copy's pins are placed by hand, for the four orientations without
# rotation, which are all that the floorplan uses.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient is not handled"
  }
  set frame [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$frame xMin]
  set y0 [$frame yMin]
  puts $output [join [list lane [$inst getName] $orient {*}[rect $frame]] "\t"]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is on no net"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          continue
        }
        set lx [$box xMin]
        set ux [$box xMax]
        set ly [$box yMin]
        set uy [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $ux}] [expr {$width - $lx}]] lx ux
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $uy}] [expr {$height - $ly}]] ly uy
        }
        set placed [list [expr {$x0 + $lx}] [expr {$y0 + $ly}] [expr {$x0 + $ux}] [expr {$y0 + $uy}]]
        lappend pins [list [$net getName] {*}$placed]
        puts $output [join [list lanepin [$inst getName] [$net getName] $pin_layer \
          {*}[lmap value $placed {um $value}]] "\t"]
      }
    }
  }
  lappend lanes [list $inst $orient $x0 $y0 $width $height $pins]
}
if {[llength $lanes] == 0} {
  error "no instance of $lane_master in $::env(DEF)"
}

# SUPPLY PINS
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
foreach net $supply_nets {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output [join [list pin [$net getName] [[$box getTechLayer] getName] {*}[rect $box]] "\t"]
      }
    }
  }
}

# WIRES, VIAS AND LANDINGS
# A landing is a via from the top's M6 whose cuts all lie on one of a lane's
# M5 supply pins. Its place is given in the lane's own frame as well.
foreach net $supply_nets {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $output [join [list wire $name [[$sbox getTechLayer] getName] {*}[rect $sbox]] "\t"]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      set shapes 0
      set cuts 0
      set cut_lx Inf
      set cut_ly Inf
      set cut_ux -Inf
      set cut_uy -Inf
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
          continue
        }
        set cut_layer [$layer getName]
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        incr shapes
        incr cuts [cut_weight $layer $box]
        set cut_lx [expr {min($cut_lx, [lindex $cut 0])}]
        set cut_ly [expr {min($cut_ly, [lindex $cut 1])}]
        set cut_ux [expr {max($cut_ux, [lindex $cut 2])}]
        set cut_uy [expr {max($cut_uy, [lindex $cut 3])}]
      }
      if {$shapes == 0} {
        error "a $name via at ([um $x], [um $y]) has no cut"
      }
      set centre_x [expr {($cut_lx + $cut_ux) / 2.0}]
      set centre_y [expr {($cut_ly + $cut_uy) / 2.0}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      puts $output [join [list via $name $cut_layer $bottom $top [um $centre_x] [um $centre_y] $cuts $shapes] "\t"]
      if {$bottom ne $pin_layer} {
        continue
      }
      foreach lane $lanes {
        lassign $lane inst orient x0 y0 width height pins
        foreach pin $pins {
          lassign $pin pin_net lx ly ux uy
          if {$cut_lx < $lx || $cut_ux > $ux || $cut_ly < $ly || $cut_uy > $uy} {
            continue
          }
          if {$pin_net ne $name} {
            error "a $name via at ([um $x], [um $y]) lands on a $pin_net pin of [$inst getName]"
          }
          set local_x [expr {$centre_x - $x0}]
          set local_y [expr {$centre_y - $y0}]
          if {$orient in {MY R180}} {
            set local_x [expr {$width - $local_x}]
          }
          if {$orient in {MX R180}} {
            set local_y [expr {$height - $local_y}]
          }
          puts $output [join [list landing $name [$inst getName] [um $local_x] [um $local_y] $cuts $shapes \
            [um $centre_x] [um $centre_y]] "\t"]
        }
      }
    }
  }
}

# INSTANCES
# Only with INSTANCES set, for the drop solver.
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $output [join [list instance [$inst getName] [$master getName] $kind {*}[rect [$inst getBBox]]] "\t"]
  }
}
close $output
puts "supply grid written to $::env(OUT)"
