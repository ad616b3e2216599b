source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/$design/cts.tcl
source flow/$design/route.tcl
source flow/metal_eco_edits.tcl
set work_dir $build_dir/metal_eco
file mkdir $work_dir

# START LAYOUT
# A scratch session from the start's DEF: every net here but those of the
# edit is turned into fixed special wiring, which the router cannot move.
# Only the edited nets' new wires leave this session.
read_physical_views
read_def $::env(START_DIR)/6_final.def
set block [ord::get_db_block]
set touched [apply_eco [read_eco_file $::env(ECO_FILE)]]
puts "metal eco: [llength $touched] nets to route: [join $touched {, }]"

# HELD WIRING
# Each shape of a held net becomes a special box on its layer, and a via its
# boxes on their layers, so that the wiring is held exactly as it stands.
proc via_boxes {shape} {
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  set boxes [$via getBoxes]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set dx [expr {[$shape xMin] - $x_min}]
  set dy [expr {[$shape yMin] - $y_min}]
  return [lmap box $boxes {
    list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }]
}

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[$net getName] in $touched} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set boxes [via_boxes $shape]
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      odb::dbSBox_create $special {*}$box NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as $shapes special shapes"

# ROUTE
# The new wires stay on M4 and below, so that M5 and up keep their masks.
set eco_top_layer M4
set_routing_layers -signal $route_bottom_layer-$eco_top_layer
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $work_dir/congestion.rpt
set router_options [expr {[info exists ::env(ROUTER_OPTIONS)] ? $::env(ROUTER_OPTIONS) : ""}]
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $eco_top_layer \
  -or_seed $route_seed \
  -output_drc $work_dir/route_drc.rpt \
  {*}$router_options

# A marker left by the router stops the stage.
set markers [read [open $work_dir/route_drc.rpt]]
if {[string trim $markers] ne ""} {
  error "metal eco: the router left markers, see $work_dir/route_drc.rpt"
}

# ROUTED NETS
# The new wires are written as the steps of the database's wire encoding, one
# a line (net, step, values), for the final session to lay again.
set steps [dict create \
  $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
  $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via $odb::dbWireDecoder_RECT rect \
  $odb::dbWireDecoder_END_DECODE end]
set routes [open $work_dir/routes.txt w]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal eco: $name was not routed"
    }
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set code [$decoder next]
    if {![dict exists $steps $code]} {
      error "metal eco: wire step $code of $name is not carried over"
    }
    switch [dict get $steps $code] {
      path {
        puts $routes [list $name path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      point {
        puts $routes [list $name point {*}[$decoder getPoint]]
      }
      point_ext {
        puts $routes [list $name point_ext {*}[$decoder getPoint_ext]]
      }
      via {
        puts $routes [list $name via [[$decoder getVia] getName]]
      }
      tech_via {
        puts $routes [list $name tech_via [[$decoder getTechVia] getName]]
      }
      rect {
        puts $routes [list $name rect {*}[$decoder getRect]]
      }
      end {
        break
      }
    }
  }
}
close $routes
puts "metal eco: routes of [llength $touched] nets written"
