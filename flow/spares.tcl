set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ISLAND MIX
# Taken from the synthesized netlists' cell usage, in the threshold that most
# of their logic uses. The kit has no MUX2, so an AO22 with a spare inverter
# serves as one. The flop with reset is the kit's only one, with asynchronous
# set and reset.
set spare_mix {
  INVx2 4  INVx4 2  BUFx2 3  BUFx4 2
  NAND2x1 3  NOR2x1 3  AOI21x1 2  AOI22x1 2  OAI21x1 2  OAI22x1 2
  AO22x1 2  AND2x2 2  DFFHQNx1 3  DFFASRHQNx1 1
}
set tie_low_cells 4
set active_low_resets {SETN RESETN}

# FREE SITES
# Every row is cut into the spans that no placed instance or blockage covers,
# with a gap of two sites on either side of what is already there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
set gap [expr {2 * $site_width}]

proc cut_pieces {pieces x_min x_max} {
  set cut {}
  foreach piece $pieces {
    lassign $piece from to
    if {$from < $x_min} {
      lappend cut [list $from [expr {min($to, $x_min)}]]
    }
    if {$to > $x_max} {
      lappend cut [list [expr {max($from, $x_max)}] $to]
    }
  }
  return $cut
}

set areas {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend areas [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend areas [$blockage getBBox]
}
set by_row [dict create]
foreach box $areas {
  set first [expr {([$box yMin] - $core_y) / $row_height}]
  set last [expr {([$box yMax] - $core_y - 1) / $row_height}]
  for {set i $first} {$i <= $last} {incr i} {
    dict lappend by_row $i [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  set pieces [list [list [$box xMin] [$box xMax]]]
  if {[dict exists $by_row $index]} {
    foreach span [dict get $by_row $index] {
      set pieces [cut_pieces $pieces {*}$span]
    }
  }
  if {[dict exists $rows $index]} {
    set pieces [concat [lindex [dict get $rows $index] 3] $pieces]
  }
  dict set rows $index [list [$box yMin] [$row getOrient] $core_x $pieces]
}

# PLACEMENT
# Each island fills a window 12 um wide around its centre, row by row from
# the row nearest the centre outwards, with one free site between cells for
# pin access. The sites it takes are cut from the free spans, so islands
# never overlap.
proc place_island {masters center_x center_y} {
  global rows site_width dbu
  set half_width [expr {round(6.0 * $dbu)}]
  set center_x [expr {round($center_x * $dbu)}]
  set center_y [expr {round($center_y * $dbu)}]
  set order [lsort -integer -index 0 [lmap index [dict keys $rows] {
    list [expr {abs([lindex [dict get $rows $index] 0] - $center_y)}] $index
  }]]
  set places {}
  set next 0
  foreach entry $order {
    set index [lindex $entry 1]
    lassign [dict get $rows $index] row_y orient row_x pieces
    set used {}
    foreach piece $pieces {
      lassign $piece from to
      set from [expr {max($from, $center_x - $half_width)}]
      set to [expr {min($to, $center_x + $half_width)}]
      set x [expr {$row_x + (($from - $row_x + $site_width - 1) / $site_width) * $site_width}]
      while {$next < [llength $masters]} {
        set width [[lindex $masters $next] getWidth]
        if {$x + $width > $to} {
          break
        }
        lappend places [list $x $row_y $orient]
        lappend used [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
        set x [expr {$x + $width + $site_width}]
        incr next
      }
    }
    foreach span $used {
      set pieces [cut_pieces $pieces {*}$span]
    }
    dict set rows $index [list $row_y $orient $row_x $pieces]
    if {$next == [llength $masters]} {
      return $places
    }
  }
  error "spare island at ([expr {$center_x / double($dbu)}], [expr {$center_y / double($dbu)}]) found no room"
}

# ISLANDS
# Inputs are tied low through the island's own tie cells, but for the
# flops' active-low set and reset, which are tied high. Outputs are left
# open. Every spare is fixed and kept from every repair, and a spare inside a
# fence joins it, so that legalization takes it as one of the fence's cells.
set island 0
set spares 0
foreach center $::env(SPARE_ISLANDS) {
  lassign [split $center ,] center_x center_y
  set cells {}
  foreach {name count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells ${name}_ASAP7_75t_R
    }
  }
  for {set i 0} {$i < $tie_low_cells} {incr i} {
    lappend cells TIELOx1_ASAP7_75t_R
  }
  lappend cells TIEHIx1_ASAP7_75t_R
  set masters [lmap cell $cells {$db findMaster $cell}]
  set places [place_island $masters $center_x $center_y]

  set lows {}
  set insts {}
  foreach master $masters place $places {
    lassign $place x y orient
    set inst [odb::dbInst_create $block $master spare_${island}_[llength $insts]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
    lappend insts $inst
    if {[string match TIELO* [$master getName]]} {
      set net [odb::dbNet_create $block spare_${island}_low[llength $lows]]
      [$inst findITerm L] connect $net
      lappend lows $net
    } elseif {[string match TIEHI* [$master getName]]} {
      set high [odb::dbNet_create $block spare_${island}_high]
      [$inst findITerm H] connect $high
    }
  }

  set tied 0
  foreach inst $insts {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $active_low_resets} {
        $iterm connect $high
      } else {
        $iterm connect [lindex $lows [expr {$tied % $tie_low_cells}]]
        incr tied
      }
    }
    incr spares
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net [concat $lows [list $high]] {
    $net setDoNotTouch 1
  }
  incr island
}
puts "spares: $spares cells in $island islands"
