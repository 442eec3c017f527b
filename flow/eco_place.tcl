source [file join [file dirname [info script]] eco_common.tcl]
read_start_cells
set cells [new_cells]

# each new cell goes to the middle of the placed pins it connects to, over a few rounds, so that cells
# between new cells follow them; nets of many pins (clock, reset, constants) pull nothing
set max_pins 16
set placed [dict create]
foreach inst [$block getInsts] {
  if {[is_start $inst]} {
    dict set placed $inst 1
  }
}
for {set round 0} {$round < 8} {incr round} {
  set moves [dict create]
  foreach inst $cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $max_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell != $inst && [dict exists $placed $cell]} {
          lassign [centre $cell] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {$xs != {}} {
      dict set moves $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  dict for {inst at} $moves {
    place_at $inst {*}$at
    dict set placed $inst 1
  }
}
set unplaced [lmap inst $cells {expr {[dict exists $placed $inst] ? [continue] : [$inst getName]}}]
if {$unplaced != {}} {
  error "new cells with no placed neighbour: [lrange $unplaced 0 9]"
}

# fill out of the way; the fill step puts back every filler that no new cell covers, under its own name
set out [open $::env(ECO_FILL_CELLS) w]
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill
  }
}
close $out
puts "fillers taken out: $fill"

# the new cells spread from there by the placer, with every start cell fixed (FIRM)
set held {}
foreach inst [$block getInsts] {
  if {[is_start $inst] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -incremental -skip_io -density $::env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_start_places
legalize

# new data loads on a start net that keeps release loads move behind one buffer beside its driver, so that the
# release paths see one small pin close by and none of the new wire
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0 || [string match $prefix* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver == "" || ![is_start [$driver getInst]]} {
    continue
  }
  set new_loads {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_start [$iterm getInst]]} {
      incr start_loads
    } elseif {[[$iterm getMTerm] getName] ni {RESET_B SCE SCD CLK}} {
      lappend new_loads $iterm
    }
  }
  if {$start_loads == 0 || $new_loads == {}} {
    continue
  }
  set name ${prefix}isolate[incr isolated]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATE_CELL)] $name]
  $buffer setSourceType TIMING
  set branch [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  place_at $buffer {*}[centre [$driver getInst]]
}
puts "start nets whose new loads sit behind a buffer: $isolated"
legalize

# new loads on a start net move to the nearest net of its buffer tree with room
set loads {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
        && [llength [$net getBTerms]] == 0 && ![string match $prefix* [$net getName]]} {
      lappend loads $iterm
    }
  }
}
puts "new loads on start nets: [llength $loads], moved within their buffer trees: [spread_loads $loads]"

global_connect
report_changes 2_place
save_eco_stage 2_place
