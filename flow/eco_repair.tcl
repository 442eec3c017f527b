source [file join [file dirname [info script]] eco_common.tcl]
read_start_cells
set ::clock_tree_built 1
constrain {func shift}
wires
bar_cells

# start cells stay as they are, and so do nets that reach no new cell but the buffers that isolate new loads
set held_cells {}
foreach inst [$block getInsts] {
  if {[is_start $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set mixed 0
  foreach iterm [$net getITerms] {
    if {![is_start [$iterm getInst]] && ![string match ${prefix}isolate* [[$iterm getInst] getName]]} {
      set mixed 1
      break
    }
  }
  if {!$mixed} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "held: [llength $held_cells] cells, [llength $held_nets] nets"

set locked [hold_start_cells]
estimate_parasitics -placement
report_stage 5_repair_first

# slew, capacitance and fanout, then setup and hold in both modes at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_cell_moves

free_start_cells $locked
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize
check_fanout

estimate_parasitics -placement
report_stage 5_repair
report_changes 5_repair
save_eco_stage 5_repair
