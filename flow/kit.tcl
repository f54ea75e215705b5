# Kit views and common setup

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(FLOW_DIR)/$level/settings.tcl

# Pick the corners of this session; the first one leads
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Name the views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $threshold_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $sram_macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach hard_block $hard_blocks {
  lappend macro_lefs $::env(BLOCK_VIEWS)/$hard_block.lef
}

# Read the libraries of each corner under the corner's name
define_corners {*}$corners
set vt_names {L LVT SL SLVT}
foreach corner_name $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner_name]
  set scene [list -corner $corner_name]
  foreach vt $threshold_flavors {
    set name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }

  # Read the port driver's library, which the constraints name
  read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

  # Read the macros' views; the SRAMs have one typical view for every corner
  foreach lib $macro_libs {
    read_liberty {*}$scene $lib
  }
  foreach hard_block $hard_blocks {
    read_liberty {*}$scene $::env(BLOCK_VIEWS)/${hard_block}_$corner_name.lib
  }
}

# Stop on constraints that match nothing
proc read_constraints {sdc log} {
  log_begin $log
  read_sdc $sdc
  log_end
  set misses {}
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match {*WARNING*not found*} $line]} {
      lappend misses $line
    }
  }
  close $file
  if {[llength $misses] > 0} {
    puts [join $misses "\n"]
    error "[llength $misses] constraints in $sdc match nothing"
  }
}

# Stop on endpoints that no constraint reaches
proc check_endpoints {log} {
  log_begin $log
  check_setup -verbose -unconstrained_endpoints
  log_end
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    puts $text
    error "$count endpoints are unconstrained"
  }
}

# Stop on a supply pin without a net, or a grid in pieces; before
# legalization the cells are not yet on the rails, so only the grid is traced
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  set option [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt {*}$option
  }
}

# Stop on a macro that is not fixed, off the grid, outside the die or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name lies outside the die"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "Macros: [llength $macros] fixed and legal"
}

# Sum the standard cell area in um2, each flop counted as its scan twin
proc scanned_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] &&
        [dict exists $::scan_flop_map $base]} {
      set master [[ord::get_db] findMaster [dict get $::scan_flop_map $base]$suffix]
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $area $flops]
}

# Report routing demand over capacity after placement. The tool set-up may
# replace this with the tool's own estimate.
proc report_routability {file} {
  puts "No routability estimate in this tool set-up; see global routing"
}

# Set how much cell area timing repair may spend for a share of the period,
# in percent of area for 1% of the period. The tool set-up may replace this
# with the tool's own price; without one the repair keeps its default.
proc set_repair_price {percent} {
  puts "No repair price in this tool set-up; timing repair keeps its default"
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Order items of {x y payload} along bands, west to east, then east to west
proc serpentine {items band} {
  set rows {}
  foreach item $items {
    lassign $item x y payload
    dict lappend rows [expr {$y / $band}] [list $x $payload]
  }
  set order {}
  set east 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Move a synchronizer's first stage off the end of a chain
proc end_off_synchronizer {order pattern} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  set flop [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $flop]]
}

# Return the net on a pin, making one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Clock gate sizes for the gates that the tree copies at its leaves, in the
# level's clock threshold flavor; the list of cells that the layout may not
# use bars them elsewhere
if {![info exists clock_flavor]} {
  set clock_flavor L
}
set clock_gate_cells [lmap size {1 2 3 4 5} {format ICGx%s_ASAP7_75t_%s $size $clock_flavor}]

# Repair hold with the library's hold buffers, which the list of cells that
# the layout may not use bars everywhere else
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Return the words of an optional flow variable, empty when it is unset
proc flow_option {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Write each clock's insertion and skew at every corner
proc report_clock_trees {file} {
  log_begin $file
  foreach clock [all_clocks] {
    foreach corner_name $::corners {
      puts "Clock [get_name $clock], corner $corner_name"
      report_clock_latency -clock $clock -corner $corner_name -digits 1
      report_clock_skew -clock $clock -corner $corner_name -digits 1
    }
  }
  log_end
}
