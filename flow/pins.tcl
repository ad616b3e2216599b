set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Spreads ports evenly from one point of an edge to another, in bus order, on
# the preferred tracks of the edge's layer.
proc spread_pins {edge ports from to} {
  global block tech die dbu
  if {$edge eq "north" || $edge eq "south"} {
    set layer [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
  } else {
    set layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
  }
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {8 * $width}]
  set names [lsort -dictionary $ports]
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {($from + ($index + 0.5) * $pitch) * $dbu}]
    set along [expr {($origin + round(($along - $origin) / $step) * $step) / double($dbu)}]
    switch $edge {
      south { set location [list $along [expr {$depth / 2}]] }
      north { set location [list $along [expr {[$die dy] / double($dbu) - $depth / 2}]] }
      west  { set location [list [expr {$depth / 2}] $along] }
      east  { set location [list [expr {[$die dx] / double($dbu) - $depth / 2}] $along] }
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique $names]
}

source flow/$design/pins.tcl

# Every port must have been given a side by the level's plan.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
