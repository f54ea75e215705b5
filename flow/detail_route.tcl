# Detailed routing

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/detail_route_sdc.log
set_propagated_clock [all_clocks]

# Route on the tracks within the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build/reports/detail_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Route again while violations are left, since a further call goes on from
# the wires: release-6's top ended the first call with 45 violations over
# u_port2 after 23 rounds, and a second call closed it
for {set call 2} {[file size $drc_report] > 0 && $call <= 3} {incr call} {
  puts "Detailed routing left violations, call $call"
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
if {[file size $drc_report] > 0} {
  error "detailed routing left violations, listed in $drc_report"
}

# Check antennas on the routed wires
set antenna_faults [check_antennas -report_file $build/reports/detail_route_antennas.rpt]
puts "Antenna faults after detailed routing: $antenna_faults"

write_db $::env(OUT_DB)
