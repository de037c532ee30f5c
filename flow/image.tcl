read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Cells, macros and pins only, IMAGE_PIXELS across the long side
proc placement_image {} {
  set box [[ord::get_db_block] getBBox]
  set longest [expr {max([$box getDX], [$box getDY]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -resolution [expr {$longest / double($::env(IMAGE_PIXELS))}] $::env(IMAGE)
}
gui::show placement_image false
