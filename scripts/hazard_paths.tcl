foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set corner $::env(CHECK_CORNER)
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) == "propagated"}]
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# parasitics
if {$::env(CHECK_SPEF) != ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  source $::env(CHECK_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set output [open $::env(HAZARD_TSV) w]
proc row {args} {
  puts $::output [join $args "\t"]
  flush $::output
}
row note corner $corner
row note def $::env(CHECK_DEF)
row note sdc $::env(CHECK_SDC)
row note clocks $::env(CHECK_CLOCKS)
row note parasitics $parasitics

# registers by name, since the flat netlist keeps the RTL names with a dot between levels
set all_registers [all_registers -cells]
proc registers {pattern} {
  set found {}
  foreach cell $::all_registers {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# groups: name, hop, startpoints, endpoints (all: every endpoint the startpoints reach)
set hops [list \
  [list lane_en "lane_en register to its loads" [registers {^u_frame_ctrl\.lane_en(\$|_reg|\[|$)}] all] \
  [list broadcast "bcast_op register to the lane registers" [registers {^u_sine\.bcast_op\[}] \
    [registers {^g_lane\[[0-9]+\]\.u_lane\.}]]]
set stages [list \
  "input beat register" [registers {^u_input\.beat_(data|slot|valid)(\[|\$)}] \
  "compare" [registers {^u_abort\.compare_hit(\[|\$)}] \
  "reduce" [registers {^u_abort\.reduce_hit\$}] \
  "mid-die" [registers {^u_abort\.middle_hit\$}] \
  "east" [registers {^u_abort\.trip\$}] \
  "drive output" [registers {^u_drive\.drv_(abort|valid|data)(\[|\$)}]]
for {set i 0} {$i < [llength $stages] - 2} {incr i 2} {
  lappend hops [list abort "[lindex $stages $i] to [lindex $stages [expr {$i + 2}]]" \
    [lindex $stages [expr {$i + 1}]] [lindex $stages [expr {$i + 3}]]]
}
lappend hops [list res_ready "res_ready to its loads" [get_ports res_ready] all]

proc clock_name {clock} {
  if {$clock == "NULL" || $clock == ""} {
    return none
  }
  return [get_name $clock]
}

# worst path to each endpoint: {endpoint {slack startpoint start_clock end_clock}}
proc worst_paths {from to delay} {
  set options [list -from $from -path_delay $delay -endpoint_path_count 1 -group_path_count 1000000 \
    -unique_paths_to_endpoint]
  if {$to != "all"} {
    lappend options -to $to
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    }
  }
  return $worst
}

proc hop_missing {from to} {
  if {[llength $from] == 0} {
    return "no startpoint found"
  }
  if {$to != "all" && [llength $to] == 0} {
    return "no endpoint found"
  }
  return ""
}

# slack with the constraints as read
set checks {max setup min hold}
foreach hop $hops {
  lassign $hop group name from to
  foreach {delay check} $checks {
    set missing [hop_missing $from $to]
    if {$missing != ""} {
      row slack $group $name $corner $check - 0 - - $missing
      continue
    }
    set worst [worst_paths $from $to $delay]
    dict set as_read $group $name $delay $worst
    if {[dict size $worst] == 0} {
      row slack $group $name $corner $check - 0 - - "no timed path"
      continue
    }
    set least {}
    dict for {endpoint path} $worst {
      if {$least == {} || [lindex $path 0] < [lindex $least 0]} {
        set least [list [lindex $path 0] [lindex $path 1] $endpoint]
      }
    }
    lassign $least slack start end
    row slack $group $name $corner $check [format %.3f $slack] [dict size $worst] $start $end ok
  }
}

# the constraints as the timer holds them are written back and read into a separate interpreter, where every
# command is either a known setting or an exception to test; any other command leaves the test undecided
set settings {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_drive set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_fanout_load
  set_port_fanout_number set_max_area set_operating_conditions set_wire_load_mode set_wire_load_model
  set_units set_case_analysis set_logic_zero set_logic_one set_logic_dc group_path}
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs
  all_outputs all_clocks all_registers}

proc sdc_objects {command args} {
  set found [$command {*}$args]
  if {[llength $found] == 0} {
    error "$command $args matches nothing"
  }
  set ids {}
  foreach object $found {
    set id sdc_object:[incr ::object_count]
    set ::objects($id) [list $command $object]
    lappend ids $id
  }
  return $ids
}

proc flatten {words} {
  set ids {}
  foreach word $words {
    if {[regexp {^sdc_object:[0-9]+$} $word]} {
      lappend ids $word
    } elseif {[llength $word] > 1} {
      lappend ids {*}[flatten $word]
    } else {
      error "unexpected object '$word'"
    }
  }
  return $ids
}

proc object_name {id} {
  lassign $::objects($id) command object
  if {$command == "get_clocks" || $command == "all_clocks"} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

proc sdc_setting {command args} {
  if {$command in {set_input_delay set_output_delay}} {
    set inner {}
    foreach id [flatten [lindex $args end]] {
      if {[lindex $::objects($id) 0] ni {get_ports all_inputs all_outputs}} {
        lappend inner $id
      }
    }
    if {[llength $inner]} {
      lappend ::exceptions [dict create command $command options [list -through $inner] flags {} value {}]
    }
  }
}

proc sdc_path_exception {command args} {
  set options {}
  set flags {}
  set value {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        lappend options $word [flatten [lindex $args [incr i]]]
      }
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path {
        lappend flags $word
      }
      -comment {
        incr i
      }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          error "$command: unknown option $word"
        }
        set value $word
      }
    }
  }
  lappend ::exceptions [dict create command $command options $options flags $flags value $value]
}

proc sdc_disable {command args} {
  lappend ::disables $args
}

proc sdc_clock_groups {command args} {
  set clocks {}
  set flags {}
  set value {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name {
        set value [lindex $args [incr i]]
      }
      -group {
        lappend clocks {*}[lmap id [flatten [lindex $args [incr i]]] {object_name $id}]
      }
      -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {
        lappend flags $word
      }
      default {
        error "$command: unknown word $word"
      }
    }
  }
  lappend ::exceptions [dict create command $command options {} flags $flags value $value clocks $clocks]
}

proc read_written {file} {
  set ::exceptions {}
  set ::disables {}
  interp create written
  foreach command $::object_commands {
    interp alias written $command {} sdc_objects $command
  }
  foreach command $::settings {
    interp alias written $command {} sdc_setting $command
  }
  foreach command {set_input_delay set_output_delay} {
    interp alias written $command {} sdc_setting $command
  }
  foreach command $::path_commands {
    interp alias written $command {} sdc_path_exception $command
  }
  interp alias written set_disable_timing {} sdc_disable set_disable_timing
  interp alias written set_clock_groups {} sdc_clock_groups set_clock_groups
  set status [catch {interp eval written [list source $file]} message]
  interp delete written
  if {$status} {
    error "$file: $message"
  }
}

proc describe {exception} {
  set words [list [dict get $exception command] {*}[dict get $exception flags]]
  foreach {key ids} [dict get $exception options] {
    lappend words $key [join [lmap id $ids {object_name $id}] " "]
  }
  if {[dict exists $exception clocks]} {
    lappend words [join [dict get $exception clocks] " "]
  }
  lappend words {*}[dict get $exception value]
  return [join $words " "]
}

proc objects_real {ids} {
  lmap id $ids {lindex $::objects($id) 1}
}

# pins, ports and clocks named by a list of objects
proc points {ids} {
  set pins {}
  set clocks {}
  foreach id $ids {
    lassign $::objects($id) command object
    switch -- $command {
      get_clocks - all_clocks {
        lappend clocks [get_name $object]
      }
      get_cells - all_registers {
        foreach pin [get_pins -of_objects $object] {
          lappend pins [get_full_name $pin]
        }
      }
      get_nets {
        foreach pin [get_pins -quiet -of_objects $object] {
          lappend pins [get_full_name $pin]
        }
        foreach port [get_ports -quiet -of_objects $object] {
          lappend pins [get_full_name $port]
        }
      }
      default {
        lappend pins [get_full_name $object]
      }
    }
  }
  return [list $pins $clocks]
}

proc meets {ids clocks pins} {
  if {[llength $ids] == 0} {
    return 1
  }
  lassign [points $ids] named_pins named_clocks
  foreach clock $named_clocks {
    if {$clock in $clocks} {
      return 1
    }
  }
  foreach pin $named_pins {
    if {[dict exists $pins $pin]} {
      return 1
    }
  }
  return 0
}

set written [file rootname $::env(HAZARD_TSV)].sdc
set bare [file rootname $::env(HAZARD_TSV)].bare.sdc
if {[catch {
  write_sdc -no_timestamp $written
  read_written $written
  set listed $exceptions
  set listed_disables $disables

  # edges the timer has disabled by case analysis, set_disable_timing or a loop break
  set disabled_edges {}
  foreach edge [sta::disabled_edges_sorted] {
    set reasons {}
    if {[$edge is_disabled_constant]} {
      lappend reasons constant
    }
    if {[$edge is_disabled_constraint]} {
      lappend reasons set_disable_timing
    }
    if {[$edge is_disabled_loop]} {
      lappend reasons loop
    }
    if {[llength $reasons]} {
      lappend disabled_edges [list [get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]] \
        [join $reasons ", "]]
    }
  }

  # every path exception, disabled arc and clock group removed, then the paths again
  foreach exception $listed {
    set command [dict get $exception command]
    if {$command in $path_commands} {
      set options [lmap {key ids} [dict get $exception options] {list $key [objects_real $ids]}]
      set flags {}
      foreach flag [dict get $exception flags] {
        if {$flag in {-setup -hold -rise -fall}} {
          lappend flags $flag
        }
      }
      unset_path_exceptions {*}$flags {*}[concat {*}$options]
    }
  }
  foreach arguments $listed_disables {
    unset_disable_timing {*}[lmap word $arguments {
      expr {[catch {flatten $word} ids] == 0 ? [objects_real $ids] : $word}
    }]
  }
  foreach exception $listed {
    if {[dict get $exception command] == "set_clock_groups"} {
      foreach flag [dict get $exception flags] {
        if {$flag in {-asynchronous -logically_exclusive -physically_exclusive}} {
          unset_clock_groups $flag -name [dict get $exception value]
        }
      }
    }
  }
  write_sdc -no_timestamp $bare
  read_written $bare
  foreach exception $exceptions {
    if {[dict get $exception command] in [concat $path_commands set_clock_groups]} {
      error "$bare still holds [describe $exception]"
    }
  }
  if {[llength $disables]} {
    error "$bare still holds set_disable_timing $disables"
  }
} message]} {
  row undecided $corner $message
  close $output
  exit
}

foreach hop $hops {
  lassign $hop group name from to
  if {[hop_missing $from $to] != ""} {
    continue
  }

  # paths without the exceptions: each endpoint's slack must be as read
  set start_clocks {}
  set end_clocks {}
  set end_pins {}
  foreach {delay check} $checks {
    set worst [worst_paths $from $to $delay]
    set read [dict get $as_read $group $name $delay]
    set changed 0
    dict for {endpoint path} $worst {
      if {![dict exists $read $endpoint] || abs([lindex [dict get $read $endpoint] 0] - [lindex $path 0]) > 1e-6} {
        incr changed
      }
      lappend start_clocks [lindex $path 2]
      lappend end_clocks [lindex $path 3]
      dict set end_pins $endpoint 1
    }
    dict for {endpoint path} $read {
      if {![dict exists $worst $endpoint]} {
        incr changed
      }
    }
    if {$changed} {
      row differs $group $name $corner $check $changed [dict size $worst]
    }
  }

  # points of the group, found without the constraints: the start and end registers' pins, every pin between
  # them and the clock sources
  set starts {}
  if {$group == "res_ready"} {
    set drivers $from
    dict set starts [get_full_name $from] 1
  } else {
    set drivers [get_pins -of_objects $from -filter "direction == output"]
    foreach pin [get_pins -of_objects $from] {
      dict set starts [get_full_name $pin] 1
    }
  }
  set reached {}
  foreach pin [concat $drivers [get_fanout -from $drivers -flat -trace_arcs all]] {
    dict set reached [get_full_name $pin] 1
  }
  set end_cells {}
  if {$to != "all"} {
    foreach cell $to {
      dict set end_cells [get_full_name $cell] 1
    }
  }
  set ends {}
  set sinks {}
  foreach pin [get_fanout -from $drivers -flat -endpoints_only -trace_arcs all] {
    set cell [$pin instance]
    if {$to != "all" && ![dict exists $end_cells [get_full_name $cell]]} {
      continue
    }
    lappend ends $pin
    dict set sinks [get_full_name $pin] 1
    if {![$pin is_top_level_port]} {
      foreach other [get_pins -of_objects $cell] {
        dict set sinks [get_full_name $other] 1
      }
    }
  }
  set between {}
  if {[llength $ends]} {
    foreach pin [concat $ends [get_fanin -to $ends -flat -trace_arcs all]] {
      if {[dict exists $reached [get_full_name $pin]]} {
        dict set between [get_full_name $pin] 1
      }
    }
  }
  foreach endpoint [dict keys $end_pins] {
    dict set sinks $endpoint 1
  }
  foreach clock [lsort -unique [concat $start_clocks $end_clocks]] {
    if {$clock == "none"} {
      continue
    }
    foreach source [[lindex [get_clocks $clock] 0] sources] {
      dict set starts [get_full_name $source] 1
      dict set sinks [get_full_name $source] 1
    }
  }
  set start_side [dict merge $starts $between]
  set end_side [dict merge $sinks $between]

  # an exception covers the group when its -from, -to and every -through can each name a part of it
  foreach exception $listed {
    if {[dict exists $exception clocks]} {
      set crossing 0
      foreach start [lsort -unique $start_clocks] {
        foreach end [lsort -unique $end_clocks] {
          if {$start != $end && ($start in [dict get $exception clocks] || $end in [dict get $exception clocks])} {
            set crossing 1
          }
        }
      }
      if {$crossing} {
        row covers $group $name $corner [describe $exception]
      }
      continue
    }
    set from_ids {}
    set to_ids {}
    set covered 1
    foreach {key ids} [dict get $exception options] {
      switch -glob -- $key {
        *from {
          lappend from_ids {*}$ids
        }
        *to {
          lappend to_ids {*}$ids
        }
        *through {
          if {![meets $ids {} $between]} {
            set covered 0
          }
        }
      }
    }
    if {$covered && [meets $from_ids [lsort -unique $start_clocks] $start_side] \
        && [meets $to_ids [lsort -unique $end_clocks] $end_side]} {
      row covers $group $name $corner [describe $exception]
    }
  }

  # arcs cut inside the group
  foreach edge $disabled_edges {
    lassign $edge from_pin to_pin reason
    if {[dict exists $between $from_pin] && [dict exists $between $to_pin]} {
      row cut $group $name $corner $from_pin $to_pin $reason
    }
  }
}

foreach exception $listed {
  row listed $corner [describe $exception]
}
row checked $corner [llength $listed] [llength $listed_disables] [llength $disabled_edges]
close $output
