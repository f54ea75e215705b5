# Synthesis of one level

set level [lindex $argv 0]
set design_files {ssu_port designs/ssu_port.json mayfly_ssu design.json}
if {![dict exists $design_files $level]} {
  error "unknown level '$level': give ssu_port or mayfly_ssu"
}
set out [lindex $argv 1]
if {$out eq ""} {
  set out build/synth/$level
}
file mkdir $out
puts "synthesis of $level into $out"

# Read the RTL file list of the level
proc design_sources {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    error "$path has no list of files"
  }
  return [regexp -all -inline {[^\s",]+} $list]
}
set sources [design_sources [dict get $design_files $level]]

# Read the slow corner, LVT first, because the first library sets the
# units and gives the flops and clock buffers
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# Read the RVT buffers only for the port driver that the constraints name
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the SRAM views last
set sram_macros {}
if {$level eq "mayfly_ssu"} {
  set sram_macros {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
}
foreach macro $sram_macros {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout or scan can't take. DFFHQx4 and the negative-edge
# flops have no scan twin, the scan flops come in at layout, and the xp
# cells are barred by the platform too. The three-pair AND-OR gates are
# barred because a clock mux built from one keeps a redundant term through
# which the scan clock passes even while test_mode is held at 0.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* SDF* DHL* DLL* AO222* OA222*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, the partition as a black box at the top
if {$level eq "mayfly_ssu"} {
  read_rtl -top $level -blackbox ssu_port {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
set_thread_count 4

# Constrain every mode at once
read_sdc -read_dir /opt/signoff constraints/$level/flow.sdc

# Keep the clock muxes as written, so that no other
# logic is merged into the clock paths
set clock_cells {
  ssu_port {u_rate_mux.u_stack_clock_mux}
  mayfly_ssu {u_core_clock_mux u_reg_clock_mux}
}
set_dont_touch [get_cells [dict get $clock_cells $level]]

# Gate the clock of each set of 16 or more registers that share a load
# enable. The gate's test enable comes in at layout, with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

# Synthesize, with the hints that the equivalence proof needs for the gates
synthesize
write_netlist $out/synth.v
write_hints $out/hints
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt

# Count cells as sign-off does, buffers, ties and macros aside
set counts {}
foreach cell [get_cells *] {
  dict incr counts [get_property $cell ref_name]
}
set logic 0
set slvt 0
set all 0
dict for {name count} $counts {
  if {$name in $sram_macros || $name eq "ssu_port"} {
    continue
  }
  incr all $count
  if {[string match *_SL $name]} {
    incr slvt $count
  }
  if {![regexp {^(BUF|TIE)} $name]} {
    incr logic $count
  }
}
set file [open $out/counts.txt w]
puts $file "cells $all"
puts $file "logic_cells $logic"
puts $file "slvt_cells $slvt"
puts $file [format "slvt_share %.3f" [expr {$all ? double($slvt) / $all : 0}]]
close $file
puts "$level: $all cells, $logic logic cells, $slvt SLVT"
