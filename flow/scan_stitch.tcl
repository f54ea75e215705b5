# Scan stitch by location

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC) $build/logs/scan_stitch_sdc.log
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops, in any size that the placer's repair gave them
set scan_masters {}
foreach twin [dict values $scan_flop_map] {
  lappend scan_masters [regsub {x[0-9]+$} $twin x]*
}
set scan_flops {}
foreach inst [$block getInsts] {
  foreach pattern $scan_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend scan_flops [$inst getName]
      break
    }
  }
}

# Sort each flop into the chain of its clock tree
set domain {}
foreach chain $scan_chains {
  lassign $chain name inputs outputs clocks
  foreach clock [get_clocks $clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set flop [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $domain $flop] && [dict get $domain $flop] ne $name} {
        error "flop $flop is clocked by the trees of two chains"
      }
      dict set domain $flop $name
    }
  }
}
set members {}
foreach chain $scan_chains {
  dict set members [lindex $chain 0] {}
}
foreach flop $scan_flops {
  if {![dict exists $domain $flop]} {
    error "scan flop $flop is on no chain's clock"
  }
  dict lappend members [dict get $domain $flop] [$block findInst $flop]
}

# Order flops along bands, west to east, then east to west
proc serpentine {flops band} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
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

# Split each chain's flops into strips, one per scan port, and stitch them
set report [open $build/reports/scan_chains.txt w]
set band [expr {round($scan_band * $dbu)}]
foreach chain $scan_chains {
  lassign $chain name inputs outputs clocks
  set flops {}
  foreach item [lsort -integer -index 0 [lmap flop [dict get $members $name] {
    list [lindex [$flop getLocation] 0] $flop
  }]] {
    lappend flops [lindex $item 1]
  }
  set count [llength $inputs]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set order [serpentine [lrange $flops $first $last] $band]
    set order [end_off_synchronizer $order $sync_first_stage]
    set input [lindex $inputs $k]
    set output [lindex $outputs $k]

    # Feed the first flop from the scan input
    set port [$block findBTerm $input]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $input]
      $port connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # Drive the scan output from the last flop, and drop the tie cell that held it
    set port [$block findBTerm $output]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach inst $drivers {
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }

    # Record the order and how often each bit is inverted on its way in
    set length [llength $order]
    puts "Chain $input to $output: $length flops ($name tree)"
    puts $report "chain $name $input $output $length inverted [expr {$length % 2}]"
    set position 0
    foreach flop $order {
      puts $report "  $position [$flop getName] [expr {$position % 2}]"
      incr position
    }
  }
}
close $report

write_db $::env(OUT_DB)
