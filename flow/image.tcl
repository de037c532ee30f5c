read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Macros, pins and the routed wires, IMAGE_PIXELS across the long side; standard cells and fill are left
# out, since at this scale they only hide the wiring
proc layout_image {} {
  set box [[ord::get_db_block] getBBox]
  set longest [expr {max([$box getDX], [$box getDY]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -resolution [expr {$longest / double($::env(IMAGE_PIXELS))}] $::env(IMAGE)
}
gui::show layout_image false
