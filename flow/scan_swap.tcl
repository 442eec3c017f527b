source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/2_macros_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# scan enable and scan data held low until the chains are stitched; dont_touch keeps the placer's
# repair from buffering this net
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L_LO] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# the scan flop takes the name and every connection of the flop it replaces
set count [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $twins $master]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $tie_net
  [$scan findITerm SCD] connect $tie_net
  dict incr count "$master -> [$twin getName]"
}
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1
dict for {swap number} $count {
  puts [format "scan swap %-40s %6d" $swap $number]
}

# every flop must now have a scan input
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_*df* [$master getName]] && [$master findMTerm SCE] == "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {$plain != {}} {
  error "flops without a scan twin: [lrange $plain 0 20]"
}

save_stage 3_scan_swap
