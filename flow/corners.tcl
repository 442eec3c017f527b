foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}

# cells and SRAMs of each corner; the scenes pick their libraries by file
foreach corner $::env(PNR_CORNERS) {
  set name [string toupper $corner]
  set libraries($corner) [concat $::env(LIB_$name) $::env(SRAM_LIBS_$name)]
  foreach lib $libraries($corner) {
    read_liberty $lib
  }
}

read_db $::env(STAGE_INPUT)

# one scene per mode and corner; a later call reads the constraints again, as after the clock tree
set scenes {}
proc constrain {modes {parasitics 0}} {
  foreach mode $modes {
    set_mode $mode
    foreach corner $::env(PNR_CORNERS) {
      set scene ${mode}_$corner
      if {$scene ni $::scenes} {
        set options [list -mode $mode -liberty $::libraries($corner)]
        if {$parasitics} {
          lappend options -spef $corner
        }
        define_scene $scene {*}$options
        lappend ::scenes $scene
      }
    }
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  }
  set_mode [lindex $modes 0]
}

proc wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(RCX_RULES)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}

proc bar_cells {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*}
  # repairs would otherwise buffer nets against crosstalk, which no limit asks for and which crowds the routes
  set_signoff_parts -noise_cures 0
}

# slack of every scene, then the limits
proc report_stage {name} {
  set file $::env(STAGE_DIR)/reports/$name.slack.rpt
  set out [open $file w]
  foreach scene $::scenes {
    set figures {}
    foreach side {max min} {
      set found [sta::find_scene $scene]
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
    }
    puts $out [format "%-12s setup %7.3f tns %9.3f hold %7.3f tns %9.3f" $scene {*}$figures]
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_DIR)/reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_DIR)/reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/reports/$name.drv.rpt
  with_output_to_variable area {report_design_area}
  set out [open $file a]
  puts $out $area
  close $out
  puts [exec cat $file]
}

# the library's fanout limit, on clock, tie and scan nets too; diodes count as load, not fanout
proc crowded_nets {} {
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    if {$loads > $::env(MAX_FANOUT)} {
      lappend crowded "[$net getName] ($loads)"
    }
  }
  return $crowded
}

proc check_fanout {} {
  set crowded [crowded_nets]
  if {$crowded != {}} {
    error "nets over $::env(MAX_FANOUT) loads: [lrange $crowded 0 20]"
  }
}

# the scan-enable tree that repair_place built, every net from the port through buffers and inverters;
# repair_timing otherwise rebuffers it past the fanout limit in shift mode, which case analysis hides in func
proc keep_scan_enable_tree {} {
  set kept {}
  set frontier [get_nets -of_objects [get_ports scan_en]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend kept $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  set_dont_touch $kept
  puts "scan-enable tree kept: [llength $kept] nets"
}

# SRAM clock pins one buffer up the tree
# The tree builder balances each SRAM with the registers through delay buffers of its own. Taking the last one out
# clocks the SRAM about 0.1 ns ahead of the registers. Its read paths hold no cells and gain all of it, and its input
# paths, which have more slack, lose as much.
proc advance_sram_clocks {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  set moved 0
  foreach inst $srams {
    set pin [$inst findITerm A_CLK]
    set leaf [$pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$leaf getITerms]] != 2 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      error "[$inst getName]: the clock pin has no buffer of its own"
    }
    set parent [[$driver findITerm A] getNet]
    puts "[$inst getName]: [$leaf getName] -> [$parent getName], [$driver getName] removed"
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    $pin connect $parent
    incr moved
  }
  if {$moved == 0} {
    error "no SRAM clock pin found"
  }
}

# buffers behind the clock gates resized
# A gate's weak output makes the buffer behind it slow to switch, and a larger buffer reaches the registers sooner.
proc resize_gate_buffers {from to} {
  set resized 0
  set master [[ord::get_db] findMaster $to]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $from} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match $::env(CLOCK_GATE_CELL) [[$driver getMaster] getName]]} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts "buffers behind clock gates resized from $from to $to: $resized"
}

# buffers behind the clock gates balanced against the rest of the tree
# The tree builder balances each gate's branch with the buffer that it chose, so a resize afterwards moves those
# registers off the tree's balance point. Each buffer gets the size from the list that brings the mean arrival of
# its registers nearest the mean of the registers that no such buffer drives, late arrival at the first scene. A size
# whose slew at these registers exceeds the limit, and that of the size the buffer had, is passed over.
proc balance_gate_buffers {masters max_slew} {
  set buffers [gate_buffers $masters]
  set behind {}
  foreach inst $buffers {
    foreach pin [driven_clock_pins $inst] {
      dict set behind [get_full_name $pin] 1
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {![dict exists $behind [get_full_name $pin]] && ![is_macro_pin $pin]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {$arrivals != {}} {
      set target($name) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "%s: %d registers without a gate buffer, mean arrival %.3f ns" $name [llength $arrivals] \
        $target($name)]
    }
  }

  set db [ord::get_db]
  set sized [dict create]
  foreach inst $buffers {
    set pins [driven_clock_pins $inst]
    if {$pins == {}} {
      continue
    }
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    if {![info exists target($clock)]} {
      continue
    }
    set original [[$inst getMaster] getName]
    set slew_limit [expr {max($max_slew, [worst_slew $pins])}]
    set best $original
    set best_error ""
    foreach master $masters {
      $inst swapMaster [$db findMaster $master]
      if {[worst_slew $pins] > $slew_limit} {
        continue
      }
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
      set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target($clock))}]
      if {$best_error eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $inst swapMaster [$db findMaster $best]
    dict incr sized $best
  }
  puts "buffers behind clock gates balanced: [llength $buffers], sizes $sized"
}

# buffers of the given masters whose input a clock gate drives
proc gate_buffers {masters} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match $::env(CLOCK_GATE_CELL) [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

proc driven_clock_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc is_macro_pin {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# leaf clock nets across a macro
# A leaf cluster can take registers on both sides of a table, and its wire then runs round the table's corner,
# which made these registers the latest of the tree. Each such register moves to the nearest leaf net on its own
# side that has room below the fanout limit. Clock gates stay, since the tree balanced their branches below them.
# With a tolerance (ns), the register goes to the nearest such leaf net whose driver the clock reaches within that
# time of the mean arrival of the tree's registers, and to the nearest of all only where none is, because the nearest
# leaf can be one that the tree drives early for clock gates.
proc rehome_blocked_sinks {limit {tolerance 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
      lappend leaves $net
    }
  }
  if {$tolerance > 0} {
    foreach net $leaves {
      set arrival($net) [leaf_arrival $net]
    }
    foreach clock [all_clocks] {
      set arrivals {}
      foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        if {![is_macro_pin $pin]} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {$arrivals != {}} {
        set target([get_name $clock]) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      }
    }
  }
  set moved 0
  foreach net $leaves {
    lassign [leaf_driver $net] driver dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match $::env(CLOCK_GATE_CELL) [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      if {![path_blocked $dx $dy $sx $sy $boxes]} {
        continue
      }
      set best ""
      set best_distance 0
      set timed ""
      set timed_distance 0
      foreach other $leaves {
        if {$other eq $net || [llength [$other getITerms]] > $limit} {
          continue
        }
        lassign [leaf_driver $other] unused ox oy
        if {[path_blocked $ox $oy $sx $sy $boxes]} {
          continue
        }
        set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
        if {$tolerance > 0 && ($timed eq "" || $distance < $timed_distance)
            && abs([lindex $arrival($other) 1] - $target([lindex $arrival($net) 0])) <= $tolerance} {
          set timed $other
          set timed_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      if {$timed ne ""} {
        puts [format "%s: %s -> %s, %.0f um, arrival %.3f ns, tree mean %.3f ns, nearest leaf %.0f um" \
          [[$iterm getInst] getName] [$net getName] [$timed getName] [expr {$timed_distance / $units}] \
          [lindex $arrival($timed) 1] $target([lindex $arrival($net) 0]) [expr {$best_distance / $units}]]
        set best $timed
      } else {
        puts "[[$iterm getInst] getName]: [$net getName] -> [$best getName]"
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "leaf sinks moved off nets across a macro: $moved"
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [concat [list $inst] [$inst getLocation]]
    }
  }
  error "[$net getName] has no driver"
}

# clock and late arrival at the first scene at a leaf net's driver output
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [list [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]]
    }
  }
  error "[$net getName] has no driver"
}

# both L-shaped routes between two points cross a macro
proc path_blocked {x0 y0 x1 y1 boxes} {
  set first [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]]
  set second [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  foreach route [list $first $second] {
    set crossed 0
    foreach segment $route {
      lassign $segment ax ay bx by
      set left [expr {min($ax, $bx)}]
      set right [expr {max($ax, $bx)}]
      set bottom [expr {min($ay, $by)}]
      set top [expr {max($ay, $by)}]
      foreach box $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$left < $mx1 && $right > $mx0 && $bottom < $my1 && $top > $my0} {
          set crossed 1
        }
      }
    }
    if {!$crossed} {
      return 0
    }
  }
  return 1
}

# clock arrival (midway between early and late) at flops, SRAMs and clock gates, and the slowest clock edge
# at a flop or SRAM
proc report_clock_sinks {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set groups [dict create flops {} srams {} gates {}]
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        dict lappend groups srams $pin
      } else {
        dict lappend groups flops $pin
      }
    }
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      if {$name in [get_name [get_property $pin clocks]]} {
        dict lappend groups gates $pin
      }
    }
    foreach scene $::scenes {
      set line [format "%-8s %-12s" $name $scene]
      set all {}
      set slew 0
      dict for {group pins} $groups {
        set times {}
        foreach pin $pins {
          with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
          set at [string first $head $text]
          if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2}]
          }
          if {$group != "gates"} {
            with_output_to_variable text {report_slews -scenes $scene -digits 4 $pin}
            foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
              set slew [expr {max($slew, [lindex [split $value :] 1])}]
            }
          }
        }
        if {$times == {}} {
          continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        append line [format " %s %d %.3f-%.3f" $group [llength $times] $low $high]
        dict set all $group [list $low $high]
      }
      set registers [concat {*}[dict values [dict remove $all gates]]]
      append line [format " | skew %.3f" [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
      if {[dict exists $all gates]} {
        set every [concat {*}[dict values $all]]
        append line [format " with gates %.3f" [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
      }
      append line [format " | slew %.3f" $slew]
      puts $out $line
    }
  }
  close $out
  puts [exec cat $file]
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
