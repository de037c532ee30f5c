# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCES
# The technology LEF gives the cuts no resistance, so each takes the platform's figure (in kilohms there)
set tech [ord::get_db_tech]
[$tech findLayer V0] setResistance 0.0
set rules [open $::env(EXTRACT_CUTS)]
foreach line [split [read $rules] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rules

# EXTRACTION
# One rule set serves every corner of this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
