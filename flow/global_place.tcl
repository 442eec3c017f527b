source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/4_power_grid.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set reports $::env(PLACE_DIR)/reports
file mkdir $reports

# unconstrained endpoints, unclocked registers and loops stop the flow
set gaps $reports/5_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps
if {[file size $gaps] > 0} {
  error "constraints leave gaps, listed in $gaps"
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_*}

# SRAM read registers at their data pins
# A register that takes an SRAM output straight into its D pin is put beside that pin and held there through
# global placement, because the SRAM's clock-to-output grows with the load on its pin and leaves that path no
# room for a buffer. The legalizer moves it to the nearest free site later.
set held {}
if {$::env(PLACE_SRAM_CAPTURE)} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap [expr {int(($::env(PLACE_HALO) + 1.0) * [$block getDbUnitsPerMicron]) + $row_height}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - $gap - $row_height}]
      } else {
        set y [expr {[$outline yMax] + $gap}]
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] == "D" && [[$inst getMaster] isSequential]} {
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  puts "SRAM read registers held at their pins: [llength $held]"
}

# cells that a wide bundle of register outputs converges on are padded, so that the bundle's wires spread
if {$::env(PLACE_PAD_LOADS) ne ""} {
  lassign [split $::env(PLACE_PAD_LOADS) :] pattern sites
  set padded {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [string map {\\ {}} [$net getName]]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
        dict set padded [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $padded] {
    set_placement_padding -instances $inst -left $sites -right $sites
  }
  puts "cells padded by $sites sites on loads of $pattern: [dict size $padded]"
}

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
foreach inst $held {
  $inst setPlacementStatus PLACED
}

if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) != ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

# slow corner, wires estimated from the placement, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max > $reports/5_global_place.slack.rpt
report_tns >> $reports/5_global_place.slack.rpt
report_worst_slack -min >> $reports/5_global_place.slack.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/5_global_place.paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/5_global_place.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_place.drv.rpt
report_design_area

save_stage 5_global_place
