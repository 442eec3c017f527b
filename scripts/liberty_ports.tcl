foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
read_liberty $::env(PORTS_CELL_LIB)
read_liberty $::env(PORTS_BLOCK_LIB)

set top $::env(PORTS_TOP)
set corner $::env(PORTS_CORNER)
set report [open $::env(PORTS_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

# one instance of the block's Liberty cell with every port brought out
set ports {}
set declarations {}
set connections {}
set members [[get_lib_cells $top] liberty_port_iterator]
while {[$members has_next]} {
  set port [$members next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set width 0
  set bits [$port member_iterator]
  while {[$bits has_next]} {
    $bits next
    incr width
  }
  $bits finish
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports $name
  lappend declarations "  [get_property [get_lib_pins $top/$name] direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
$members finish
set wrapper $::env(PORTS_OUT_DIR)/$corner.wrapper.v
set file [open $wrapper w]
puts $file "module wrapper ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# clocks, drivers, loads and port delays of the constraints; the derate would scale the view's own arcs
read_sdc $::env(PORTS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

say "corner $corner, [file tail $::env(PORTS_BLOCK_LIB)] with [file tail $::env(PORTS_SDC)], no derate (ns)"
say [format "%-14s %-8s %-30s %8s" port clock arc value]

# the report gives the setup time as a negative delay on the required time, the hold time as a positive one
proc library_time {path_delay pin kind} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -to $pin -digits 4 -fields {slew}
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> value]} {
    error "no library $kind time for [get_full_name $pin] in\n$text"
  }
  return $value
}

foreach {pin clock} $::env(PORTS_INPUTS) {
  say [format "%-14s %-8s %-30s %8.4f" $pin $clock setup [expr {-[library_time max [get_pins block/$pin] setup]}]]
  say [format "%-14s %-8s %-30s %8.4f" $pin $clock hold [library_time min [get_pins block/$pin] hold]]
}

# clock to output from the rising edge at the block's clock pin
foreach {pin clock} $::env(PORTS_OUTPUTS) {
  set edge [get_pins block/$clock]
  set output [get_pins block/$pin]
  set late [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall]) -
    [get_property $edge arrival_max_rise]}]
  set early [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall]) -
    [get_property $edge arrival_min_rise]}]
  say [format "%-14s %-8s %-30s %8.4f" $pin $clock "clock to output, late" $late]
  say [format "%-14s %-8s %-30s %8.4f" $pin $clock "clock to output, early" $early]
}
close $report
