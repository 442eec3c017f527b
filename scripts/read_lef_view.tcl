source [file join [file dirname [info script]] def_pins.tcl]

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set top $::env(DESIGN_NAME)
set master [[ord::get_db] findMaster $top]
if {$master == "NULL"} {
  error "$::env(VIEW_LEF) has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# outline: the frozen core and the inset on every side
set width [$master getWidth]
set height [$master getHeight]
set outline [list [expr {$::env(PLACE_CORE_WIDTH) + 2 * $::env(PLACE_INSET)}] \
  [expr {$::env(PLACE_CORE_HEIGHT) + 2 * $::env(PLACE_INSET)}]]
set expected_width [expr {round([lindex $outline 0] * $dbu)}]
set expected_height [expr {round([lindex $outline 1] * $dbu)}]
if {$width != $expected_width || $height != $expected_height} {
  fail [format "size %.3f x %.3f um, the outline is %.3f x %.3f" [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] {*}$outline]
}
if {[$master getType] != "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# die of the routed DEF, whose coordinates the GDS keeps, so FOREIGN names the die's corner
set def [def_pins $::env(VIEW_DEF)]
lassign [dict get $def die] die_x die_y die_x1 die_y1
if {$die_x1 - $die_x != $expected_width || $die_y1 - $die_y != $expected_height} {
  fail [format "the DEF's die is not the outline %.3f x %.3f" {*}$outline]
}
set in [open $::env(VIEW_LEF)]
set text [read $in]
close $in
set foreign [regexp -all -inline -line "^\\s*FOREIGN $top (\\S+) (\\S+) ;" $text]
if {[llength $foreign] != 3 || round([lindex $foreign 1] * $dbu) != $die_x || round([lindex $foreign 2] * $dbu) != $die_y} {
  fail "FOREIGN [lrange $foreign 1 end] is not the die's corner ([expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}]) in the GDS"
}

# pins against the routed DEF, moved by the die's corner
set expected [dict get $def pins]
set supply_layer $::env(VIEW_SUPPLY_LAYER)
set open_layer $::env(VIEW_OPEN_LAYER)
set found {}
set layers [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend found $name
  if {![dict exists $expected $name]} {
    fail "pin $name is not in the DEF"
    continue
  }
  set want [dict get $expected $name]
  set direction [string tolower [$mterm getIoType]]
  set use [string tolower [$mterm getSigType]]
  if {$direction != [dict get $want direction] || $use != [dict get $want use]} {
    fail "pin $name is $direction $use, the DEF has [dict get $want direction] [dict get $want use]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$use == "signal"} {
        if {[$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != $width && [$box yMax] != $height} {
          fail "pin $name lies off the edge at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
        }
        dict incr layers $layer
      } elseif {$layer != $supply_layer} {
        fail "supply pin $name has a shape on $layer, not $supply_layer"
      }
      if {$layer == $open_layer} {
        fail "pin $name has a shape on $open_layer"
      }
    }
  }
  set moved {}
  foreach shape [dict get $want shapes] {
    lassign $shape layer x0 y0 x1 y1
    lappend moved [list $layer [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]]
  }
  if {[lsort $shapes] != [lsort $moved]} {
    fail "pin $name has shapes [lrange [lsort $shapes] 0 3], the DEF [lrange [lsort $moved] 0 3]"
  }
}
foreach name [dict keys $expected] {
  if {$name ni $found} {
    fail "DEF pin $name is missing"
  }
}

# obstructions: exactly the listed layers, inside the outline
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    fail "obstruction on $layer leaves the outline"
  }
}
if {[lsort $blocked] != [lsort $::env(VIEW_OBS_LAYERS)]} {
  fail "obstructions on [lsort $blocked], expected [lsort $::env(VIEW_OBS_LAYERS)]"
}

set signal [dict size [dict filter $expected script {name pin} {expr {[dict get $pin use] == "signal"}}]]
puts [format "lef %s: %.2f x %.2f um, %d pins (%d signal: %s), supply on %s, obstructions on %s" $top \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $found] $signal \
  [join [lmap {layer count} $layers {list $layer $count}] {, }] $supply_layer [join $blocked { }]]
foreach text $failures {
  puts "FAIL lef: $text"
}
if {$failures != {}} {
  error "[llength $failures] faults in $::env(VIEW_LEF)"
}
