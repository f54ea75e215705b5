# Detailed routing

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/detail_route_sdc.log
set_propagated_clock [all_clocks]

# Route on the tracks within the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/detail_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Check antennas on the routed wires
set antenna_faults [check_antennas -report_file $build/reports/detail_route_antennas.rpt]
puts "Antenna faults after detailed routing: $antenna_faults"

write_db $::env(OUT_DB)
