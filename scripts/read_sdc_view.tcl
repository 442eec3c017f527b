foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

# parasitics of every corner on the netlist
foreach spef $::env(VIEW_SPEFS) {
  read_spef $spef
  puts "spef $spef: read"
}

# the written constraints stand alone: no file sourced, no procedure called
set sdc $::env(VIEW_SDC)
set in [open $sdc]
set text [read $in]
close $in
set commands {}
foreach line [split $text "\n"] {
  if {[regexp {^([a-z_]+)} $line -> command]} {
    dict incr commands $command
  }
}
foreach command [dict keys $commands] {
  if {$command ni {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
      set_clock_latency set_clock_transition set_input_delay set_output_delay set_load set_driving_cell
      set_input_transition set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
      set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_clock_groups
      set_disable_timing set_sense set_operating_conditions set_wire_load_mode}} {
    error "$sdc has the command $command, which the check does not know"
  }
}
read_sdc $sdc

# nothing left unconstrained, as in the final views
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] != ""} {
  puts $gaps
  error "$sdc leaves gaps"
}
puts "sdc $sdc: [dict get $commands set_input_delay] input and [dict get $commands set_output_delay] output delays, [llength [all_clocks]] clocks, no gaps"
