# Routes of a routed-database ECO: legalize the changed cells, route the
# changes, fill again, check and write the database. The ECO stages source
# this after global_route -start_incremental and their edits.

proc violation_count {drc_report} {
  set file [open $drc_report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc route_changes {drc_report} {
  global signal_layers fill_cells
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # Route again while a call leaves violations and the one before it
  # lowered their count, because a further call goes on from its wires: the
  # top's ECO once left one short of two fabric response nets after 15
  # rounds, and a clock ECO 38, 37 and 32 in three calls over u_port3
  set count [violation_count $drc_report]
  set previous -1
  for {set call 2} {$count > 0 && ($previous < 0 || $count < $previous) && $call <= 8} {incr call} {
    puts "Detailed routing left $count violations, call $call"
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set previous $count
    set count [violation_count $drc_report]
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
