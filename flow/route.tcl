source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
constrain {func shift}
wires
bar_cells
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# global route; a route that overflows stops here
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_stage 9_global_route_first

# repairs on the global routes
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(KEEP_SCAN_ENABLE_TREE)} {
  keep_scan_enable_tree
}
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
check_fanout
estimate_parasitics -global_routing
report_stage 9_global_route

# a run this far from closing is not worth a detailed route
foreach scene $scenes {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    if {$slack < $::env(ROUTE_MIN_SLACK)} {
      error "$scene $side slack $slack ns at global route, below $::env(ROUTE_MIN_SLACK)"
    }
  }
}

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas
save_stage 9_global_route

# fillers go in ahead of the detailed route, which then routes around their rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set drc $reports/10_detail_route.drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
global_connect
check_placement

# markers, antennas and opens
set markers [drt::detailed_route_num_drvs]
if {![string is integer -strict $markers]} {
  error "the router gave no marker count"
}
check_antennas -report_file $reports/10_detail_route.antenna.rpt
set antennas [ant::antenna_violation_count]
set faults [check_wiring]
set out [open $reports/10_detail_route.route.rpt w]
puts $out "router markers $markers"
puts $out "antenna violations $antennas"
puts $out "wiring faults $faults"
close $out
puts [exec cat $reports/10_detail_route.route.rpt]

save_stage 10_detail_route
