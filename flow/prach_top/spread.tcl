# CONTROL UNITS
# The AHB registers, the configuration crossing and the sequencer gather in the north channel over slice 1's
# north-east corner, where slices 0's and 1's gather buses pass to the combiner as well. Four sites of
# padding on each side of their registers spread them along the channel (trials E2 and E3).
set control_registers [get_cells -quiet {u_ahb_regs.* u_config_cdc.* u_sequencer.*}]
if {![llength $control_registers]} {
  utl::error FLW 913 "No register of the control units to pad"
}
set_placement_padding -instances $control_registers -left 4 -right 4
utl::info FLW 912 "Control unit registers padded: [llength $control_registers]"
