# Scan clock balance across the trees

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Time shift on the built trees, with the clock gates' test enables free
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC) $build/logs/scan_balance_sdc.log
source $::env(FLOW_DIR)/shift_case.tcl
shift_case
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst hold slack at a group of ports, from the inputs or to the outputs
proc port_hold {ports direction} {
  set worst 1e9
  set selected [get_ports $ports -filter "direction == $direction"]
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay min -from $selected -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -to $selected -group_path_count 1]
  }
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Put one more delay cell in front of a pin, at the pin, so that the tree's
# own buffer drives the long wire and the delay cells only a short one
proc pin_location {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin in the layout"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc delay_pin {pin name index {cell ""}} {
  if {$cell eq ""} {
    set cell $::scan_balance_cell
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name scan_delay_${name}_$index -net_name scan_delay_${name}_net_$index]
  estimate_parasitics -placement
  return $inst
}

# Drive each short tree's branch of the scan clock from a clock buffer at
# its pin, because a partition's scan clock pin loads a delay cell beyond its
# slew limit. Then put delay cells in front of that buffer while the outputs
# that the branch's registers drive miss their hold margin against the mean
# arrival, as long as the inputs that the same registers take would keep
# theirs after one more cell.
foreach {name pin ports} $scan_balance_branches {
  set driver [delay_pin $pin $name driver $scan_balance_driver]
  set driver_input [get_full_name [get_pins -of_objects [get_cells [get_name $driver]] -filter "direction == input"]]
  set cells 0
  set output_slack [port_hold $ports output]
  set input_slack [port_hold $ports input]
  set step $scan_balance_step
  while {$output_slack < $scan_balance_margin && $input_slack - $step >= $scan_balance_margin} {
    if {[incr cells] > $scan_balance_limit} {
      error "the scan clock branch at $pin needs more than $scan_balance_limit delay cells"
    }
    delay_pin $driver_input $name $cells
    set step [expr {max($input_slack - [port_hold $ports input], 1.0)}]
    set output_slack [port_hold $ports output]
    set input_slack [port_hold $ports input]
    puts [format "%s: cell %d, output hold %.1f ps, input hold %.1f ps" $name $cells $output_slack $input_slack]
  }
  puts [format "%s: a driver and %d delay cells at %s, output hold %.1f ps, input hold %.1f ps" $name $cells \
    $pin $output_slack $input_slack]

  # Delay the outputs that still miss, in front of their port buffers
  set padded 0
  foreach port [get_ports $ports -filter "direction == output"] {
    set port_name [get_full_name $port]
    set index 0
    while {[port_hold $port_name output] < $scan_balance_margin} {
      if {[incr index] > $scan_balance_limit} {
        error "output $port_name needs more than $scan_balance_limit delay cells"
      }
      set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      regsub -all {[^A-Za-z0-9_]} $port_name _ label
      delay_pin [get_full_name $input] $label $index
      incr padded
    }
  }
  if {$padded > 0} {
    puts [format "%s: %d delay cells at outputs, output hold %.1f ps" $name $padded [port_hold $ports output]]
  }
}
foreach corner_name $corners {
  report_checks -path_delay min -group_path_count 1 -format end -corner $corner_name
}

detailed_placement
check_placement -verbose
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
