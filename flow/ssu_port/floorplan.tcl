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

# Keep the frozen outline, and report the utilization that it gives
if {[info exists frozen_outline]} {
  lassign $frozen_outline die_width die_height
  set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
  puts [format "Frozen outline %.3f x %.3f um: %.1f%% of the core area" \
    $die_width $die_height [expr {100 * $cell_area / $core_area}]]
}

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place every pin from the partition's pin table. Placing them afresh took
# the pin order from the netlist, so each change of the RTL or the
# constraints moved most of the 1,000 pins, and the top, routed against one
# order, crowded its routes at the partitions' north edges with another.
source $::env(FLOW_DIR)/$level/pins.tcl
set middle [expr {$die_width / 2}]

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
