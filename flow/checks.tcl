# Macros must be placed and fixed, inside the core, on the site grid, unturned
# and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0
        || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance needs a supply net, and each supply net
# must form one connected grid.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supply pins: all connected"
}

# An SDC line that matches nothing only warns in the timer, so the read is
# captured and any warning fails the stage.
proc read_sdc_strict {file} {
  tee -variable text [list read_sdc $file]
  set warnings [regexp -all -inline -nocase -line {^.*warning.*$} $text]
  if {[llength $warnings] > 0} {
    error "the constraints match nothing in places:\n  [join $warnings "\n  "]"
  }
}

proc check_endpoints {} {
  tee -variable text -quiet {check_setup -unconstrained_endpoints -verbose}
  if {[regexp -line {(\d+)\s+unconstrained endpoints?} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints:\n$text"
  }
  if {[string trim $text] ne ""} {
    puts $text
  }
  puts "endpoints: all constrained"
}
