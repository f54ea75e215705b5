# Row fill

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)

# Fill every gap in the rows and tie the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Stop on a row with free sites left
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict incr used [$box yMin] [$box dx]
}
set open_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $used [$box yMin]] || [dict get $used [$box yMin]] < [$box dx]} {
    incr open_rows
  }
}
if {$open_rows > 0} {
  error "$open_rows rows keep free sites after fill"
}
puts "Fill: every one of [llength [$block getRows]] rows is full"

write_db $::env(OUT_DB)
