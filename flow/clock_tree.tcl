source [file join [file dirname [info script]] corners.tcl]
constrain func
wires
bar_cells
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports

# trees for clk and cfg_clk; the SRAM views carry no insertion delay, so their clock pins are balanced
# with the registers, and the skew bound keeps the builder from spending skew on data paths
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $::env(STAGE_DIR)/reports/8_clock_tree.cts.rpt
if {$::env(SRAM_CLOCK_ADVANCE)} {
  advance_sram_clocks
}
foreach pair $::env(GATE_BUFFER_RESIZE) {
  resize_gate_buffers {*}[split $pair :]
}
if {$::env(GATE_BUFFER_BALANCE) ne "" || $::env(CTS_REHOME_TOLERANCE) > 0} {
  estimate_parasitics -placement
}
if {$::env(GATE_BUFFER_BALANCE) ne ""} {
  balance_gate_buffers $::env(GATE_BUFFER_BALANCE) $::env(CTS_MAX_SLEW)
}
if {$::env(CTS_REHOME_BLOCKED)} {
  rehome_blocked_sinks $::env(CTS_CLUSTER_SIZE) $::env(CTS_REHOME_TOLERANCE)
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
constrain {func shift}
estimate_parasitics -placement
report_stage 8_clock_tree_built

# both modes at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(KEEP_SCAN_ENABLE_TREE)} {
  keep_scan_enable_tree
}
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement
check_fanout

estimate_parasitics -placement
report_clock_sinks $::env(STAGE_DIR)/reports/8_clock_tree.sinks.rpt
report_stage 8_clock_tree
save_stage 8_clock_tree
