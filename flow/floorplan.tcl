source [file join [file dirname [info script]] views.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(FLOORPLAN_TCL)

initialize_floorplan -die_area $fp_die -core_area $fp_core -site CoreSite

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set built [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set planned {}
foreach value [concat $fp_core $fp_die] {
  lappend planned [expr {round($value * $dbu)}]
}
if {$built != $planned} {
  error "core and die $built differ from the plan $planned"
}

# tracks on the cells' pin grid, counted from the core origin
set x_offset [expr {fmod($fp_inset, 0.48)}]
set y_offset [expr {fmod($fp_inset, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# one tie cell per load
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

save_stage 1_floorplan
