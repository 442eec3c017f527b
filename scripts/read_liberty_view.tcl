source [file join [file dirname [info script]] def_pins.tcl]

read_liberty $::env(VIEW_LIB)

set top $::env(DESIGN_NAME)
set library $::env(VIEW_LIB_NAME)
set cell [get_lib_cells -quiet $library/$top]
if {$cell == {}} {
  error "$::env(VIEW_LIB) has no cell $library/$top"
}
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# pins against the routed DEF
set expected [dict get [def_pins $::env(VIEW_DEF)] pins]
set ports {}
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    lappend buses [$port bus_name] [get_property $port direction]
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend ports [$members next]
    }
    $members finish
  } else {
    lappend ports $port
  }
}
$iterator finish
set names {}
foreach port $ports {
  set name [$port name]
  lappend names $name
  set direction [get_property $port direction]
  if {![dict exists $expected $name]} {
    fail "pin $name is not in the DEF"
  } elseif {[$port is_pwr_gnd]} {
    if {[dict get $expected $name use] ni {power ground} || $direction != [dict get $expected $name use]} {
      fail "pin $name is $direction, the DEF has [dict get $expected $name use]"
    }
  } elseif {$direction != [dict get $expected $name direction]} {
    fail "pin $name is $direction, the DEF has [dict get $expected $name direction]"
  }
}
foreach name [dict keys $expected] {
  if {$name ni $names} {
    fail "DEF pin $name is missing"
  }
}

# arcs by pin: clocks have their tree and pulse checks, held and reset inputs have none or setup alone,
# every other input setup and hold against one clock, every output a late and an early clock to output
set clocks $::env(VIEW_CLOCK_PORTS)
set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set to [[$arcs to] name]
  set role [$arcs role]
  if {$role in {setup hold {Reg Clk to Q}} && ($from == "NULL" || [$from name] ni $clocks)} {
    fail "$role arc of $to is not against a clock"
  }
  dict lappend roles $to $role
}
set counts [dict create]
foreach port $ports {
  set name [$port name]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set have [lsort [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]]
  if {$name in $clocks} {
    set want {{max clock tree path} {min clock tree path} period width}
    if {![get_property $port is_clock]} {
      fail "clock pin $name is not marked as a clock"
    }
  } elseif {$name in $::env(VIEW_CASE_PORTS)} {
    set want {}
  } elseif {$name in $::env(VIEW_RESET_PORTS)} {
    set want setup
  } elseif {[get_property $port direction] == "input"} {
    set want {hold setup}
  } else {
    set want {{Reg Clk to Q} {Reg Clk to Q}}
  }
  if {$have != $want} {
    fail "pin $name has arcs {$have}, expected {$want}"
  }
  foreach role $have {
    dict incr counts $role
  }
}

# one instance of the view in a wrapper, linked
set wrapper $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_LIB)]].wrapper.v
set out [open $wrapper w]
set declarations {}
set connections {}
foreach {bus direction} $buses {
  regexp {^(\S+)(\[\d+:\d+\])$} $bus -> name range
  lappend declarations "$direction $range $name;"
  lappend connections ".$name\($name\)"
}
foreach port $ports {
  if {![$port is_bus_bit] && ![$port is_pwr_gnd]} {
    lappend declarations "[get_property $port direction] [$port name];"
    lappend connections ".[$port name]\([$port name]\)"
  }
}
set wires [lmap declaration $declarations {lindex [regexp -inline {(\S+);$} $declaration] 1}]
puts $out "module ${top}_wrapper ([join $wires {, }]);"
foreach declaration $declarations {
  puts $out "  $declaration"
}
puts $out "  $top u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${top}_wrapper
set instance [get_cells u_block]
set linked [llength [get_pins -of_objects $instance]]
set signal [expr {[llength $ports] - [llength [lsearch -all -inline [lmap port $ports {$port is_pwr_gnd}] 1]]}]
if {$linked != $signal} {
  fail "the wrapper's instance has $linked pins, the view $signal signal pins"
}

puts [format "lib %s: cell %s, %d pins, %d linked in the wrapper; arcs %s" $library $top [llength $ports] $linked \
  [join [lmap {role count} $counts {list $role $count}] {, }]]
foreach text $failures {
  puts "FAIL lib: $text"
}
if {$failures != {}} {
  error "[llength $failures] faults in $::env(VIEW_LIB)"
}
