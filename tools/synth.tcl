set out [lindex $argv 0]
set lanes [lindex $argv 1]
file mkdir $out

set_thread_count $env(THREADS)

# libraries
read_liberty $env(LIB_SLOW)
foreach lib $env(SRAM_LIBS_SLOW) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
    read_lef $lef
}

# the kit marks its clock gates dont_use, and the RTL instantiates one
unset_dont_use $env(CLOCK_GATE_CELL)

# scan twins are swapped in after the floorplan
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# register rules
# every register of the RTL must keep its name and stored polarity, so that the register-level
# checks against the RTL can pair them; constant and equal registers stay too
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules kept apart only for a breakdown of cells by unit
if {[lindex $argv 2] eq "modules"} {
    set_keep_hierarchy -all
}

# design
set words [list -top $env(TOP) -parameter LANES=$lanes]
foreach name $env(RTL_DEFINES) {
    lappend words -define $name
}
read_rtl {*}$words {*}$env(RTL_FILES)

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

# a clock gate held open by a constant enable is removed unless it is untouchable
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq $env(CLOCK_GATE_CELL)} {
        lappend gates $cell
    }
}
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# effort above the default, where a release sets one
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/modules.txt
report_design_area > $out/design_area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 3 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record -stored $out/registers.tsv

write_netlist $out/$env(TOP).v
