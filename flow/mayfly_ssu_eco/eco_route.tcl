# Route of the functional ECO's nets

source $::env(FLOW_DIR)/kit.tcl

# Read the placed patch as a design of its own
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the nets to route from the patch stage
set file [open $::env(ECO_NETS)]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO route: no net $name"
  }
  dict set changed $name 1
}
close $file

# Route anew the nets whose low wires cross a new cell, since they can shut
# its pins off
set file [open $::env(ECO_CELLS)]
set cell_boxes {}
set margin [expr {round($eco_pin_room * $dbu)}]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO route: no cell $name"
  }
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $file
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set released 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $itr begin [$net getWire]
  set crosses 0
  while {!$crosses && [$itr getNextPath $path]} {
    while {!$crosses && [$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > 3} {
        continue
      }
      foreach cell_box $cell_boxes {
        lassign $cell_box cx0 cy0 cx1 cy1
        if {[$box xMax] > $cx0 && [$box xMin] < $cx1 && [$box yMax] > $cy0 && [$box yMin] < $cy1} {
          set crosses 1
          break
        }
      }
    }
  }
  if {$crosses} {
    odb::dbWire_destroy [$net getWire]
    dict set changed [$net getName] 1
    incr released
  }
}
puts "ECO route: $released nets over the new cells are routed anew"
set report [open $::env(OUT_NETS) w]
foreach name [dict keys $changed] {
  puts $report $name
}
close $report

# Make every other net special, with its wires near the changed nets as
# special wires of its own, and leave it to no router. The detailed router
# otherwise moves wires near the changes out of its way, which on the first
# trial rerouted 493 nets for 119 changed ones. Near means within the reach
# of a changed net's pins, and every routed shape is checked to lie there
# below.
set reach [expr {round($eco_route_reach * $dbu)}]
set areas {}
dict for {name -} $changed {
  set box [[$block findNet $name] getTermBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc near {x0 y0 x1 y1} {
  foreach area $::areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} {
      return 1
    }
  }
  return 0
}
proc inside {x0 y0 x1 y1} {
  foreach area $::areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
      return 1
    }
  }
  return 0
}
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire ""
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        if {$swire eq ""} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held, with $boxes special shapes, [dict size $changed] nets to route"

# Route the changed nets alone
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -allow_congestion
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 -no_timing
# Stop on a violation that the route left on a changed net. Those among
# held nets alone come from their wires cut off at the reach, which the
# spliced design keeps whole.
set report [open $build/reports/eco_route_drc.rpt]
set violations 0
set artifacts 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
  set ours 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $changed $name] || [dict exists $changed [string map {\\ {}} $name]]} {
      set ours 1
    }
  }
  if {$ours} {
    incr violations
  } else {
    incr artifacts
  }
}
close $report
puts "ECO route: $violations violations on changed nets, $artifacts among held nets alone"
if {$violations > 0} {
  error "ECO route: $violations violations left on changed nets, see eco_route_drc.rpt"
}

# Stop where a new route left the reach of its pins, since no wire was held
# there
set outside 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "ECO route: $name is not routed"
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "ECO route: $name leaves the held area at ([$box xMin], [$box yMin])"
        incr outside
      }
    }
  }
}
if {$outside > 0} {
  error "ECO route: $outside shapes outside the held area"
}
write_def $::env(OUT_DEF)
