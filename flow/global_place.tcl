source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/4_power_grid.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set reports $::env(PLACE_DIR)/reports
file mkdir $reports

# unconstrained endpoints, unclocked registers and loops stop the flow
set gaps $reports/5_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps
if {[file size $gaps] > 0} {
  error "constraints leave gaps, listed in $gaps"
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_*}

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) != ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

# slow corner, wires estimated from the placement, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max > $reports/5_global_place.slack.rpt
report_tns >> $reports/5_global_place.slack.rpt
report_worst_slack -min >> $reports/5_global_place.slack.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/5_global_place.paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/5_global_place.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_place.drv.rpt
report_design_area

save_stage 5_global_place
