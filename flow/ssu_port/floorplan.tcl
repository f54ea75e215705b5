# Port partition floorplan

source $::env(FLOW_DIR)/kit.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC) $build/logs/floorplan_sdc.log
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, each flop counted as its scan twin
lassign [scanned_cell_area] cell_area flop_count

# Derive the footprint from the cell area and the utilization target
set footprint [expr {$cell_area / $utilization_target}]
set die_width [expr {sqrt($footprint / $footprint_aspect)}]
set die_width [expr {ceil($die_width / $die_step_x) * $die_step_x}]
set die_height [expr {ceil($footprint / $die_width / $die_step_y) * $die_step_y}]
puts [format "Cell area %.1f um2 with %d flops as scan flops" $cell_area $flop_count]
puts [format "Footprint %.1f um2 at %.0f%%, outline %.3f x %.3f um" \
  $footprint [expr {100 * $utilization_target}] $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fix the stack clock pins at the middle of the south edge
set middle [expr {$die_width / 2}]
set clock_offset [expr {$stack_clock_gap / 2}]
foreach pin $stack_clock_pins x [list [expr {$middle - $clock_offset}] [expr {$middle + $clock_offset}]] {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}
place_pin -pin_name clk_core -layer M5 -location [list $middle $die_height] -force_to_die_boundary

# Keep pins clear of the supply straps
set exclusions {}
for {set x [expr {$core_margin_x + $strap_offset}]} {$x < $die_width - $core_margin_x} {set x [expr {$x + $strap_pitch}]} {
  set x2 [expr {$x + 2 * $strap_width + $strap_spacing}]
  foreach edge {top bottom} {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {$x - 0.1}] [expr {$x2 + 0.1}]]
  }
}

# Put each port group on its edge
foreach {edge patterns} $pin_edges {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni [concat $stack_clock_pins clk_core]} {
        lappend ports $name
      }
    }
  }
  set_io_pin_constraint -pin_names $ports -region $edge:*
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 1.0 {*}$exclusions

# Keep the rate mux between the stack clock pins
set region_width [lindex $rate_mux_region 0]
set region_height [lindex $rate_mux_region 1]
set region [odb::dbRegion_create $block rate_mux]
odb::dbBox_create $region \
  [expr {round(($middle - $region_width / 2) * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
  [expr {round(($middle + $region_width / 2) * $dbu)}] [expr {round(($core_margin_y + $region_height) * $dbu)}]
set rate_mux_cells 0
foreach inst [$block getInsts] {
  if {[string match $rate_mux_pattern [$inst getName]]} {
    $region addInst $inst
    incr rate_mux_cells
  }
}

# Add the gates from the branch clock gates to the stack clock net as well.
# Synthesis maps the clock OR and the test clock mux to plain cells under new
# names, and the placer would otherwise pull them towards the stack flops.
set nets [list [$block findNet $stack_clock_net]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isSequential] || [$inst getRegion] ne "NULL"} {
      continue
    }
    $region addInst $inst
    incr rate_mux_cells
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
puts "Rate mux: $rate_mux_cells cells in a region of $region_width x $region_height um"

# Place taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

write_db $::env(OUT_DB)
