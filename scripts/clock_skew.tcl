foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set skew_clock $::env(SKEW_CLOCK)
set skew_limit $::env(SKEW_LIMIT_NS)
set gate_pattern $::env(CLOCK_GATE_PATTERN)
set failures 0

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# clock-path slew limits as read, from the constraints written back
set written $::env(CHECK_OUT)/$corner.$mode.sdc
write_sdc -no_timestamp $written
set slew_limits {}
set file [open $written]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-(?:rise|fall)\s+)*(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} \
      $line -> value clocks]} {
    foreach clock $clocks {
      dict set slew_limits $clock $value
    }
  } elseif {[regexp {^set_max_transition\s.*-clock_path} $line]} {
    error "unparsed clock-path limit: $line"
  }
}
close $file

# parasitics
if {$::env(CHECK_SPEF) != ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  source $::env(CHECK_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$corner $mode: parasitics $parasitics"

# clock trees from the clock ports: every pin up to and including the register, gate and SRAM clock pins
proc clock_tree {port} {
  set tree {}
  set sinks {}
  set gates {}
  set frontier [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  array set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[info exists seen([get_full_name $net])]} {
      continue
    }
    set seen([get_full_name $net]) 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      if {[string match $::gate_pattern [get_property $cell ref_name]]} {
        lappend gates $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend tree $output
        set next [get_nets -quiet -of_objects $output]
        if {$next != ""} {
          lappend frontier $next
        }
      }
    }
  }
  return [list $tree $sinks $gates]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value == "" || $value == "INF" || $value == "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# earliest and latest clock arrival over some pins
proc arrival_span {pins} {
  set span {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$span == {}} {
      set span [list $value [get_full_name $pin] $value [get_full_name $pin]]
    } elseif {$value < [lindex $span 0]} {
      lset span 0 $value
      lset span 1 [get_full_name $pin]
    } elseif {$value > [lindex $span 2]} {
      lset span 2 $value
      lset span 3 [get_full_name $pin]
    }
  }
  return $span
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [clock_tree $port] tree($name) sinks gates

  # skew over registers, SRAMs and clock gates of the core clock, and over the registers alone
  if {$name == $skew_clock && $mode in $::env(SKEW_MODES)} {
    set flops {}
    foreach pin $sinks {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend flops $pin
      }
    }
    puts [format "skew %s %s %s: %d register, %d SRAM and %d gate clock pins" $corner $mode $name \
      [llength $flops] [expr {[llength $sinks] - [llength $flops]}] [llength $gates]]
    set span {}
    foreach {part pins} [list "registers" $flops "registers and SRAMs" $sinks "clock gates" $gates \
        "all" [concat $sinks $gates]] {
      set span [arrival_span $pins]
      if {$span == {}} {
        continue
      }
      lassign $span earliest earliest_pin latest latest_pin
      puts [format "  %-19s %.3f to %.3f ns, spread %.3f ns" $part $earliest $latest [expr {$latest - $earliest}]]
      if {$part == "registers"} {
        set register_span $span
      }
    }
    if {$span == {}} {
      puts "FAIL skew $corner $mode: no clock pins reached from $port"
      incr failures
      continue
    }
    lassign $span earliest earliest_pin latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$verdict != "pass"} {
      incr failures
    }
    puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
    puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
    if {[info exists register_span]} {
      lassign $register_span first first_pin last last_pin
      puts [format "  register-only skew %s %s %s %.3f ns, earliest register %s, latest register %s" $corner $mode \
        $name [expr {$last - $first}] $first_pin $last_pin]
      unset register_span
    }
    puts [format "  %s skew %s %s %s %.3f ns, limit %.3f ns" $verdict $corner $mode $name $skew $skew_limit]
  }
}

# slew at every clock-tree pin, judged where the SDC limits it
if {[dict size $slew_limits] == 0} {
  puts "slew $corner $mode: the SDC sets no clock-path transition limit"
}
foreach name [lsort [array names tree]] {
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
  set worst {0 -}
  set over 0
  foreach pin $tree($name) {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$limit != "" && $slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "  over: %.3f ns at %s" $slew [get_full_name $pin]]
      }
    }
  }
  if {$limit == ""} {
    puts [format "  slew %s %s %s: %d clock-tree pins, worst %.3f ns at %s, no limit" $corner $mode $name \
      [llength $tree($name)] {*}$worst]
    continue
  }
  set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
  if {$over} {
    incr failures
  }
  puts [format "  %s slew %s %s %s: %d clock-tree pins, worst %.3f ns at %s, limit %.3f ns, %d over" $verdict \
    $corner $mode $name [llength $tree($name)] {*}$worst $limit $over]
}
dict for {name limit} $slew_limits {
  if {![info exists tree($name)]} {
    puts "FAIL slew $corner $mode $name: clock not found"
    incr failures
  }
}

if {$failures} {
  exit 1
}
