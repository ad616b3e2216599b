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

# The layout's constraints take scan_en's paths out of timing
# (write_layout_sdc), so the endpoints that it reaches are the only ones that
# may stand unconstrained. Any other fails the stage.
proc check_endpoints {} {
  tee -variable text -quiet {check_setup -unconstrained_endpoints -verbose}
  set listed [regexp -all -inline -line {^\s+\S+$} $text]
  set count 0
  if {[regexp -line {(\d+)\s+unconstrained endpoints?} $text -> count] && [llength $listed] != $count} {
    error "$count unconstrained endpoints, of which [llength $listed] are named:\n$text"
  }
  # The pins that scan_en reaches through its buffers and inverters.
  set behind_scan_enable {}
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set nets [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set behind_scan_enable [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  # Spare flops have their clock pins tied low, so their pins are never timed.
  set spare_pins 0
  set others [lmap pin $listed {
    set pin [string trim $pin]
    if {[dict exists $behind_scan_enable $pin]} continue
    if {[string match spare_* $pin]} {
      incr spare_pins
      continue
    }
    set pin
  }]
  if {[llength $others] > 0} {
    error "[llength $others] unconstrained endpoints not behind scan_en, such as [lrange $others 0 9]"
  }
  puts "endpoints: all constrained, but for [expr {$count - [llength $others] - $spare_pins}] behind scan_en and $spare_pins of spare flops"
}
