source [file join [file dirname [info script]] corners.tcl]
set final $::env(STAGE_DIR)
set top $::env(DESIGN_NAME)
set reports $final/reports
file mkdir $reports

# database, DEF and netlist go out ahead of extraction, which drops the router's patches
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$top.v

# the extraction rules are nominal; each corner scales their capacitance by its own factor
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $final/$top.nominal.spef
write_spef $nominal
foreach corner $::env(PNR_CORNERS) {
  set scale $::env(RC_SCALE_[string toupper $corner])
  set in [open $nominal]
  set out [open $final/$top.$corner.spef w]
  while {[gets $in line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $out $line
  }
  if {$line != "*C_UNIT 1 PF"} {
    error "$nominal gives capacitance as '$line', not in pF"
  }
  puts $out "*C_UNIT $scale PF"
  fcopy $in $out
  close $in
  close $out
  read_spef -name $corner $final/$top.$corner.spef
}
file delete $nominal

set ::clock_tree_built 1
constrain {func shift} 1

# every endpoint constrained, in both modes; make holds the final views to these reports
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/11_check_setup.$mode.rpt
}
set_mode func

check_fanout
report_clock_sinks $reports/11_final.sinks.rpt
report_stage 11_final
