source [file join [file dirname [info script]] corners.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set max_fanout $::env(MAX_FANOUT)
file mkdir $::env(STAGE_DIR)/reports

# cells of the release layout, as the first ECO stage listed them
proc read_start_cells {} {
  set ::start [dict create]
  set in [open $::env(ECO_START_CELLS)]
  while {[gets $in line] >= 0} {
    dict set ::start [lindex $line 0] [lrange $line 1 2]
  }
  close $in
}

# every start cell that is still there stands where it stood; removed fill and dead gates aside
proc check_start_places {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [$inst getLocation] != [dict get $::start $name]} {
      lappend moved $name
    }
  }
  if {$moved != {}} {
    error "start cells moved: [llength $moved], such as [lrange $moved 0 9]"
  }
}

proc hold_start_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[is_start $inst] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc free_start_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc is_start {inst} {
  return [dict exists $::start [$inst getName]]
}

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![is_start $inst] && ![is_fill $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads that count against the fanout limit; diodes do not
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

# the net and every net that its buffers repeat, down the tree
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out != "NULL" && [llength [$out getBTerms]] == 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# each given pin moves to the nearest net of its buffer tree that has room under the fanout limit; a pin
# stays where no net has room, for the repair to buffer
proc spread_loads {iterms} {
  set moved 0
  set by_net [dict create]
  foreach iterm $iterms {
    dict lappend by_net [$iterm getNet] $iterm
  }
  dict for {net pins} $by_net {
    set tree [buffer_tree $net]
    set room [dict create]
    foreach candidate $tree {
      set driver [driver_of $candidate]
      if {$driver == ""} {
        continue
      }
      dict set room $candidate [list [expr {$::max_fanout - [load_count $candidate]}] [centre [$driver getInst]]]
    }
    foreach iterm $pins {
      set here [centre [$iterm getInst]]
      set best ""
      set best_distance 0
      dict for {candidate entry} $room {
        lassign $entry spare at
        if {$spare <= 0} {
          continue
        }
        set d [distance $here $at]
        if {$best == "" || $d < $best_distance} {
          set best $candidate
          set best_distance $d
        }
      }
      if {$best == "" || $best == $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set room $best [list [expr {[lindex [dict get $room $best] 0] - 1}] [lindex [dict get $room $best] 1]]
      dict set room $net [list [expr {[lindex [dict get $room $net] 0] + 1}] [lindex [dict get $room $net] 1]]
      incr moved
    }
  }
  return $moved
}

# legalization with every start cell held in place; a start cell that still moves stops the stage
proc legalize {} {
  set held [hold_start_cells]
  detailed_placement
  free_start_cells $held
  check_start_places
  check_placement
}

# new cells and how the edits stand against the release layout
proc report_changes {name} {
  set masters [dict create]
  foreach inst [new_cells] {
    dict incr masters [[$inst getMaster] getName]
  }
  set out [open $::env(STAGE_DIR)/reports/$name.cells.rpt w]
  set total 0
  foreach master [lsort [dict keys $masters]] {
    puts $out [format "%-28s %5d" $master [dict get $masters $master]]
    incr total [dict get $masters $master]
  }
  puts $out [format "%-28s %5d" "cells added" $total]
  close $out
  puts [exec cat $::env(STAGE_DIR)/reports/$name.cells.rpt]
}

proc save_eco_stage {name} {
  check_start_places
  save_stage $name
}
