# Functional ECO on the routed top

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find a net or cell under its routed name, with or without escaped brackets
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "ECO: no $kind named $name"
}

# Database edits that the patch calls
set eco_touched {}
proc eco_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_new_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_find Net $net_name]
  }
  return $inst
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  lappend ::eco_touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_find Net $net_name]
}

proc eco_sweep {inst_name} {
  set inst [eco_find Inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend ::eco_touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  return $inst_name
}

# Open the routes for changes, then apply the patch. Its new flops take
# their clock and scan enable from the register block's refusal flop, beside
# which they go in the register chain.
set eco_anchor_flop {u_register_block.refused$_DFFE_PP_}
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_cells] cells and [llength $eco_flops] flops added, [llength $eco_swept] cells swept"

# Clock the new flops and enable their scan
set anchor [eco_find Inst $eco_anchor_flop]
foreach flop $eco_flops {
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$anchor findITerm $pin] getNet]
  }
}

# Put the new flops in the chain just ahead of the anchor, so that the
# shift path into the anchor keeps its hold buffers
set scan_net [[$anchor findITerm SI] getNet]
[$anchor findITerm SI] disconnect
foreach flop $eco_flops {
  [$flop findITerm SI] connect $scan_net
  set scan_net [[$flop findITerm QN] getNet]
}
[$anchor findITerm SI] connect $scan_net

# Write the chain report again with the new flops ahead of the anchor
set anchor_name [$anchor getName]
set base [open $::env(BASE_CHAINS)]
set chains {}
set members {}
foreach line [split [string trimright [read $base]] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+)} $line -> name input output]} {
    lappend chains [list $name $input $output]
    dict set members $input {}
  } elseif {[regexp {^\s+\d+ (\S+) \d+$} $line -> flop]} {
    if {$flop eq $anchor_name} {
      foreach new_flop $eco_flops {
        dict lappend members $input [$new_flop getName]
      }
    }
    dict lappend members $input $flop
  } else {
    error "ECO: unread line in $::env(BASE_CHAINS): $line"
  }
}
close $base
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain name input output
  set flops [dict get $members $input]
  set length [llength $flops]
  puts $report "chain $name $input $output $length inverted [expr {$length % 2}]"
  set index 0
  foreach flop $flops {
    puts $report "  $index $flop [expr {$index % 2}]"
    incr index
  }
  puts "ECO: chain $input to $output holds $length flops"
}
close $report

# Drop the nets that the sweep left without pins
set eco_touched [lsort -unique $eco_touched]
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Start each new cell at the centre of the cells it connects to, the new
# ones where they stood in the last of a few rounds, so that no wire of the
# patch runs far. Every other cell is held where it is while the placer
# legalizes the new ones into the gaps that the fill left.
set new_cells [concat $eco_cells $eco_flops]
foreach inst $new_cells {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [[$neighbour getMaster] getType] in {CORE BLOCK}} {
        lappend neighbours($inst) $neighbour
      }
    }
  }
}
foreach inst $new_cells {
  set position($inst) [[eco_find Inst $eco_anchor_flop] getLocation]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour $neighbours($inst) {
      if {[info exists position($neighbour)]} {
        lassign $position($neighbour) x y
      } else {
        lassign [$neighbour getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      set next($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      set next($inst) $position($inst)
    }
  }
  array set position [array get next]
}
set held {}
foreach inst [$block getInsts] {
  if {[info exists position($inst)]} {
    $inst setLocation {*}$position($inst)
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign $position($inst) start_x start_y
  set moved [expr {max($moved, abs($x - $start_x) + abs($y - $start_y))}]
}
puts [format "ECO: farthest new cell %.3f um from its start" [expr {double($moved) / $dbu}]]

# Reroute every net whose pins changed
set rerouted {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend rerouted $net
    }
  }
}
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend rerouted $net
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $rerouted] nets to route"
set report [open $::env(OUT_NETS) w]
foreach net $rerouted {
  puts $report [$net getName]
}
close $report

# Route the changes, fill again and write the database. Every other net
# with pins near the new cells is named to the router as one that gives way
# last, so that it moves as few of them as it can.
set rerouted_names [lmap net $rerouted {$net getName}]
set nearby {}
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set box_x0 1e12
set box_y0 1e12
set box_x1 -1e12
set box_y1 -1e12
foreach inst $new_cells {
  set box [$inst getBBox]
  set box_x0 [expr {min($box_x0, [$box xMin] - $reach)}]
  set box_y0 [expr {min($box_y0, [$box yMin] - $reach)}]
  set box_x1 [expr {max($box_x1, [$box xMax] + $reach)}]
  set box_y1 [expr {max($box_y1, [$box yMax] + $reach)}]
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted_names} {
      dict set nearby [$net getName] 1
    }
  }
}
puts "ECO: [dict size $nearby] nets near the new cells give way last"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/functional_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  -first_nets [dict keys $nearby]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_db $::env(OUT_DB)
