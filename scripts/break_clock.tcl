foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster $::env(DELAY_CELL)]
set count $::env(DELAY_COUNT)

# one core register clocked late through a row of delay cells
set flop {}
foreach inst [$block getInsts] {
  if {[string match $::env(DELAY_PATTERN) [$inst getName]] && [$inst findITerm CLK] != "NULL"} {
    set flop $inst
    break
  }
}
if {$flop == {}} {
  error "no register matches $::env(DELAY_PATTERN)"
}
lassign [$flop getLocation] x y
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
for {set i 0} {$i < $count} {incr i} {
  set cell [odb::dbInst_create $block $delay_cell "planted_clock_delay_$i"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "planted_clock_delay_net_$i"]
  [$cell findITerm X] connect $net
}
$pin connect $net
puts "planted: [string map {\\ {}} [$flop getName]] clocked through $count [$delay_cell getName] cells"
write_def $::env(BROKEN_DEF)
