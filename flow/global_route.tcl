# Global routing and repair

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/global_route_sdc.log
set_propagated_clock [all_clocks]

# Route on the grid
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/global_route_congestion.rpt \
  -congestion_iterations 100

# Repair antennas; the kit's LEF has no antenna rules, so this normally finds none
set antenna_faults [check_antennas -report_file $build/reports/global_route_antennas.rpt]
puts "Antenna faults after global routing: $antenna_faults"
if {$antenna_faults > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

# Repair slew, setup and hold on the routed estimates, then route the changes.
# A level may leave some or all of these repairs to the routed ECO
# (settings.tcl says why).
set repairs {design setup hold}
if {[info exists route_repairs]} {
  set repairs $route_repairs
}
if {[llength $repairs] > 0} {
  estimate_parasitics -global_routing
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_hold $hold_margin
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_final.rpt
}
check_placement -verbose
check_supplies

# Report timing at each corner and the clock trees
estimate_parasitics -global_routing
report_clock_trees $build/reports/global_route_clocks.txt
report_design_area
foreach corner_name $corners {
  puts "Corner $corner_name"
  report_checks -path_delay max -group_path_count 1 -format end -corner $corner_name
  report_checks -path_delay min -group_path_count 1 -format end -corner $corner_name
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
