# Cells of a stage database by class

# Class a standard cell by the name that the flow gave it
proc cell_class {name} {
  foreach {pattern class} {
    {^clkbuf_} clock {^clkload} clock {^clock_eco_} clock {_buffer[0-9]+$} clock
    {^scan_delay_(u_port[0-9]+|register)_} clock {^scan_delay_} delay {^hold[0-9]+$} hold
    {^(rebuffer|max_length|load_slew|split|wire|remap)[0-9]+$} repair {^(input|output)[0-9]+$} port
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return logic
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and SLVT cells of each class; other masters by their type
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE"} {
    set class [cell_class [$inst getName]]
  } else {
    set class [string tolower $type]
  }
  if {![info exists count($class)]} {
    set count($class) 0
    set area($class) 0.0
    set slvt($class) 0
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt($class)
  }
}

# Write one line a class
set stage [file rootname [file tail $::env(DB)]]
set out [open $::env(OUT) w]
puts $out "stage\tclass\tcells\tarea_um2\tslvt"
foreach class [lsort [array names count]] {
  puts $out [format "%s\t%s\t%d\t%.3f\t%d" $stage $class $count($class) $area($class) $slvt($class)]
}
close $out
puts "$stage: [llength [$block getInsts]] instances in [array size count] classes"
