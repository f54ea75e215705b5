# Threshold swaps of the functional ECO

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its other flavor, whose pins and outline match
set list [open $::env(SWAPS)]
set count 0
foreach line [split [string trim [read $list]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "threshold swaps: can't swap $name to $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "threshold swaps: $master_name has another footprint than [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr count
}
close $list
puts "Threshold swaps: $count cells"
check_placement -verbose
write_db $::env(OUT_DB)
