set halo $::env(MACRO_HALO)

# Lanes sit on a grid that is both a multiple of the site and row and of the
# M4 and M5 pitch, so that the pins of plain and mirrored copies meet the
# top's tracks.
proc on_lane_grid {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $pitch}
}

# LANE ARRAY
# Lanes of the north row stand plain and those of the south row are mirrored,
# so that every lane's fill and control pins face the horizontal channel.
# Lane l takes column l / 2 and row l % 2, counted from the west and north.
set lanes {}
foreach master $::env(BLOCKS) {
  lappend lanes {*}[insts_of_master $master]
}
set lane [lindex $lanes 0]
set lane_width [macro_width $lane]
set lane_height [macro_height $lane]
set column_step [on_lane_grid [expr {$lane_width + $::env(LANE_CHANNEL)}] 0.432 up]
set row_step [on_lane_grid [expr {$lane_height + $::env(LANE_CHANNEL)}] 2.16 up]
set array_width [expr {$column_step + $lane_width}]
set array_west [on_lane_grid [expr {$core_ux - $::env(EAST_STRIP) - $array_width}] 0.432 down]
set array_south $core_ly
foreach lane $lanes index {0 1 2 3} {
  set x [expr {$array_west + ($index / 2) * $column_step}]
  if {$index % 2 == 0} {
    put_macro $lane $x [expr {$array_south + $row_step}] R0 $::env(LANE_HALO)
  } else {
    put_macro $lane $x $array_south MX $::env(LANE_HALO)
  }
}

# CHANNELS
# The channels between the lanes carry repeaters only. Soft blockages keep the
# placer's logic out of them and still let repair put buffers there.
proc soft_blockage {lx ly ux uy} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
                  [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}
set array_north [expr {$array_south + $row_step + $lane_height}]
soft_blockage $array_west [expr {$array_south + $lane_height}] \
  [expr {$array_west + $array_width}] [expr {$array_south + $row_step}]
soft_blockage [expr {$array_west + $lane_width}] $array_south \
  [expr {$array_west + $column_step}] $array_north

# MEMORY COLUMNS
# Four columns of two stand west of the lanes. The first column holds the
# capture buffer at the west edge and the second the engine's register files
# in its north tier, where the engine's last stages meet the fill bus at the
# horizontal channel. Both turn their pins to the engine channel between
# them. The last two hold the trial stores and face the channel of the trial
# multiply.
proc memories {master pattern} {
  set found {}
  foreach inst [insts_of_master $master] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set capture [memories fakeram_256x128 *u_capture*]
set snapshots [memories fakeram_256x128 *snapshot*]
set trials [memories fakeram_256x128 *trial*]
set register_files [concat [insts_of_master fakeregfile_128x64] [insts_of_master fakeregfile_64x64]]

set column_width [macro_width [lindex $capture 0]]
set tier_height [snap_y [expr {$core_ly + [macro_height [lindex $capture 0]]}] up]
set channel [expr {($array_west - $core_lx - 4 * $column_width - 5 * $halo) / 2}]
set column_x [list $core_lx]
lappend column_x [snap_x [expr {[lindex $column_x 0] + $column_width + 2 * $halo + $channel}] up]
# The middle two columns stand back to back. The kit's 0.04 um of M4 spacing
# between their edge shapes puts the third a site further east.
lappend column_x [snap_x [expr {[lindex $column_x 1] + $column_width + 0.04}] up]
lappend column_x [snap_x [expr {[lindex $column_x 2] + $column_width + 2 * $halo + $channel}] up]

put_macro [lindex $capture 0] [lindex $column_x 0] $core_ly MY $halo
put_macro [lindex $snapshots 0] [lindex $column_x 0] $tier_height MY $halo

put_macro [lindex $snapshots 1] [lindex $column_x 1] $core_ly R0 $halo
set y $tier_height
foreach register_file $register_files {
  put_macro $register_file [lindex $column_x 1] $y R0 $halo
  set y [snap_y [expr {$y + [macro_height $register_file]}] up]
}

put_macro [lindex $trials 0] [lindex $column_x 2] $core_ly MY $halo
put_macro [lindex $trials 1] [lindex $column_x 2] $tier_height MY $halo
put_macro [lindex $trials 2] [lindex $column_x 3] $core_ly R0 $halo
put_macro [lindex $trials 3] [lindex $column_x 3] $tier_height R0 $halo

# FENCES
# The register block keeps to a band along the north edge under the register
# pins, and the scoring unit to the east strip behind the hand-off pins. The
# regions are marked inclusive, but placement keeps other cells out of them,
# so each is sized for its unit alone. Synthesis names only the flops of a
# unit, so each fence also takes the logic that feeds nothing but its
# members, found backwards from the flops.
proc unit_cells {pattern} {
  global block
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
  set frontier [dict keys $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if {![$source isOutputSignal] || [dict exists $members $driver]
              || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
            continue
          }
          set private 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set private 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                set private 0
              }
            }
          }
          if {$private} {
            dict set members $driver 1
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $members]
}

proc fence {name pattern lx ly ux uy} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members [unit_cells $pattern]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] instances"
}

set register_east [expr {$core_lx + $::env(REGISTER_SPAN) * ($array_west - $core_lx)}]
fence register_block u_regs.* $core_lx [expr {$core_uy - $::env(REGISTER_DEPTH)}] $register_east $core_uy
fence scoring u_score.* [expr {$array_west + $array_width}] $core_ly $core_ux $core_uy
