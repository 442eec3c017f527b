foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
read_spef $::env(CHECK_SPEF)

# every endpoint within the threshold, worst path each, with pin locations, fanout and slew
report_wns
report_tns
report_checks -path_delay max -group_path_count $::env(PERIOD_PATHS_COUNT) -endpoint_path_count 1 \
  -slack_max $::env(PERIOD_PATHS_SLACK) -fields {fanout cap slew} -format json > $::env(PERIOD_PATHS_JSON)

# worst path of each named group, whatever its slack
set named $::env(PERIOD_PATHS_NAMED_DIR)
file mkdir $named
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set groups [dict create \
  lane_enable [list -from [get_cells -hierarchical {u_frame_ctrl.lane_en*}]] \
  broadcast_operands [list -from [get_cells -hierarchical {u_sine.bcast_op*}]] \
  abort_compare [list -from [get_cells -hierarchical {u_input.beat_*}] -to [get_cells -hierarchical {u_abort.compare_hit*}]] \
  abort_stages [list -from [get_cells -hierarchical {u_abort.*}] -to [get_cells -hierarchical {u_abort.* u_drive.*}]] \
  input_ports [list -from [all_inputs -no_clocks]] \
  output_ports [list -to [all_outputs]] \
  sram_inputs [list -to [get_pins -of_objects $macros -filter "direction==input"]] \
  sram_read_data [list -from $macros] \
  clock_gate_enables [list -to [get_pins -hierarchical */GATE]]]
dict for {name options} $groups {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options -fields {fanout cap slew} -format json \
    > $named/$name.json
}
