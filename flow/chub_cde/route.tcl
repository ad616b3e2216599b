# LAYERS
# The top's signals run on M2 to M7 and cross the lanes on M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7

# GLOBAL ROUTE
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Electrical repair on the global routes buffers every net that runs into or
# over the lanes and memories for sharper edges. That was 11,500 buffers for
# one net over its limit, and setup fell from -54 to -396 ps, so the top
# repairs slew and load after the tree and on the extracted wires of the ECO
# stage, where the same repair takes about 500 buffers.
set repair_design_on_global_routes 0

# DETAILED ROUTE
set route_seed 1

# EXTRACTION
# Sign-off extracts with the kit's via resistances, which the technology
# views leave at zero. The top's nets that cross the lanes climb to M6 and M7
# through many cuts. Without them the ECO stage found no slew fault where
# sign-off found 114, so the ECO and final stages extract with the same cut
# resistances, taken from the platform's wire settings in kilohms.
set cut_resistances {}
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> layer resistance]} {
    dict set cut_resistances $layer [expr {$resistance * 1000.0}]
  }
}
close $settings

# TEST MODE FANOUT
# test_mode is held by case analysis in both modes, so no repair buffers its
# net, which runs from the north edge to 12 pins in the lanes' channels and
# the west region. Buffered at the ECO stage, its port buffer drove all of
# them, and the ECO's repair, which has no wires for a net made in the same
# stage, let 485 ps stand at the lanes' pins (flow timer at SS). Before
# routing, the loads are gathered into groups that lie within 60 um of the
# group's first load, each group gets a BUFx4 at its centre, and the port
# gets its buffer here, so that the ECO stage reads the routed net and can
# repair it.
proc buffer_static_fanout {port} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {60 * $dbu}]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  set groups {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index [concat [lindex $groups $index] [list $load]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $load]
    }
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set pins [get_pins [lmap load $group {lindex $load 2}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -buffer_name ${port}_fanout_$index -net_name ${port}_fanout_net_$index -location [list $x $y]]
    set_dont_touch $buffer
    incr index
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name input_buffer -net_name input_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set_dont_touch $buffer
  puts "fanout: $port drives [llength $loads] loads through [llength $groups] buffers"
}

# LANE SCAN PORTS
# Each lane's scan ports run straight to the top's pins over the vertical
# channel, 110 to 220 um away across a lane. The repairs' buffers on these
# nets can only stand in rows, and one build placed them around the west
# region, about 390 um for a path of 170, which missed setup by 25 ps that no
# repair won back. Before routing, each such net loses those buffers and gets
# a BUFx12f at the top's pin and one where the vertical and horizontal
# channels cross, so that only the short run along the horizontal channel
# and the run over the lane are wire alone. Later repairs may still size or
# add to them. Delay cells that hold repair put on these nets go with the
# buffers, and the later hold repairs size the path again.
proc buffer_lane_scan_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      lappend lanes $inst
    }
  }
  set west_edge {}
  set east_edge {}
  set low_edge {}
  set high_edge {}
  foreach lane $lanes {
    set box [$lane getBBox]
    lappend west_edge [$box xMin]
    lappend east_edge [$box xMax]
    lappend low_edge [$box yMin]
    lappend high_edge [$box yMax]
  }
  set west_column_end [lindex [lsort -integer $east_edge] 0]
  set east_column_start [lindex [lsort -integer -decreasing $west_edge] 0]
  set south_row_end [lindex [lsort -integer $high_edge] 0]
  set north_row_start [lindex [lsort -integer -decreasing $low_edge] 0]
  set crossing [list [expr {($west_column_end + $east_column_start) / 2.0 / $dbu}] \
    [expr {($south_row_end + $north_row_start) / 2.0 / $dbu}]]
  set index 0
  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {!([string match scan_in* $pin] || [string match scan_out* $pin]) || $net eq "NULL"} {
        continue
      }
      set chain {}
      set input [string match scan_in* $pin]
      while {[llength [$net getBTerms]] == 0} {
        set next {}
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [[$inst getMaster] getName]
          if {$inst eq $lane || ![regexp {^(BUF|HB)} $master] || [$inst isDoNotTouch]} {
            continue
          }
          if {$input && [$other isOutputSignal]} {
            set next [[$inst findITerm A] getNet]
          } elseif {!$input && [$other isInputSignal] && [llength [$net getITerms]] == 2} {
            set next [[$inst findITerm Y] getNet]
          }
          if {$next ne ""} {
            lappend chain [$inst getName]
            break
          }
        }
        if {$next eq ""} {
          error "lane scan port [$lane getName]/$pin: no buffer path to a top pin"
        }
        set net $next
      }
      if {[llength $chain] > 0} {
        remove_buffers {*}$chain
      }
      set bterm [lindex [[$iterm getNet] getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found x y
      set at_pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set lane_pin [get_pins [string map {\\ {}} "[$lane getName]/$pin"]]
      if {$input} {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $lane_pin \
          -buffer_name lane_scan_$index -net_name lane_scan_net_$index -location $crossing]
        incr index
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
          -buffer_name lane_scan_$index -net_name lane_scan_net_$index -location $at_pin]
      } else {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $lane_pin] \
          -buffer_name lane_scan_$index -net_name lane_scan_net_$index -location $crossing]
        incr index
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
          -buffer_name lane_scan_$index -net_name lane_scan_net_$index -location $at_pin]
      }
      incr index
    }
  }
  puts "lane scan ports: $index buffers, crossing at $crossing"
}

proc level_route {} {
  buffer_static_fanout test_mode
  buffer_lane_scan_ports
}

# Arrival of the rising clock edge at a pin in ps, midway between early and
# late, as the port budgets count it.
proc eco_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Mean arrival of the clock at the lane's registers in ps from its clock pin,
# which flow/views.tcl writes beside each of the lane's timing views.
proc lane_register_insertion {corner} {
  set path [string map [list CORNER $corner .lib .insertion] [lindex $::env(BLOCK_LIBS) 0]]
  if {![file exists $path]} {
    error "$path is missing"
  }
  set source [open $path]
  set fields [split [string trim [read $source]]]
  close $source
  lindex $fields 0
}

# CAPTURE PORT AT THE ECO
# The port buffers go in here, ahead of the repairs, and the capture memory's
# clock buffer is then sized on the extracted wires.
# Its size moves the memory's clock by about 35 ps at SS and 18 ps at FF,
# which trades setup on the capture inputs at SS against their hold at FF. The
# size taken gives the best setup once hold is held to the repair's margin.
# A size whose hold falls short of the margin gets padding, which costs a
# delay cell on each padded path for each 9 ps or part of the shortfall at
# FF: BUFx4_R went from 24.4 ps of setup to 0.5 ps once padded for 4.4 ps of
# hold, and from 54.7 to -0.1 ps for 16.4 ps. Each such cell counts 24 ps
# less setup.
proc level_eco {} {
  global bare_inputs hold_margin
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # LANE CLOCK BALANCE
  # The tree step sets the buffers at each lane's clock pin on placement
  # estimates. With M6 pairs every 5.4 um the routed top's own registers came
  # 23 ps later in flat timing than in release 1.3, and u_lane0 and u_lane1
  # read 32.4 ps early against them, beyond the 30 ps that the lanes' port
  # budgets leave. Here, on the extracted wires, a lane's registers stand at
  # its pin's arrival plus their mean insertion in the routed lane, which its
  # views give; the midway of the view's shortest and longest clock path read
  # 29 ps more. A lane more than 25 ps early, 5 ps inside the budget for the
  # stage's reading against flat timing, gets as many more buffers beside its
  # pin as bring it nearest the top's mean at SS, each counted at the delay
  # of the buffer that drives the pin. A lane within that is left alone:
  # every lane made later moves the block's mean arrival, from which flat
  # timing counts the capture port's budget, and a lane balanced to the top's
  # mean took the final revision's capture setup from +3.0 to -1.1 ps there.
  set register_mean [mean_clock_arrival clk SS]
  set insertion [lane_register_insertion SS]
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    set pin [$lane findITerm clk]
    set pin_name "[$lane getName]/clk"
    set arrival [eco_clock_arrival $pin_name SS]
    set driver [[$pin getNet] getFirstOutput]
    set stage [expr {$arrival - [eco_clock_arrival "[[$driver getInst] getName]/A" SS]}]
    set gap [expr {$register_mean - $arrival - $insertion}]
    set count [expr {$gap > 25.0 ? max(1, int(floor($gap / $stage + 0.5))) : 0}]
    puts [format "eco: lane clock %s registers %+.1f ps from the top's mean at SS, %d more buffers of %.1f ps" \
      [$lane getName] [expr {-$gap}] $count $stage]
    lassign [$pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -buffer_name clkbuf_[$lane getName]_eco_$index -net_name clknet_[$lane getName]_eco_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # The tool appends a number to the net's name, so the net is found at the pin.
      [[$lane findITerm clk] getNet] setSigType CLOCK
    }
  }

  # RESET HOLD IN SHIFT
  # The functional constraints check no hold from rst_n, which is
  # asynchronous there, but in shift mode the tester drives it and it reaches
  # the synchronizer's first stage and, through the test-mode bypass, the
  # distribution register. Sign-off read -22.6 and -5.4 ps of hold there at
  # FF. Two delay cells at the pin give both about 40 ps, against 943 ps of
  # setup bound. The port buffer goes in ahead of them below.
  # reg_rst_n read -2.0 ps at its synchronizer once its own register was in,
  # and takes one cell. A second ECO round finds the cells in place.
  foreach {port stages} {rst_n 2 reg_rst_n 1} {
    if {[llength [get_cells -quiet ${port}_delay_*]] > 0} {
      continue
    }
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_delay_$stage -net_name ${port}_delay_net_$stage \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      set_dont_touch $delay
    }
  }
  # PORT BUFFERS AHEAD OF THE REPAIRS
  # Put in after hold repair, a port buffer adds its delay to padding that
  # was sized without it. cap_valid came out with four delay cells ahead of
  # ready_n_q, 117 ps at SS, and missed setup by 21 ps. So the padding on
  # the capture port's paths is taken out here, every port buffer goes in,
  # and the hold repair below pads them again.
  set padding {}
  foreach path [find_timing_paths -from [get_ports {cap_valid cap_data[*]}] -path_delay max \
                  -group_path_count 400 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match "hold*" [get_full_name $cell]] && [get_full_name $cell] ni $padding} {
        lappend padding [get_full_name $cell]
      }
    }
  }
  if {[llength $padding] > 0} {
    remove_buffers {*}$padding
  }
  puts "eco: [llength $padding] delay cells taken off the capture port's paths"
  # A delay cell next to a port counted as its buffer, so the bare inputs
  # are found again once the padding is out.
  set bare_inputs [find_bare_inputs]
  puts "eco: [llength $bare_inputs] inputs without a buffer once the padding is out"
  foreach bterm $bare_inputs {
    set name [$bterm getName]
    set cell [expr {[string match "cap_*" $name] ? "BUFx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name input_buffer -net_name input_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch $buffer
  }
  set bare_inputs {}

  set capture_clock [[$block findInst u_capture.u_buffer.u_macro] findITerm clk]
  set capture_buffer [[[$capture_clock getNet] getFirstOutput] getInst]
  set candidates {}
  foreach size {x4 x6f x8 x12f} {
    foreach flavour {L R} {
      set master [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$flavour]
      $capture_buffer swapMaster $master
      set setup [get_property [lindex [find_timing_paths -from [get_ports {cap_data[*]}] -path_delay max] 0] slack]
      set hold [get_property [lindex [find_timing_paths -from [get_ports {cap_data[*]}] -path_delay min] 0] slack]
      set score [expr {$setup - 24.0 * ceil(max(0.0, $hold_margin - $hold) / 9.0)}]
      lappend candidates [list $score $master $setup $hold]
      puts [format "eco: capture clock with %s, setup %.1f ps, hold %.1f ps" [$master getName] $setup $hold]
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] score master setup hold
  $capture_buffer swapMaster $master
  puts [format "eco: capture clock buffer %s, setup %.1f ps, hold %.1f ps" [$master getName] $setup $hold]
}
