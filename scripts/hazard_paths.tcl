foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set corner $::env(CHECK_CORNER)
set delay $::env(HAZARD_DELAY)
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

set output [open $::env(HAZARD_TSV) w]
puts $output "# corner $corner, $delay, parasitics $parasitics, def $::env(CHECK_DEF)"

proc hop {group name from to} {
  global corner delay output
  if {[llength $from] == 0} {
    puts $output [join [list $group $name $corner $delay none 0 - - "no startpoint found"] "\t"]
    return
  }
  set options [list -from $from -path_delay $delay -endpoint_path_count 1 -group_path_count 1000000 \
    -unique_paths_to_endpoint]
  if {$to != "all"} {
    if {[llength $to] == 0} {
      puts $output [join [list $group $name $corner $delay none 0 - - "no endpoint found"] "\t"]
      return
    }
    lappend options -to $to
  }
  set worst {}
  set endpoints 0
  foreach path [find_timing_paths {*}$options] {
    incr endpoints
    set slack [get_property $path slack]
    if {$worst == {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst == {}} {
    puts $output [join [list $group $name $corner $delay none 0 - - "no timed path"] "\t"]
    return
  }
  lassign $worst slack start end
  puts $output [join [list $group $name $corner $delay [format %.3f $slack] $endpoints $start $end ok] "\t"]
}

# lane enable to every load
set lane_enable [registers {^u_frame_ctrl\.lane_en(\$|_reg|\[|$)}]
hop lane_en "lane_en register to its loads" $lane_enable all

# broadcast operand to the lanes' entry registers
hop broadcast "bcast_op register to the lane registers" [registers {^u_sine\.bcast_op\[}] \
  [registers {^g_lane\[[0-9]+\]\.u_lane\.}]

# abort stages, west pins to east pins
set stages [list \
  "input beat register" [registers {^u_input\.beat_(data|slot|valid)(\[|\$)}] \
  "compare" [registers {^u_abort\.compare_hit(\[|\$)}] \
  "reduce" [registers {^u_abort\.reduce_hit\$}] \
  "mid-die" [registers {^u_abort\.middle_hit\$}] \
  "east" [registers {^u_abort\.trip\$}] \
  "drive output" [registers {^u_drive\.drv_(abort|valid|data)(\[|\$)}]]
for {set i 0} {$i < [llength $stages] - 2} {incr i 2} {
  set from_name [lindex $stages $i]
  set to_name [lindex $stages [expr {$i + 2}]]
  hop abort "$from_name to $to_name" [lindex $stages [expr {$i + 1}]] [lindex $stages [expr {$i + 3}]]
}

# host ready to its loads
hop res_ready "res_ready to its loads" [get_ports res_ready] all

close $output
