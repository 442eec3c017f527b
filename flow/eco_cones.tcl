source [file join [file dirname [info script]] eco_common.tcl]

# the release layout's cells and the pins of its nets, against which later stages tell what is new
set out [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  puts $out [list [$inst getName] {*}[$inst getLocation]]
}
close $out
set out [open $::env(ECO_START_NETS) w]
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $out [list [$net getName] [lsort $pins]]
}
close $out
read_start_cells

source $::env(ECO_CONES_TCL)

# new flops go in as their scan twins, keeping their names; scan pins are joined when the chains are
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set swapped [dict create]
foreach cell $eco_cells {
  lassign $cell name master
  if {[dict exists $twins $master]} {
    dict incr swapped "$master -> [dict get $twins $master]"
    set master [dict get $twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "$name ($master) not created"
  }
  $inst setSourceType TIMING
}
dict for {swap number} $swapped {
  puts [format "scan swap %-40s %6d" $swap $number]
}

# a pin of the release layout, given by its driver or its port; an unconnected driver gets a net
proc target_net {words} {
  lassign $words kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst == "NULL"} {
        error "$name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $::block "$::prefix[incr ::opened]_[$inst getId]_$pin"]
        $iterm connect $net
      }
    }
    port -
    clock {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "unknown target $words"
    }
  }
  if {$net == "NULL"} {
    error "no net for $words"
  }
  return $net
}

set opened 0
set ties [dict create]
foreach entry $eco_pins {
  lassign $entry name pin words
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "$name has no pin $pin"
  }
  if {[lindex $words 0] == "tie"} {
    dict lappend ties [lindex $words 1] $iterm
    continue
  }
  $iterm connect [target_net $words]
}

# constants from tie cells of their own, each within the fanout limit
set tie_count 0
dict for {level iterms} $ties {
  set cell [expr {$level == "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$level == "hi" ? "L_HI" : "L_LO"}]
  for {set first 0} {$first < [llength $iterms]} {incr first $::env(TIE_MAX_FANOUT)} {
    set name ${prefix}tie${level}_[incr tie_count]
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setSourceType TIMING
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $::env(TIE_MAX_FANOUT) - 1}]] {
      $iterm connect $net
    }
  }
}

# changed registers of the release layout take the new cones on D
set released {}
foreach entry $eco_reconnect {
  lassign $entry name pin words
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $words]
  if {$old != "NULL"} {
    lappend released $old
  }
}

# gates left without loads go, and then the gates that fed only them; diodes on their outputs go with them
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [string match {*_df*} [$master getName]] || [string match {*_sdf*} [$master getName]]
      || [string match *lgcp* [$master getName]] || [string match {*_dl[hl]*} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net != "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed [open $::env(STAGE_DIR)/reports/1_cones.removed.txt w]
set removed_count [dict create]
set queue {}
foreach net $released {
  set driver [driver_of $net]
  if {$driver != ""} {
    lappend queue [[$driver getInst] getName]
  }
}
while {$queue != {}} {
  set inst [$block findInst [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$inst == "NULL" || ![dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getType] == "CORE_ANTENNACELL"} {
          puts $removed "[$diode getName] [[$diode getMaster] getName]"
          dict incr removed_count [[$diode getMaster] getName]
          odb::dbInst_destroy $diode
        }
      }
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  puts $removed "[$inst getName] [[$inst getMaster] getName]"
  dict incr removed_count [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver != ""} {
        lappend queue [[$driver getInst] getName]
      } elseif {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
close $removed
set total 0
dict for {master number} $removed_count {
  puts [format "removed %-28s %5d" $master $number]
  incr total $number
}
puts "removed dead cells: $total"

global_connect
report_changes 1_cones
save_eco_stage 1_cones
