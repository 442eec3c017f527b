source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/6_scan_stitch.odb

set block [ord::get_db_block]
set gate_cell $::env(CLOCK_GATE_CELL)
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
set clock_ports $::env(CLOCK_GATE_SPLIT_PORTS)
set max_span [expr {round($::env(CLOCK_GATE_MAX_SPAN) * [$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# width and height of the box around a list of {pin x y}
proc extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# split a list of {pin x y} into the given number of parts of nearly equal size, each time across the
# longer side of the box; a part whose box still measures more than the span limit, width plus height, is halved
proc bisect {sinks parts} {
  lassign [extent $sinks] width height
  if {$parts == 1} {
    if {[llength $sinks] == 1 || $width + $height <= $::max_span} {
      return [list $sinks]
    }
    set parts 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set low_count [expr {round(double([llength $sinks]) * $low_parts / $parts)}]
  return [concat [bisect [lrange $sorted 0 [expr {$low_count - 1}]] $low_parts] \
    [bisect [lrange $sorted $low_count end] [expr {$parts - $low_parts}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# gates on the clock ports named, and the sinks of their gated clocks
set gates [dict create]
set others 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $gate_cell} {
    continue
  }
  set ports [lmap bterm [[[$inst findITerm CLK] getNet] getBTerms] {$bterm getName}]
  if {$ports == {}} {
    error "[$inst getName] is not clocked from a port"
  }
  if {[lindex $ports 0] in $clock_ports} {
    dict set gates [$inst getName] $inst
  } else {
    incr others
  }
}
if {[dict size $gates] == 0} {
  error "no $gate_cell on $clock_ports"
}

set report [open $::env(PLACE_DIR)/reports/6_1_split_clock_gates.txt w]
puts $report [format "%-56s %6s %6s %8s %10s" gate sinks parts largest "span (um)"]
set split 0
set copies 0
foreach name [lsort [dict keys $gates]] {
  set gate [dict get $gates $name]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net == "NULL"} {
    error "$name drives no net"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  lassign [extent $sinks] width height
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "[$net getName] reaches a port, so $name is not split"
  }

  # the original keeps the first part and its names, each copy takes one other part on a net of its own
  set parts [bisect $sinks [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]]
  set largest 0
  set span 0
  foreach part $parts index [lsearch -all $parts *] {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "${name}_part$index"]
      $cell setSourceType TIMING
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
      $part_net setSigType [$net getSigType]
      [$cell findITerm GCLK] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr copies
    }
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    place_at $cell [expr {[tcl::mathop::+ {*}$xs] / [llength $part]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $part]}]
    set largest [expr {max($largest, [llength $part])}]
    set span [expr {max($span, [tcl::mathop::+ {*}[extent $part]])}]
  }
  puts $report [format "%-56s %6d %6d %8d %10.0f" $name [llength $sinks] [llength $parts] $largest \
    [expr {double($span) / [$block getDbUnitsPerMicron]}]]
  incr split
}
close $report
puts [format "clock gates: %d on %s, %d over %d sinks or %s um split, %d copies added, %d on other clocks left" \
  [dict size $gates] $clock_ports $split $max_sinks $::env(CLOCK_GATE_MAX_SPAN) $copies $others]

global_connect
detailed_placement
check_placement

# timing after splitting, same corner and estimates as placement
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(PLACE_DIR)/reports
report_worst_slack -max > $reports/6_1_split_clock_gates.slack.rpt
report_tns >> $reports/6_1_split_clock_gates.slack.rpt
report_worst_slack -min >> $reports/6_1_split_clock_gates.slack.rpt

save_stage 6_1_split_clock_gates
