# Rate mux duty trial

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set trial $::env(TRIAL)
set block [ord::get_db_block]
set out [file rootname $::env(OUT_DB)]

set mux u_rate_mux.u_stack_clock_mux.u_mux
set clock_or u_rate_mux.u_clock_or.u_or
set full_buffer [get_cells -of_objects [get_pins -of_objects [get_nets clk_stk_full] -filter "direction == input"]]
set test_mode_net [get_full_name [get_nets -of_objects [get_pins $mux/B2]]]
set scan_net [get_full_name [get_nets -of_objects [get_pins $mux/B1]]]
set functional_net [get_full_name [get_nets -of_objects [get_pins $mux/A1]]]
set select_net [get_full_name [get_nets -of_objects [get_pins $mux/A2]]]
set stack_net [get_full_name [get_nets -of_objects [get_pins $mux/Y]]]
set full_gated_net [get_full_name [get_nets -of_objects [get_pins $clock_or/A]]]
set reduced_gated_net [get_full_name [get_nets -of_objects [get_pins $clock_or/B]]]
puts "Trial $trial: mux $mux, scan $scan_net, test mode $test_mode_net, stack clock $stack_net"

# Place a new cell at an existing one, for legalization to move aside
proc add_cell {name master near} {
  global block
  make_instance $name $master
  set location [[$block findInst $near] getLocation]
  set inst [$block findInst $name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set group [[$block findInst $near] getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $name
}

# Rewire a pin onto another net
proc move_pin {pin net} {
  set old [get_nets -of_objects [get_pins $pin]]
  disconnect_pin [get_full_name $old] $pin
  connect_pin $net $pin
}

remove_fillers
global_route -start_incremental

# Hold the scan input of the test clock mux low outside test mode. A
# free-running clk_scan otherwise switches the mux's other input pair, whose
# state changes the delay from the functional input by up to 5 ps at SS.
proc gate_scan_input {} {
  global mux scan_net test_mode_net
  make_net rate_mux_scan_gated
  add_cell rate_mux_scan_gate AND2x2_ASAP7_75t_L $mux
  connect_pin $scan_net rate_mux_scan_gate/A
  connect_pin $test_mode_net rate_mux_scan_gate/B
  connect_pin rate_mux_scan_gated rate_mux_scan_gate/Y
  move_pin $mux/B1 rate_mux_scan_gated
}

# Build the combine and the test mux from NAND gates whose side inputs stay
# high in functional use, so that both edges pass the same gates with the
# same side input states
proc build_nand_mux {full_pin reduced_pin} {
  global mux clock_or scan_net test_mode_net functional_net select_net stack_net
  global full_gated_net reduced_gated_net
  delete_instance $clock_or
  delete_instance $mux
  foreach {name master near} {
    rate_mux_full_inv INVx2_ASAP7_75t_L u_rate_mux.u_gate_full.u_icg
    rate_mux_reduced_inv INVx2_ASAP7_75t_L u_rate_mux.u_gate_red.u_icg
    rate_mux_combine NAND2x2_ASAP7_75t_L u_rate_mux.u_gate_full.u_icg
    rate_mux_functional NAND2x2_ASAP7_75t_L u_rate_mux.u_gate_full.u_icg
    rate_mux_scan NAND2x2_ASAP7_75t_L u_rate_mux.u_gate_full.u_icg
    rate_mux_output NAND2x2_ASAP7_75t_L u_rate_mux.u_gate_full.u_icg
  } {
    add_cell $name $master $near
  }
  foreach net {rate_mux_full_n rate_mux_reduced_n rate_mux_functional_n rate_mux_scan_n} {
    make_net $net
  }
  connect_pin $full_gated_net rate_mux_full_inv/A
  connect_pin rate_mux_full_n rate_mux_full_inv/Y
  connect_pin $reduced_gated_net rate_mux_reduced_inv/A
  connect_pin rate_mux_reduced_n rate_mux_reduced_inv/Y
  connect_pin rate_mux_full_n rate_mux_combine/$full_pin
  connect_pin rate_mux_reduced_n rate_mux_combine/$reduced_pin
  connect_pin $functional_net rate_mux_combine/Y
  connect_pin $functional_net rate_mux_functional/A
  connect_pin $select_net rate_mux_functional/B
  connect_pin rate_mux_functional_n rate_mux_functional/Y
  connect_pin $scan_net rate_mux_scan/A
  connect_pin $test_mode_net rate_mux_scan/B
  connect_pin rate_mux_scan_n rate_mux_scan/Y
  connect_pin rate_mux_functional_n rate_mux_output/A
  connect_pin rate_mux_scan_n rate_mux_output/B
  connect_pin $stack_net rate_mux_output/Y
}

switch $trial {
  scan-gate {
    gate_scan_input
  }
  port-buffer {
    # Swap the full-rate pin buffer for one whose fall is faster than its
    # rise, to offset the slower falls of the clock gate, OR gate and mux
    gate_scan_input
    replace_cell $full_buffer $::env(TRIAL_BUFFER)
  }
  nand-mux {
    build_nand_mux A B
  }
  nand-mux-balanced {
    # Take the full-rate clock into the combine gate's B input, whose rise
    # and fall differ less than A's, to offset the output gate's slow rise
    build_nand_mux B A
  }
  default {
    error "unknown trial $trial"
  }
}

# Legalize, route the changes, fill and write the views
detailed_placement
check_placement -verbose
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
global_connect
write_db $::env(OUT_DB)
write_def $out.def
write_verilog -remove_cells $physical_cells $out.v
puts "Trial $trial written to $out.def"
