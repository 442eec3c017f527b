source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/3_scan_swap.odb

# supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails, Metal5 and TopMetal1 straps, ring inside the die margin; TopMetal1 carries the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {4.0 4.0} -spacings {2.0 2.0} -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 straps run mid-row between the rails, every tenth row; wider than 1.2 um they block the rails'
# via stacks to TopMetal1 beside them, and those rows are left unconnected
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -spacing 36.6 -offset 20.19 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -spacing 34.8 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them at a pitch below the
# height of the VDDARRAY! pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_power_grid
