source [file join [file dirname [info script]] eco_common.tcl]
read_start_cells
set gate_cell $::env(CLOCK_GATE_CELL)
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
set max_span [expr {round($::env(CLOCK_GATE_MAX_SPAN) * $dbu)}]
set root [[$block findBTerm $::env(CLOCK_GATE_SPLIT_PORTS)] getNet]

# width and height of the box around a list of {pin x y}
proc extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# split a list of {pin x y} into parts of nearly equal size across the longer side, as the main flow does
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

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  return $sinks
}

proc middle {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# new clock gates copied into groups of nearby sinks
set gates {}
foreach inst [new_cells] {
  if {[[$inst getMaster] getName] == $gate_cell} {
    lappend gates $inst
  }
}
set all_gates {}
set copies 0
foreach gate $gates {
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  set sinks [sinks_of $net]
  set parts [bisect $sinks [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]]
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
      [$cell findITerm GCLK] connect $part_net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $part_net
      }
      incr copies
    }
    place_at $cell {*}[middle $part]
    lappend all_gates $cell
  }
  puts [format "clock gate %s: %d sinks in %d parts" $name [llength $sinks] [llength $parts]]
}
puts "clock gate copies added: $copies"
set moved [spread_loads [lmap gate $all_gates {$gate findITerm SCE}]]
puts "gate test enables moved within the scan_en tree: $moved"

# the clk tree above the gates: each net with its depth and the kinds of sink it drives
set tree [dict create $root 0]
set queue [list $root]
while {$queue != {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_start $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$out != "NULL" && ![dict exists $tree $out]} {
        dict set tree $out [expr {[dict get $tree $net] + 1}]
        lappend queue $out
      }
    }
  }
}
proc sink_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master == $::gate_cell || [string match "${::prefix}clk_free*" [[$iterm getInst] getName]]} {
    return gate
  }
  if {[[$iterm getMTerm] getName] == "CLK"} {
    return flop
  }
  return other
}

# free-running new flops in groups like a gate's copies, each behind a buffer that stands where a gate
# would, so that they sit at the depth of the gated flops around them
set free {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![is_start [$iterm getInst]] && [sink_kind $iterm] == "flop"} {
    lappend free [list $iterm {*}[centre [$iterm getInst]]]
  }
}
set stand_ins 0
if {$free != {}} {
  foreach part [bisect $free [expr {([llength $free] + $max_sinks - 1) / $max_sinks}]] {
    set cell [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_STAND_IN)] "${prefix}clk_free[incr stand_ins]"]
    $cell setSourceType TIMING
    set net [odb::dbNet_create $block "${prefix}clk_free${stand_ins}_net"]
    [$cell findITerm A] connect $root
    [$cell findITerm X] connect $net
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    place_at $cell {*}[middle $part]
    lappend all_gates $cell
  }
}
puts "free-running flops: [llength $free] behind $stand_ins buffers"

# below each new gate a buffer of the master that the nearest start gate has below it, so that its
# sinks sit at the depth of their neighbours
set start_gates {}
dict for {net depth} $tree {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [sink_kind $iterm] == "gate" && [is_start [$iterm getInst]]} {
      lappend start_gates [$iterm getInst]
    }
  }
}
set leaf_buffers 0
foreach gate $all_gates {
  set here [centre $gate]
  set nearest ""
  foreach other $start_gates {
    set d [distance $here [centre $other]]
    if {$nearest == "" || $d < $nearest_distance} {
      set nearest $other
      set nearest_distance $d
    }
  }
  set below ""
  foreach iterm [[[$nearest findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set below [[$iterm getInst] getMaster]
    }
  }

  # a new gate's sinks may spread wider than a start gate's, so every new gate gets a buffer below it, never
  # weaker than the floor
  set floor [$db findMaster $::env(ECO_CLOCK_BELOW_FLOOR)]
  if {$below == "" || [$below getWidth] < [$floor getWidth]} {
    set below $floor
  }
  set output [$gate findITerm GCLK]
  if {$output == "NULL"} {
    set output [$gate findITerm X]
  }
  set net [$output getNet]
  set sinks [sinks_of $net]
  set buffer [odb::dbInst_create $block $below "[$gate getName]_leaf"]
  $buffer setSourceType TIMING
  set leaf [odb::dbNet_create $block "[$net getName]_leaf"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $leaf
  }
  place_at $buffer {*}[middle $sinks]
  foreach item [list $net $leaf] {
    $item setSigType CLOCK
  }
  incr leaf_buffers
}
puts "buffers below new gates: $leaf_buffers"

# arrival of each gate-level net of the tree, slow corner, wires estimated from the placement, with the new
# clock pins off the root until they are hung
set pending {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![is_start [$iterm getInst]]} {
    lappend pending $iterm
  }
}
foreach iterm $pending {
  $iterm disconnect
}
set ::clock_tree_built 1
constrain func
wires
estimate_parasitics -placement

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
    return $late
  }
  return ""
}
proc net_arrival {net} {
  set driver [driver_of $net]
  return [late_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

# the new gates and stand-ins go in groups of nearby pins onto new inverting leaves at the middle of each group,
# below new branch buffers on the trunk nets above the release gate leaves, each beside a release branch. Hung on
# release leaves, or as new leaves on release branches, the new pins slowed release flops by up to 86 and 37 ps.
set earliest [expr {$::env(ECO_CLOCK_GATE_EARLIEST)}]
set latest [expr {$::env(ECO_CLOCK_GATE_LATEST)}]
set siblings {}
set gate_leaves 0
dict for {net depth} $tree {
  if {$net == $root} {
    continue
  }
  set kinds [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [sink_kind $iterm] : [continue]}}]
  if {"gate" ni $kinds} {
    continue
  }
  incr gate_leaves
  set arrival [net_arrival $net]
  if {$arrival == "" || $arrival < $earliest || $arrival > $latest} {
    continue
  }
  set leaf_driver [[driver_of $net] getInst]
  set branch_driver [[driver_of [[$leaf_driver findITerm A] getNet]] getInst]
  if {![string match sg13g2_inv_* [[$leaf_driver getMaster] getName]]
      || ![string match sg13g2_buf_* [[$branch_driver getMaster] getName]]} {
    continue
  }
  lappend siblings [list [[$branch_driver findITerm A] getNet] $branch_driver [centre $leaf_driver]]
}
puts "leaves of the tree with gates: $gate_leaves, of them inverting, clocked $earliest to $latest ns and below a buffer:\
  [llength $siblings]"

set groups [bisect [lmap iterm $pending {list $iterm {*}[centre [$iterm getInst]]}] \
  [expr {([llength $pending] + $::env(ECO_CLOCK_LEAF_SINKS) - 1) / $::env(ECO_CLOCK_LEAF_SINKS)}]]
set by_trunk [dict create]
foreach group $groups {
  set here [middle $group]
  set best ""
  foreach sibling $siblings {
    set d [distance $here [lindex $sibling 2]]
    if {$best == "" || $d < $best_distance} {
      set best $sibling
      set best_distance $d
    }
  }
  if {$best == ""} {
    error "no gate leaf of the tree clocked $earliest to $latest ns below a buffer"
  }
  lassign $best trunk branch_driver
  dict lappend by_trunk $trunk [list $branch_driver $group]
}
set new_branches 0
set new_leaves 0
set leaves_per_branch $::env(ECO_CLOCK_BRANCH_LEAVES)
dict for {trunk entries} $by_trunk {
  set span $::max_span
  set ::max_span [expr {1 << 40}]
  set shares [bisect [lmap entry $entries {list $entry {*}[middle [lindex $entry 1]]}] \
    [expr {([llength $entries] + $leaves_per_branch - 1) / $leaves_per_branch}]]
  set ::max_span $span
  foreach share $shares {
    if {[load_count $trunk] >= $::max_fanout} {
      error "trunk [$trunk getName] has no room for a new branch"
    }
    set leaves_middle [middle $share]
    set best ""
    foreach entry $share {
      set sibling [lindex $entry 0 0]
      set d [distance $leaves_middle [centre $sibling]]
      if {$best == "" || $d < $best_distance} {
        set best $sibling
        set best_distance $d
      }
    }
    set name ${prefix}clk_branch[incr new_branches]
    set branch [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BRANCH_CELL)] $name]
    $branch setSourceType TIMING
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $trunk
    [$branch findITerm X] connect $branch_net
    place_at $branch {*}[centre $best]
    set pins 0
    foreach entry $share {
      set group [lindex $entry 0 1]
      set name ${prefix}clk_leaf[incr new_leaves]
      set leaf [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_LEAF_CELL)] $name]
      $leaf setSourceType TIMING
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $branch_net
      [$leaf findITerm Y] connect $leaf_net
      foreach sink $group {
        [lindex $sink 0] connect $leaf_net
      }
      place_at $leaf {*}[middle $group]
      incr pins [llength $group]
    }
    puts [format "new branch %s on %s beside %s: %d leaves, %d clock pins" [$branch getName] [$trunk getName] \
      [$best getName] [llength $share] $pins]
  }
}
puts "new branches of the tree: $new_branches, new leaves: $new_leaves"

legalize
global_connect

# clock arrival at new and start sinks, slow corner, wires estimated from the placement
estimate_parasitics -placement

# cells from a clock pin up to the port
proc clock_path {iterm} {
  set path {}
  while {[set net [$iterm getNet]] != "NULL" && [$net getBTerms] == {}} {
    set driver [driver_of $net]
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    lappend path "[$inst getName] ([[$inst getMaster] getName])"
    set iterm [$inst findITerm [expr {[[$driver getMTerm] getName] == "GCLK" ? "CLK" : "A"}]]
  }
  return $path
}

set groups [dict create]
set late_flops {}
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == $gate_cell" *] -filter "name == CLK"]
foreach pin [concat [all_registers -clock clk -clock_pins] $gate_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set group [expr {[is_start $inst] ? "start" : "new"}]
  set kind [expr {[[$inst getMaster] getName] == $gate_cell ? "gates" : "flops"}]
  set late [late_arrival $pin]
  if {$late != ""} {
    dict lappend groups "$group $kind" $late
    if {$group == "new" && $kind == "flops"} {
      lappend late_flops [list $late $inst]
    }
  }
}
dict for {group times} $groups {
  puts [format "clock arrival at %s, func_slow: %d pins, %.3f to %.3f ns" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $late_flops] 0 4] {
  lassign $entry late inst
  puts [format "late new flop %.3f ns %s: %s" $late [$inst getName] [join [clock_path [$inst findITerm CLK]] " < "]]
}

report_changes 4_clocks
save_eco_stage 4_clocks
