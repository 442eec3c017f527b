source [file join [file dirname [info script]] eco_common.tcl]
read_start_cells
set ::clock_tree_built 1
constrain {func shift}
wires
bar_cells
set reports $::env(STAGE_DIR)/reports

# nets that are new or whose pins changed since the release layout
set start_nets [dict create]
set in [open $::env(ECO_START_NETS)]
while {[gets $in line] >= 0} {
  dict set start_nets [lindex $line 0] [lindex $line 1]
}
close $in
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] != $pins} {
    lappend touched $net
  }
}
set gone 0
dict for {name pins} $start_nets {
  if {[$block findNet $name] == "NULL"} {
    incr gone
  }
}
puts "nets touched: [llength $touched] (new or with other pins), start nets removed: $gone"

# touched nets lose their wires and are routed again; a pin taken off and put back marks each for the
# incremental global route
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm != ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# the release fillers back where no new cell stands, under their names, and new fillers in the gaps left
set occupied [dict create]
foreach inst [new_cells] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set in [open $::env(ECO_FILL_CELLS)]
set restored 0
set dropped 0
while {[gets $in line] >= 0} {
  lassign $line name master x y orient
  set master [$db findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $in
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}fill_*]]
puts "fillers: $restored kept, $dropped under new cells, $added new"

set drc $reports/6_route.drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
global_connect
check_placement

# markers, antennas and opens
set markers [drt::detailed_route_num_drvs]
if {![string is integer -strict $markers]} {
  error "the router gave no marker count"
}
check_antennas -report_file $reports/6_route.antenna.rpt
set antennas [ant::antenna_violation_count]
set faults [check_wiring]
set out [open $reports/6_route.route.rpt w]
puts $out "nets touched [llength $touched]"
puts $out "router markers $markers"
puts $out "antenna violations $antennas"
puts $out "wiring faults $faults"
close $out
puts [exec cat $reports/6_route.route.rpt]

report_changes 6_route
save_eco_stage 6_route
