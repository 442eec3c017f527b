source [file join [file dirname [info script]] views.tcl]
read_db $::env(PLACE_DIR)/5_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_stage_pattern $::env(SYNC_FIRST_STAGE)

# chains of each clock domain, by the clock port that the domain starts from
set domains {clk {0 1 2 3 4 5 6} cfg_clk {7}}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "[$inst getName]: clock pin not connected"
    }
    lassign [driver_of $net] kind source
    if {$kind == "port"} {
      if {$inversions % 2} {
        error "[$inst getName] is clocked by the falling edge of $source"
      }
      return $source
    }
    if {$kind != "pin"} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set cell [$source getInst]
    set master [$cell getMaster]
    if {[[$source getMTerm] getName] == "GCLK"} {
      set iterm [$cell findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName]: clock passes through [$cell getName] ([$master getName])"
    }
    if {[string match sg13g2_inv_* [$master getName]]} {
      incr inversions
    }
    set iterm [lindex $inputs 0]
  }
  error "[$inst getName]: clock not traced to a port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL" && [$inst findITerm SCE] != "NULL"} {
    lappend flops $inst
  }
}
array set domain {}
foreach inst $flops {
  set domain($inst) [clock_port $inst]
  if {![dict exists $domains $domain($inst)]} {
    error "[$inst getName] is clocked from $domain($inst), which has no chain"
  }
}

# a synchronizer's first stage may not drive a scan output: by name, or by a flop of the other domain on D
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {[string match $first_stage_pattern $name]} {
    lappend first_stages $inst
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    continue
  }
  lassign [driver_of $net] kind source
  if {$kind == "pin"} {
    set cell [$source getInst]
    if {[info exists domain($cell)] && $domain($cell) != $domain($inst)} {
      lappend first_stages $inst
    }
  }
}
puts "synchronizer first stages kept off chain ends: [llength $first_stages]"

# order by location: each chain takes a band of columns, runs north in its west half and back south in its
# east half, in strips that alternate direction, so both ends lie near the south edge where its ports are
proc band_order {insts} {
  set strip [expr {20 * $::dbu}]
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 0]}]]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign [centre [lindex $item 0]] x y
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [lindex $item 0] [expr {$direction * $row}] $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

set chains [dict create]
dict for {port numbers} $domains {
  set members {}
  foreach inst $flops {
    if {$domain($inst) == $port} {
      lappend members $inst
    }
  }
  set count [llength $numbers]
  set total [llength $members]
  if {$total < $count} {
    error "$total flops in the $port domain for $count chains"
  }
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [centre $inst] 0]}]]
  set start 0
  foreach chain $numbers index [lsearch -all $numbers *] {
    set chain_domain($chain) $port
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set band [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] {lindex $item 0}]
    incr start $length
    set order [band_order $band]
    # the flop that drives the scan output must not be a first stage
    if {[lindex $order end] in $first_stages} {
      for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {[lindex $order $i] ni $first_stages} {
          break
        }
      }
      if {$i < 0} {
        error "chain $chain holds only synchronizer first stages"
      }
      set last [lindex $order $i]
      set order [concat [lreplace $order $i $i] [list $last]]
    }
    dict set chains $chain $order
  }
}

# remove the cells that held a scan output low
proc free_net {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver == {}} {
      return
    }
    set cell [$driver getInst]
    set next "NULL"
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    puts "removed [$cell getName] ([[$cell getMaster] getName])"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# stitch
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_lo]
$tie setDoNotTouch 0
$tie_net setDoNotTouch 0
set enable [[$block findBTerm scan_en] getNet]
set report [open $::env(PLACE_DIR)/reports/6_scan_chains.txt w]
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] missing"
  }
  set previous [$scan_in getNet]
  set length 0
  set wire 0
  set last_xy [centre [lindex $order 0]]
  foreach inst $order {
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    $sce disconnect
    $scd disconnect
    $sce connect $enable
    $scd connect $previous
    set previous [q_net $inst]
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    set last_xy [list $x $y]
    puts $report "$chain [$inst getName]"
    incr length
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  free_net $old
  $scan_out connect $previous
  puts [format "chain %d: %-7s %5d flops, %8.0f um between flops, ends on %s" $chain $chain_domain($chain) \
    $length [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
}
close $report

# the hold-low tie has no loads left
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_lo still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
global_connect

# timing after stitching, same corner and estimates as placement
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(PLACE_DIR)/reports
report_worst_slack -max > $reports/6_scan_stitch.slack.rpt
report_tns >> $reports/6_scan_stitch.slack.rpt
report_worst_slack -min >> $reports/6_scan_stitch.slack.rpt

save_stage 6_scan_stitch
