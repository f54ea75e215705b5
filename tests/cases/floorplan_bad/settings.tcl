# Settings of the bad floorplan case

set threshold_flavors {L}
set sram_macros {}
set hard_blocks {}
set utilization_target 0.60
set utilization_tolerance 0.04
set signal_layers M2-M5
set supply_pin_layer M5
set pin_edges {
  top    {clk_core scan_*}
  bottom {stk_*}
}
set scan_flop_map {DFFHQNx1 SDFHx1}
set scan_exclude {u_rate_mux.*}
set sync_first_stage {*.meta*}
set scan_chains {
  {core {scan_in[0]} {scan_out[0]} {clk_core}}
}
