# Scan chain order by leaf

# Stitch each chain again after the clock tree, so that neighbours in a
# chain share the leaf buffer or clock gate that clocks them and their shift
# paths see no skew between leaves. The leaves are taken in bands across the
# chain's region, and the flops of a leaf by place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_band [expr {round($scan_order_band * $dbu)}]
set flop_band [expr {round($scan_band * $dbu)}]

# Return the instance that drives a flop's clock pin
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Read the chains as the stitch stage wrote them
set chains {}
set report_file $build/reports/scan_chains_placed.txt
set handle [open $report_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> name input output length]} {
    set current [list $name $input $output]
    dict set chains $current {}
  } elseif {[regexp {^\s+\d+ (\S+) \d+$} $line -> flop]} {
    dict lappend chains $current $flop
  } else {
    error "scan order: unread line in $report_file: $line"
  }
}
close $handle

set report [open $build/reports/scan_chains.txt w]
set moved 0
foreach key [dict keys $chains] {
  lassign $key name input output
  set flops [lmap flop_name [dict get $chains $key] {$block findInst $flop_name}]
  set first_net [[[lindex $flops 0] findITerm SI] getNet]

  # Group the flops by their leaf, each group at its centroid
  set groups {}
  foreach flop $flops {
    set leaf [clock_leaf $flop]
    if {$leaf eq "NULL"} {
      error "scan order: [$flop getName] has no clock driver"
    }
    dict lappend groups [$leaf getName] $flop
  }
  set leaf_items {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }

  # Order the leaves, then the flops of each leaf
  set order {}
  foreach leaf [serpentine $leaf_items $leaf_band] {
    set items [lmap flop [dict get $groups $leaf] {concat [$flop getLocation] [list $flop]}]
    lappend order {*}[serpentine $items $flop_band]
  }
  set order [end_off_synchronizer $order $sync_first_stage]

  # Stitch the flops again from the chain's input net
  set net $first_net
  set position 0
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne $net} {
      incr moved
      $scan_in disconnect
      $scan_in connect $net
    }
    set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # Feed the chain output's port buffer from the new last flop. Repair may
  # have put buffers or inverter pairs between the old last flop and the
  # port buffer, so the buffer's input is taken over whatever drives it.
  set port_net [[$block findBTerm $output] getNet]
  set port_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "scan order: $output has no port buffer"
  }
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Record the order
  set length [llength $order]
  puts "Chain $input to $output: $length flops on [dict size $groups] leaves ($name tree)"
  puts $report "chain $name $input $output $length inverted [expr {$length % 2}]"
  set position 0
  foreach flop $order {
    puts $report "  $position [$flop getName] [expr {$position % 2}]"
    incr position
  }
}
close $report
puts "Scan order: $moved scan inputs moved"

# Drop buffers that now drive nothing, such as repair buffers on old scan nets
set dropped 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
        if {$out_net eq "NULL" || ([llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0)} {
          if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
          }
          odb::dbInst_destroy $inst
          incr dropped
          set again 1
        }
        break
      }
    }
  }
}
puts "Scan order: $dropped unloaded buffers dropped"
