# Routes of a routed-database ECO: legalize the changed cells, route the
# changes, fill again, check and write the database. The ECO stages source
# this after global_route -start_incremental and their edits.

proc route_changes {drc_report} {
  global signal_layers fill_cells
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # Route again where a call leaves a few violations, because a further call
  # goes on from its wires: the top's ECO once left one short of two fabric
  # response nets after 15 rounds
  for {set call 2} {[file size $drc_report] > 0 && $call <= 3} {incr call} {
    puts "Detailed routing left violations, call $call"
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  if {[file size $drc_report] > 0} {
    error "detailed routing left violations, listed in $drc_report"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  write_db $::env(OUT_DB)
}
