source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/1_floorplan.odb
source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($fp_halo * $dbu)}]

proc to_dbu {values} {
  set result {}
  foreach value $values {
    lappend result [expr {round($value * $::dbu)}]
  }
  return $result
}

# macros by their names as the netlist writes them, without escapes
set blocks [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set blocks [string map {\\ {}} [$inst getName]] $inst
  }
}

# macros, each with a hard keep-out over its halo
foreach macro $fp_macros {
  lassign $macro role master name x y orient
  if {![dict exists $blocks $name]} {
    error "macro $name ($role) not found"
  }
  set inst [dict get $blocks $name]
  if {[[$inst getMaster] getName] != $master} {
    error "$name is a [[$inst getMaster] getName], the plan has $master for $role"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "%-12s %-32s %10.3f %10.3f %s %s" $role $master [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $name]
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {$unplaced != {}} {
  error "macros outside the plan: $unplaced"
}

cut_rows -halo_width_x $fp_halo -halo_width_y $fp_halo

# soft keep-outs over narrow macro channels
foreach box $fp_blockages {
  set blockage [odb::dbBlockage_create $block {*}[to_dbu $box]]
  $blockage setSoft
}

# partial keep-outs, where the plan thins the cells to leave tracks for nets passing by
if {[info exists fp_partial]} {
  foreach item $fp_partial {
    lassign $item box density
    set blockage [odb::dbBlockage_create $block {*}[to_dbu $box]]
    $blockage setMaxDensity $density
  }
}

# pins, in the order and on the edges of the plan
foreach pin $fp_pins {
  lassign $pin name side layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {$loose != {}} {
  error "ports without a pin: $loose"
}

save_stage 2_macros_pins
