# Top level power grid

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)

# Connect every supply pin, the partitions' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5 straps in the top's own rows, and the mesh from M6 to M9
# over the whole die; M9 carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset 1.2
foreach {layer width spacing pitch offset} $upper_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts between the upper straps, because the default arrays break
# the kit's via spacing rules on V6 and V8
foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
  if {[dict exists $via_cut_pitch $lower]} {
    set pitch [dict get $via_cut_pitch $lower]
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Join the partitions' M5 supply pins from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks
add_pdn_connect -grid partitions -layers {M5 M6}

# Cross each SRAM's M4 supply pins with M5 straps up to M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

check_supplies 0
write_db $::env(OUT_DB)
