# Port partition settings

# Libraries
set threshold_flavors {L SL}
set sram_macros {}
set hard_blocks {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Floorplan
set utilization_target 0.60
set utilization_limit 0.60
# Height over width, so that the row of eight fills the south leg of the
# top's 2:1 box with a notch of a third, at the first synthesis's areas
set footprint_aspect 2.49
set die_step_x 0.432
set die_step_y 0.54
# The outline that the top's floorplan and the pin table were built on. It
# holds against a new synthesis, whose area can round to another row count.
set frozen_outline {57.456 143.100}
set core_margin_x 0.972
set core_margin_y 1.08
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set pin_edges {
  top    {core_req_* core_rsp_* drain_* flush_* rate_* clk_core rst_core_n
          scan_en test_mode clk_scan scan_in* scan_out*}
  bottom {stk_* rst_stk_n clk_stk_full clk_stk_red}
}

# Stack clock pins and the rate mux between them
set stack_clock_pins {clk_stk_full clk_stk_red}
set stack_clock_gap 6.0
set rate_mux_pattern {u_rate_mux.*}
set rate_mux_region {14.0 12.0}
set stack_clock_net u_rate_mux.u_stack_clock_mux.clk_out

# Power grid
set supply_pin_layer M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_rate_mux.*}
set sync_first_stage {*.meta*}
set scan_band 2.16
set scan_chains {
  {core  scan_in[0] scan_out[0] {clk_core}}
  {stack scan_in[1] scan_out[1] {clk_stk_full* clk_stk_red*}}
}

# Placement
# Placement leaves the netlist alone, so that repair works on legal places
set global_place_options {-keep_resize_below_overflow 0}
set place_density 0.68
# Longest wire that repair leaves without a buffer, in um. On M4 and M5
# (about 20 ohm and 0.18 fF a um) a wire's own slew reaches half of the
# 320 ps limit at about 200 um.
set max_wire_length 200

# Ports, every one buffered
set port_buffer_cell BUFx2_ASAP7_75t_L
set unbuffered_ports {}

# Clock trees
# The stack tree starts behind the rate mux and the test clock mux, so that
# both rates and the scan clock share it. Each stack source pin keeps a
# buffer ahead of its enable synchronizers and clock gate.
set clock_tree_nets [list clk_core $stack_clock_net]
set clock_source_nets {clk_stk_full clk_stk_red}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_source_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
# Slew at the flops behind a clock gate above which the gate is split, in ps
# at the slow corner on placement estimates. Sign-off read 63 ps at TT,
# against its 60, where the estimate here read 100.
set clock_gate_slew_limit 55
# Band of the leaves when the chains are stitched again after the tree, in um
set scan_order_band 8.64
set clock_skew_limit 80
set stack_insertion_limit 350

# Timing repair, in ps
# The flow's constraints keep the stack and scan inputs' hold 35 ps apart,
# because the flow reads their driver from the slow library at every corner.
# A hold margin of 35 ps on every end had taken 9,123 hold buffers, the
# repair's limit, and left the stack inputs short at sign-off.
# Register-to-register hold inside the partition reads 4 to 6 ps worse in
# the top than alone, so the tree stage and the routed repair keep 6 ps.
set setup_margin 0
set hold_margin 6
set eco_hold_margin 6
# Repair slew and load in the ECO too. At the top the same repair buffered
# the long buses and left incremental routing with 156,425 violations.
set eco_repair_design 1
# Bound on the hold buffers of the final layout
set hold_buffer_limit 3000

# Routing
set routing_adjustment 0.25
set antenna_margin 10
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $tap_cell $fill_cells]
