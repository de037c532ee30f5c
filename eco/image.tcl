read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The channels west and east of slice 1, where the sequencer, the port gate and the spares that the patch
# took stand: cells and the patch's nets, with those spares highlighted, since the other wiring there hides
# every cell
proc patch_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  foreach name $::env(IMAGE_CELLS) {
    select -type Inst -name $name -highlight 0
  }
  select -type Net -name "$::env(IMAGE_NETS)" -highlight 1
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
}
gui::show patch_image false
