source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set_thread_count $::env(THREADS)
set gds_block_lefs $::env(BLOCK_LEFS)
source flow/checks.tcl
source flow/corners.tcl
source flow/$design/cts.tcl
source flow/$design/route.tcl
source flow/metal_eco_edits.tcl
set reports $build_dir/reports
file mkdir $reports

# START LAYOUT
# The routed database of the revision's release, with its fill.
read_physical_views
read_corner_libraries {SS FF}
read_db $start_dir/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $start_dir/4_cts.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists cut_resistances]} {
  dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# TIMING OF THE CHANGED PATHS
# Worst setup at SS and hold at FF through the driver of every edited net
# but the tie nets, and through the outputs of the edited cells, before and
# after the edit, on extracted wires.
set edits [read_eco_file $::env(ECO_FILE)]
set edited_nets {}
set edited_cells {}
foreach edit $edits {
  lassign $edit verb first second
  if {$verb in {connect disconnect}} {
    lappend edited_nets $second
    lappend edited_cells [string range $first 0 [expr {[string last / $first] - 1}]]
  }
}

# The drivers of the edited nets, and the outputs of the edited cells.
proc driver_pins {names cells} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $cells {
    set inst [$block findInst $name]
    foreach iterm [expr {$inst eq "NULL" ? {} : [$inst getITerms]}] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [regexp {^spare_\d+_(low\d+|high)$} $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [lsort -unique $pins]
}

proc path_slacks {label pins} {
  global reports build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/metal_eco/$label.spef
  read_spef $build_dir/metal_eco/$label.spef
  set table [open $reports/metal_eco_${label}_paths.rpt w]
  puts $table [format "%-48s %12s %12s" "through" "setup SS" "hold FF"]
  foreach pin $pins {
    set object [get_pins [string map {[ \\[ ] \\]} $pin]]
    set slacks {}
    foreach {delay corner} {max SS min FF} {
      set path [lindex [find_timing_paths -through $object -path_delay $delay -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
    puts $table [format "%-48s %12s %12s" $pin {*}$slacks]
  }
  close $table
  puts "metal eco: $label\n[read [open $reports/metal_eco_${label}_paths.rpt]]"
}

file mkdir $build_dir/metal_eco
path_slacks before [driver_pins $edited_nets $edited_cells]

# EDIT
set cells_before [cell_list]
set touched [apply_eco $edits]
puts "metal eco: [llength $touched] nets edited"

# NEW WIRES
# The edited nets lose their wires and take those of the scratch session, in
# which every other net was held as it stands.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set tech [ord::get_db_tech]
set encoder ""
set current ""
set routes [open $build_dir/metal_eco/routes.txt]
foreach line [split [read $routes] "\n"] {
  if {$line eq ""} {
    continue
  }
  set values [lassign $line name step]
  if {$name ni $touched} {
    error "metal eco: routes.txt holds $name, which the edit does not touch"
  }
  if {$name ne $current} {
    if {$encoder ne ""} {
      $encoder end
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [$block findNet $name]]
    set current $name
  }
  switch $step {
    path {
      $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
    }
    point - point_ext {
      $encoder addPoint {*}$values
    }
    via {
      $encoder addVia [$block findVia [lindex $values 0]]
    }
    tech_via {
      $encoder addTechVia [$tech findVia [lindex $values 0]]
    }
    rect {
      $encoder addRect {*}$values
    }
    default {
      error "metal eco: unknown step $step in routes.txt"
    }
  }
}
close $routes
if {$encoder ne ""} {
  $encoder end
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal eco: $name has no wire"
  }
}

# CELL LIST
# No cell may be added, removed, moved, turned or resized, fill included.
set cells_after [cell_list]
set changes {}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "removed $name $cell"
  } elseif {[dict get $cells_after $name] ne $cell} {
    lappend changes "changed $name $cell -> [dict get $cells_after $name]"
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "added $name $cell"
  }
}
set report [open $reports/metal_eco_cells.rpt w]
puts $report "[dict size $cells_before] cells before, [dict size $cells_after] after, [llength $changes] changed"
foreach change $changes {
  puts $report $change
}
close $report
if {[llength $changes] > 0} {
  error "metal eco: [llength $changes] cells changed, such as [lindex $changes 0]"
}

# STAGE CHECKS
check_supply_pins

# OUTPUTS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
path_slacks after [driver_pins $edited_nets $edited_cells]
file copy -force $build_dir/metal_eco/after.spef $build_dir/6_final.spef

# GDS
# Streamed from the DEF with the kit's cell drawings and the lanes merged in,
# as the final stage does.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MEMORIES) {
  lappend lefs $platform_dir/lef/$memory.lef
}
lappend lefs {*}[glob -nocomplain {*}$gds_block_lefs]
set arguments [list --def $build_dir/6_final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --output $build_dir/6_final.gds]
foreach lef $lefs {
  lappend arguments --lef [file normalize $lef]
}
foreach vt {R L SL} {
  lappend arguments --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach block_name $::env(BLOCKS) {
  lappend arguments --block-gds [file normalize build/$block_name/6_final.gds]
}
puts [exec $::env(PYTHON_EXE) flow/merge_gds.py {*}$arguments 2>@1]
