set out [lindex $argv 0]
file mkdir $out

set_thread_count $env(THREADS)

# libraries, as in synth.tcl
read_liberty $env(LIB_SLOW)
foreach lib $env(SRAM_LIBS_SLOW) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
    read_lef $lef
}
unset_dont_use $env(CLOCK_GATE_CELL)
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# register rules, as in synth.tcl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
# The module is combinational and has none of the top's ports, so the top's constraints are not read.
set words [list -top $env(TOP)]
foreach name $env(RTL_DEFINES) {
    lappend words -define $name
}
read_rtl {*}$words {*}$env(RTL_FILES)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

write_netlist $out/$env(TOP).v
