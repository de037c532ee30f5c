# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Channel cells get M1 rails and M2 followpins, reached from the M7 straps by via stacks. The M8 and M9
# mesh above carries the bumps, VDD and VSS straps 4 um apart so that every 16 um pad covers two of its own
# rail. Cut pitches keep the V6 and V8 arrays to the deck's spacing; without one, the via stacks from M2 to
# M7 in the channels broke the V6 spacing rule 24,000 times.
# Each via stack from M2 to M7 takes east-west tracks on M4 and M6 at every row, so over the channels the
# M7 straps stand 21.6 um apart and their stacks keep to minimum metal on M4 and M6. With a pair
# every 10.8 um and full stacks, global routing overflowed at the stacks wherever a channel was busy.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -min_width_layers {M4 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Each partition brings VDD and VSS on its M6 straps, which M7 straps of its own, 10.8 um apart, pick up
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {prach_slice prach_combiner} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
