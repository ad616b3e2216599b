set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [lindex [$block getRows] 0]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]

proc insts_of_master {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc macro_width {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc macro_height {inst} {
  global dbu
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# Macros sit on the site grid of the core, so that the rows cut around them
# end on whole sites.
proc snap_x {x {direction down}} {
  global core_lx site_width
  set sites [expr {($x - $core_lx) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  expr {$core_lx + $sites * $site_width}
}

proc snap_y {y {direction down}} {
  global core_ly row_height
  set rows [expr {($y - $core_ly) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  expr {$core_ly + $rows * $row_height}
}

# The halo is a keep-out for rows and cells on every side of the macro.
# The macro moves by the fewest rows that put its M4 pins on M4 tracks, or the
# router finds no access to them.
proc put_macro {inst x y orientation halo} {
  global dbu block row_height
  set tech [[ord::get_db] getTech]
  set grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" && $pin_y eq {}} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set height [[$inst getMaster] getHeight]
  if {$orientation in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  global core_ly core_uy
  set top [expr {$core_uy - $height / double($dbu)}]
  foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
    set moved [expr {$y + $rows * $row_height}]
    if {$moved >= $core_ly - 1e-6 && $moved <= $top + 1e-6
        && (round($moved * $dbu) + $pin_y - $origin) % $step == 0} {
      set y $moved
      break
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

source flow/$design/macros.tcl

source flow/checks.tcl
check_macros
