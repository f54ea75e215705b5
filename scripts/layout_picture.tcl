# Layout picture of a placed DEF

# Read the kit's views, those of the SRAMs and blocks in use, and the DEF
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob -nocomplain $lef_folder/fakeram*.lef $lef_folder/fakeregfile*.lef] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw about 1600 pixels across the longer side
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set longer [expr {max([$die dx], [$die dy]) / double($dbu)}]
save_image -resolution [expr {$longer / 1600.0}] $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
