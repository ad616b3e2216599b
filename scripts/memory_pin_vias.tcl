# MEMORY SUPPLY VIAS
# Sign-off takes a memory without a drawing as its LEF pins when the memory
# stands in the layout that it reads, but not when it stands inside a
# hardened block. There the supply grid's via arrays onto the memory's M4
# supply bars are read on their own, and their M4 enclosures break the M4
# width rules as short pieces that the bars would otherwise take in. This
# check stands in for that part of the deck: each M4 enclosure of a supply
# via over a memory must lie wholly on one of that memory's M4 supply pins,
# so that it merges into the pin once the memory's drawing is there.
# Inputs: DEF (the block's final DEF), LEFS (technology first), MEMORIES
# (the memory masters). It prints one verdict line and exits 1 on a miss.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Each memory's M4 supply pins, in the block's coordinates.
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set lx [$box xMin]
  set ux [$box xMax]
  set ly [$box yMin]
  set uy [$box yMax]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $ux}] [expr {[$master getWidth] - $lx}]] lx ux
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $uy}] [expr {[$master getHeight] - $ly}]] ly uy
  }
  if {$orient ni {R0 MY MX R180}} {
    error "[$inst getName]: orientation $orient is not handled"
  }
  return [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
}
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(MEMORIES)} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        lappend pins [list [$inst getName] {*}[placed_box $inst $box] [$inst getBBox]]
      }
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL memory supply vias: no M4 supply pin of [join $::env(MEMORIES) {, }] in $::env(DEF)"
  exit 1
}

# Each supply via with an M4 enclosure over a memory.
set checked 0
set misses {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$sbox getViaXY] x y
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set lx [expr {$x + [$box xMin]}]
        set ly [expr {$y + [$box yMin]}]
        set ux [expr {$x + [$box xMax]}]
        set uy [expr {$y + [$box yMax]}]
        set over 0
        set on 0
        foreach pin $pins {
          lassign $pin name pin_lx pin_ly pin_ux pin_uy inst_box
          if {$lx < [$inst_box xMax] && $ux > [$inst_box xMin] && $ly < [$inst_box yMax] && $uy > [$inst_box yMin]} {
            set over 1
          }
          if {$lx >= $pin_lx && $ux <= $pin_ux && $ly >= $pin_ly && $uy <= $pin_uy} {
            set on 1
            break
          }
        }
        if {!$over} {
          continue
        }
        incr checked
        if {!$on} {
          lappend misses [format "(%.3f, %.3f)" [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
        }
      }
    }
  }
}
if {$checked == 0} {
  puts "FAIL memory supply vias: no supply via stands over a memory in $::env(DEF)"
  exit 1
}
if {[llength $misses] > 0} {
  puts "FAIL memory supply vias: [llength $misses] of $checked M4 enclosures over memories lie off the memories' supply pins, such as [lrange $misses 0 4]"
  exit 1
}
puts "PASS memory supply vias: all $checked M4 enclosures over memories lie on the memories' supply pins"
