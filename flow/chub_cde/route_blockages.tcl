# MEMORY PIN COLUMNS
# A via onto a memory's M4 pin needs M4 beyond the pin's 24 nm. Where the
# memory's own supply stripes start closer to its pins than one M4 pitch, as
# in fakeregfile_128x64, the router's vias there short to the stripes. M5 is
# blocked over such a pin column and 0.3 um either side, so that no via lands
# on or just inside the pins, and the pins are reached on M4 from outside the
# memory.
set dbu [$block getDefUnits]
set m4 [[ord::get_db] getTech]
set m5 [$m4 findLayer M5]
set m4 [$m4 findLayer M4]
set pitch [expr {round(0.048 * $dbu)}]
set margin [expr {round(0.3 * $dbu)}]

proc m4_boxes {master kinds} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni $kinds} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} {
    continue
  }
  set signals [m4_boxes $master SIGNAL]
  set supplies [m4_boxes $master {POWER GROUND}]
  set gap {}
  foreach pin $signals {
    lassign $pin pin_lx pin_ly pin_ux pin_uy
    foreach stripe $supplies {
      lassign $stripe stripe_lx stripe_ly stripe_ux stripe_uy
      if {$stripe_uy < $pin_ly - $pitch || $stripe_ly > $pin_uy + $pitch} {
        continue
      }
      set distance [expr {max($stripe_lx - $pin_ux, $pin_lx - $stripe_ux)}]
      if {$gap eq {} || $distance < $gap} {
        set gap $distance
      }
    }
  }
  if {$gap eq {} || $gap >= $pitch} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq {}} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column lx ly ux uy
      set column [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                       [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
  }
  lassign $column lx ly ux uy
  odb::dbObstruction_create $block $m5 [expr {$lx - $margin}] [expr {$ly - $margin}] \
    [expr {$ux + $margin}] [expr {$uy + $margin}]
  puts "pin column: M5 blocked over [$inst getName], supplies [expr {double($gap) / $dbu}] um from its pins"
}
