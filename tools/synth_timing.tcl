read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $env(LIB_SLOW)
foreach lib $env(SRAM_LIBS_SLOW) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC_FUNC)

# checks
check_setup -verbose

# as synthesized
# wide nets are left to layout, so the reset and enable trees are still single buffers here
puts "as synthesized"
report_wns -digits 3
report_tns -digits 3

# wide nets buffered
# buffers only in this session, without wires, so that the paths show logic depth rather than fanout
set_dont_use {sg13g2_sdf* sg13g2_dlygate*}
repair_design
puts "wide nets buffered"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# setup, worst first in each group
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -format end -group_path_count 30 -digits 3

# register paths, macro read paths aside
set flops {}
foreach cell [all_registers -cells] {
    if {![string match RM_* [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
puts "registers: [llength $flops]"
report_checks -path_delay max -from $flops -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from $flops -format end -group_path_count 20 -digits 3

# hazard paths
foreach {label pattern} {lane_en u_frame_ctrl.lane_en* broadcast u_sine.bcast_op* abort u_abort.*} {
    set starts [get_cells -quiet $pattern]
    puts "hazard $label: [llength $starts] registers"
    if {[llength $starts]} {
        report_checks -path_delay max -from $starts -format end -group_path_count 3 -digits 3
    }
}

# hold, not repaired
report_checks -path_delay min -group_path_count 3 -digits 3
