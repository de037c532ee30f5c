# No repeaters against coupling noise on wires over the partitions or into their inputs; kept in the
# database from the floorplan on
set_signoff_parts -noise_cures 0
