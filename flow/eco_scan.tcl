source [file join [file dirname [info script]] eco_common.tcl]
read_start_cells
set first_stage_pattern $::env(SYNC_FIRST_STAGE)

# clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "[$inst getName]: clock pin not connected"
    }
    set ports [$net getBTerms]
    if {$ports != {}} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm [expr {[[$driver getMTerm] getName] == "GCLK" ? "CLK" : "A"}]]
    if {$iterm == "NULL"} {
      error "[$inst getName]: clock passes through [$cell getName]"
    }
  }
  error "[$inst getName]: clock not traced to a port"
}

# release chains as stitched, and the clock port of each
set chains [dict create]
set in [open $::env(SCAN_CHAINS)]
while {[gets $in line] >= 0} {
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "chain $chain: $name is not in the layout"
  }
  dict lappend chains $chain $inst
}
close $in
set chain_port [dict create]
dict for {chain order} $chains {
  dict set chain_port $chain [clock_port [lindex $order 0]]
}

# new flops
set flops {}
foreach inst [new_cells] {
  if {[$inst findITerm SCD] != "NULL"} {
    if {[string match $first_stage_pattern [$inst getName]]} {
      error "[$inst getName] is a synchronizer's first stage"
    }
    lappend flops $inst
  }
}

# each new flop goes into the link of a chain of its clock that it lengthens least; the last link of a chain
# is left alone, so every chain ends on the flop that it ended on before
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "${::prefix}[$inst getId]_scan_q"]
    $q connect $net
  }
  return $net
}

# each chain of a clock takes at most an equal share of that clock's new flops (plus one), so that the chains
# stay balanced
set share [dict create]
foreach inst $flops {
  dict incr share [clock_port $inst]
}
set chain_count [dict create]
dict for {chain port} $chain_port {
  dict incr chain_count $port
}
dict for {port number} $share {
  dict set share $port [expr {($number + [dict get $chain_count $port] - 1) / [dict get $chain_count $port] + 1}]
}

set added [dict create]
foreach inst [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops] {
  set port [clock_port $inst]
  set here [centre $inst]
  set best ""
  dict for {chain order} $chains {
    if {[dict get $chain_port $chain] != $port
        || ([dict exists $added $chain] && [dict get $added $chain] >= [dict get $share $port])} {
      continue
    }
    set previous_xy [centre [lindex $order 0]]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set next_xy [centre [lindex $order $i]]
      set cost [expr {[distance $previous_xy $here] + [distance $here $next_xy] - [distance $previous_xy $next_xy]}]
      if {$best == "" || $cost < [lindex $best 2]} {
        set best [list $chain $i $cost]
      }
      set previous_xy $next_xy
    }
  }
  if {$best == ""} {
    error "no chain of $port for [$inst getName]"
  }
  lassign $best chain position
  set order [dict get $chains $chain]
  set next [lindex $order $position]
  set link [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [q_net $inst]
  [$inst findITerm SCD] connect $link
  dict set chains $chain [linsert $order $position $inst]
  dict incr added $chain
}

# scan enable from the nearest leaf of its tree with room, after the port's own buffer
set enable [[$block findBTerm scan_en] getNet]
set first [lindex [buffer_tree $enable] 1]
set pins {}
foreach inst $flops {
  [$inst findITerm SCE] connect $first
  lappend pins [$inst findITerm SCE]
}
foreach inst [new_cells] {
  set sce [$inst findITerm SCE]
  if {[$inst findITerm SCD] == "NULL" && $sce != "NULL" && [$sce getNet] != "NULL"} {
    lappend pins $sce
  }
}
puts "scan enable pins: [llength $pins], moved within the scan_en tree: [spread_loads $pins]"

file mkdir [file dirname $::env(ECO_SCAN_CHAINS)]
set report [open $::env(ECO_SCAN_CHAINS) w]
dict for {chain order} $chains {
  foreach inst $order {
    puts $report "$chain [$inst getName]"
  }
  set wire 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set wire [expr {$wire + [distance [centre [lindex $order [expr {$i - 1}]]] [centre [lindex $order $i]]]}]
  }
  puts [format "chain %d: %-7s %5d flops (%3d new), %8.0f um between flops, ends on %s" $chain \
    [dict get $chain_port $chain] [llength $order] [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}] \
    [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
}
close $report

save_eco_stage 3_scan
