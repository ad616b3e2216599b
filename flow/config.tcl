# The level's config.mk is read here as well as by make, so that a stage
# started by hand sees the same values.
set design $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set config [open flow/$design/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]
      && ![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
close $config

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::env(MEMORIES) {
    read_lef $platform_dir/lef/$memory.lef
  }
  foreach block_lef [glob -nocomplain {*}$::env(BLOCK_LEFS)] {
    read_lef $block_lef
  }
}

# LAYOUT CONSTRAINTS
# Sign-off holds scan_en by case analysis in each mode, so that no path from
# it is timed there. The layout's copy of the functional constraints leaves
# it free instead: the shift paths into the scan inputs are then timed for
# hold repair, and its nets are seen and buffered for slew and load. Its own
# paths are taken out of timing in the copy, so that no repair pads or
# speeds up a path that no mode times. The line is matched whole, and a
# source without it stops the stage.
proc write_layout_sdc {source target} {
  set held "set_case_analysis 0 \[get_ports scan_en\]"
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  foreach line $lines {
    if {[string trim $line] ne $held} {
      lappend kept $line
    }
  }
  if {[llength $kept] != [llength $lines] - 1} {
    error "$source: no single line '$held' to take out for the layout"
  }
  set output [open $target w]
  puts $output [join $kept "\n"]
  puts $output "# Layout only: scan_en is free here, and sign-off times no path from it in any mode."
  puts $output "set_false_path -from \[get_ports scan_en\]"
  close $output
}

# FENCES
# The legalizer keeps a cell that belongs to no fence out of every fence. A
# cell that the tree builder or a repair puts inside a fence, beside the
# cells it serves, joins that fence before each legalization, so that it
# stays there rather than being pushed out into the channels around it.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  if {[llength $fences] == 0} {
    return 0
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined cells joined"
  return $joined
}

proc legalize {} {
  join_fences
  detailed_placement
}

# ELECTRICAL REPAIR
# The two small delay cells are freed after placement for hold repair, and
# the electrical repair would also take them as buffers: at the top one of
# them drove 92 um of the test_mode net, and sign-off read 355 ps on it at SS
# against 320 allowed. They are barred while slew and load are repaired.
proc repair_electrical {} {
  set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}
  set_dont_use $delay_cells
  repair_design
  unset_dont_use $delay_cells
}

# PORT BUFFERS
# Sign-off wants a buffer at each input that switches. An input whose net
# reaches anything but a buffer or a delay cell has none.
proc find_bare_inputs {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Each bare input gets a buffer at its pin, kept from every later repair, so
# that each repair times its paths through it. The capture inputs have a
# third of a cycle to the capture memory and take the LVT buffer. Clock
# inputs and the inputs that the level buffers itself are skipped.
proc buffer_inputs {skipped} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [find_bare_inputs] {
    set name [$bterm getName]
    if {$name in $skipped} {
      continue
    }
    set cell [expr {[string match "cap_*" $name] ? "BUFx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name input_buffer -net_name input_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch $buffer
    incr count
  }
  puts "ports: $count input buffers"
}
