# An earlier ECO round of the combiner, signed off whole like its last round, under a name of its own so
# that its figures keep their own record: make signoff-940-prach_combiner-round1
include = ["signoff/prach_combiner-940.toml"]
name = "prach_combiner-940-round$round"

[vars]
round = "1"
