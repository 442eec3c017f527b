foreach lef $::env(INSERTION_LEFS) {
  read_lef $lef
}
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_def $::env(INSERTION_DEF)

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)

set corner $::env(INSERTION_CORNER)
set gate_pattern $::env(INSERTION_GATE_PATTERN)
set report [open $::env(INSERTION_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

say "corner $corner, [file tail $::env(INSERTION_SDC)], parasitics [file tail $::env(INSERTION_SPEF)], propagated clocks"
say "rising edge at each clock pin, midway between its early and late arrival (ns)"
say [format "%-8s %-16s %6s %7s %7s %7s  %s" clock sinks count min mean max "latest pin"]

proc summary {clock part pins} {
  if {$pins == {}} {
    error "clock $clock: no $part"
  }
  set times {}
  set latest {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {$time == "" || $time == "INF" || $time == "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
      }
    }
    set value [expr {($early + $late) / 2}]
    lappend times $value
    if {$latest == {} || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  say [format "%-8s %-16s %6d %7.3f %7.3f %7.3f  %s" $clock $part [llength $pins] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [lindex $latest 1]]
}

foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $gate_pattern [get_property $cell ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  summary $clock registers $flops
  if {$srams != {}} {
    summary $clock "SRAM clock pins" $srams
    summary $clock all [concat $flops $srams]
  }
}

# load that each clock pin presents to the chip, in pF
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction==input"]
  sta::redirect_string_begin
  report_net -digits 4 $port
  set text [sta::redirect_string_end]
  set caps {}
  foreach kind {Pin Wire Total} {
    if {![regexp -line "^\\s*$kind capacitance: (\\S+)" $text -> value]} {
      error "report_net $port: no $kind capacitance in\n$text"
    }
    lappend caps $value
  }
  set cells [lsort -unique [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}]]
  say [format "port %-8s %d loads (%s), capacitance pin %s, wire %s, total %s pF" $port [llength $loads] \
    [join $cells ", "] {*}$caps]
}
close $report
