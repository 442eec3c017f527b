source [file join [file dirname [info script]] corners.tcl]
constrain func
wires
bar_cells
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports

# a buffer at every port, kept through later repairs
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1

# placement shared tie cells up to 16 loads, over the fanout limit of the library
share_tie_cells sg13g2_tiehi/L_HI -max_fanout $::env(TIE_MAX_FANOUT)
share_tie_cells sg13g2_tielo/L_LO -max_fanout $::env(TIE_MAX_FANOUT)

# slew, capacitance and fanout; scan_en is held by case analysis in func, so its tree needs -case_ports
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
check_placement

# clock nets wait for the tree
estimate_parasitics -placement
if {[sta::max_fanout_violation_count] + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  error "repair_design left limits broken"
}

report_stage 7_repair_place
save_stage 7_repair_place
