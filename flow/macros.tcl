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
proc put_macro {inst x y orientation halo} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

source flow/$design/macros.tcl

source flow/checks.tcl
check_macros
