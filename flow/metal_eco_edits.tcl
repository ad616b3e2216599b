# ECO FILE
# One edit a line, as a Tcl list whose last word is the reason:
#   use SPARE MASTER REASON
#   create NET REASON
#   disconnect INSTANCE/PIN NET REASON
#   connect INSTANCE/PIN NET REASON
# Every line is checked against the database before it acts, so a file made
# for one revision stops on the other.
proc read_eco_file {path} {
  set edits {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count]} {
      error "$path:$number: not a list: $line"
    }
    set verb [lindex $line 0]
    set counts {use 4 create 3 disconnect 4 connect 4}
    if {![dict exists $counts $verb]} {
      error "$path:$number: unknown edit '$verb'"
    }
    set expected [dict get $counts $verb]
    if {$count != $expected || [string trim [lindex $line end]] eq ""} {
      error "$path:$number: '$verb' takes [expr {$expected - 2}] names and a reason"
    }
    lappend edits [lrange $line 0 end-1]
  }
  close $file
  if {[llength $edits] == 0} {
    error "$path holds no edit"
  }
  return $edits
}

proc eco_iterm {block pin_path} {
  set split [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    error "eco: no instance for $pin_path"
  }
  set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_path"
  }
  return $iterm
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# A spare may only be taken where it stands: fixed, of the master named, every
# input on its island's tie nets and its output open.
proc check_free_spare {inst master} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "eco: $name is [$inst getPlacementStatus], not fixed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_(low\d+|high)$} [$net getName]])} {
      error "eco: $name/$pin is not on a tie net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco: $name/$pin already drives [$net getName]"
    }
  }
}

# Applies the edits to the loaded block and returns the nets whose pins
# changed, new nets included. Spares and tie nets are kept from repairs by
# dont_touch, which also refuses new connections, so it is lifted for the
# edit and set again afterwards.
proc apply_eco {edits} {
  set block [ord::get_db_block]
  set touched {}
  set spares {}
  set held {}
  foreach edit $edits {
    lassign $edit verb first second
    switch $verb {
      use {
        set inst [$block findInst $first]
        if {$inst eq "NULL"} {
          error "eco: no spare $first"
        }
        check_free_spare $inst $second
        lappend spares $inst
      }
      create {
        if {[$block findNet $first] ne "NULL"} {
          error "eco: net $first already exists"
        }
        odb::dbNet_create $block $first
        dict set touched $first 1
      }
      disconnect - connect {
        set iterm [eco_iterm $block $first]
        set net [eco_net $block $second]
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] && $inst ni $spares} {
          error "eco: $first belongs to a spare that no 'use' line takes"
        }
        foreach object [list $inst $net] {
          if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
          }
        }
        if {$verb eq "disconnect"} {
          if {[$iterm getNet] ne $net} {
            error "eco: $first is on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}], not $second"
          }
          $iterm disconnect
        } else {
          if {[$iterm getNet] ne "NULL"} {
            error "eco: $first is still on [[$iterm getNet] getName]"
          }
          $iterm connect $net
        }
        dict set touched $second 1
      }
    }
  }

  # Every spare taken must be wholly in use, off its tie nets.
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [regexp {^spare_\d+_(low\d+|high)$} [$net getName]]} {
        error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left unused"
      }
    }
  }
  foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  return [lsort [dict keys $touched]]
}

# Master, place, orientation and status of every instance, fill included.
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
