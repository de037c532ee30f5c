# POWER BREAKDOWN
# Each level's sign-off power is split by unit into clock tree, register clock pins, register outputs and
# logic, SRAM accesses, stated SRAM power and leakage, for the workload window and for the idle window.
POWER_RELEASE ?= 20
POWER_BUSY_RUNS ?= build/signoff
POWER_IDLE_RUNS ?= $(CURDIR)/build/signoff-idle
POWER_SPLIT ?= $(CURDIR)/build/power
POWER_THREADS ?= 2
POWER_PARTITIONS := prach_slice prach_slice-940 prach_combiner prach_combiner-940
POWER_TOPS := prach_top prach_top-940
POWER_LEVELS := $(POWER_PARTITIONS) $(POWER_TOPS)
POWER_STATES := busy idle

power_base = $(firstword $(subst -, ,$(1)))
power_period = $(if $(findstring -940,$(1)),940,980)
power_run = $(if $(filter busy,$(2)),$(POWER_BUSY_RUNS)/$(1),$(POWER_IDLE_RUNS)/$(1)-idle)
power_parts = $(if $(filter prach_top,$(call power_base,$(1))),\
  $(foreach part,prach_slice prach_combiner,$(part)=$(POWER_SPLIT)/$(part)$(subst prach_top,,$(1)).$(2).csv))

# IDLE WINDOW
# Sign-off's own power check on the idle bench's window, with each level's design description and its
# bench replaced by the idle bench. The top takes its partitions at their idle power.
POWER_DESIGNS := build/power/designs
power_design = $(if $(findstring -940,$(1)),build/eco/designs/$(call power_base,$(1)).json,$(if $(filter prach_top,$(1)),design.json,designs/$(1).json))
power_layout = $(if $(findstring -940,$(1)),build/eco/$(call power_base,$(1))/final/6_final.gds,$(call results,$(1))/6_final.gds)
define power_idle
$(POWER_DESIGNS)/$(1)-idle.json: $(call power_design,$(1)) flow/idle_design.py
	python3 flow/idle_design.py $$< $$@

$(POWER_IDLE_RUNS)/$(1)-idle/report.json: signoff/$(1)-idle.toml tb/prach_idle_tb.sv $(POWER_DESIGNS)/$(1)-idle.json \
  $(call power_layout,$(1))
	signoff run signoff/$(1)-idle.toml --only power --out $(POWER_IDLE_RUNS)/$(1)-idle -j $(POWER_THREADS) \
	  $(if $(filter prach_top,$(call power_base,$(1))),-D idle=$(POWER_IDLE_RUNS))
	test -s $$@
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_idle,$(level))))
$(POWER_IDLE_RUNS)/prach_top-idle/report.json: $(foreach part,prach_slice prach_combiner,$(POWER_IDLE_RUNS)/$(part)-idle/report.json)
$(POWER_IDLE_RUNS)/prach_top-940-idle/report.json: $(foreach part,prach_slice prach_combiner,$(POWER_IDLE_RUNS)/$(part)-940-idle/report.json)

# SPLIT
# Arguments: level, state. The run's own instance power is computed again, then once more with only the
# clock toggling at the registers.
define power_level
$(POWER_SPLIT)/$(1).$(2).tsv: $(call power_run,$(1),$(2))/report.json flow/power_split.tcl
	mkdir -p $(POWER_SPLIT)
	POWER_RUN=$(abspath $(call power_run,$(1),$(2))) POWER_OUT=$$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/power_split.tcl > $(POWER_SPLIT)/$(1).$(2).log 2>&1
	grep -q "^POWER SPLIT instances" $(POWER_SPLIT)/$(1).$(2).log

$(POWER_SPLIT)/$(1).$(2).csv: $(POWER_SPLIT)/$(1).$(2).tsv flow/power_split.py \
  $(foreach part,$(call power_parts,$(1),$(2)),$(lastword $(subst =, ,$(part))))
	python3 flow/power_split.py level --level $(call power_base,$(1)) --state $(2) --period $(call power_period,$(1)) \
	  --instances $$< --report $(call power_run,$(1),$(2))/report.json \
	  --limits signoff/$(call power_base,$(1)).limits.toml \
	  $(foreach part,$(call power_parts,$(1),$(2)),--partition $(part)) --csv $$@ --text $(POWER_SPLIT)/$(1).$(2).txt
endef
$(foreach level,$(POWER_LEVELS),$(foreach state,$(POWER_STATES),$(eval $(call power_level,$(level),$(state)))))

# RECORD
power-split: $(foreach level,$(POWER_LEVELS),$(foreach state,$(POWER_STATES),$(POWER_SPLIT)/$(level).$(state).csv))
	python3 flow/power_split.py collect $^ --csv runs/power_$(POWER_RELEASE).csv --text runs/power_$(POWER_RELEASE).txt \
	  --busy-report $(POWER_BUSY_RUNS)/prach_top/report.json

power-idle: $(foreach level,$(POWER_LEVELS),$(POWER_IDLE_RUNS)/$(level)-idle/report.json)

.PHONY: power-split power-idle

# IDLE CHECK
# Idle power less the stated SRAM power against busy power on the same basis, at each revision. Busy is the
# top's whole sign-off run as make keeps it; idle is the idle runs above.
idle_partition = $(1)=$(POWER_IDLE_RUNS)/$(1)$(2)-idle/report.json:$(3):$(4):signoff/$(1).limits.toml
idle_defs_980 = $(call results,$(1))/6_final.def
idle_defs_940 = build/eco/$(1)/final/6_final.def

define idle_check
.PHONY: idle-power$(1)
idle-power$(1): $(POWER_IDLE_RUNS)/prach_top$(1)-idle/report.json
	@python3 checks/idle_power.py --busy $(SIGNOFF_RESULTS)/prach_top$(1)/report.json \
	  --idle-top $(POWER_IDLE_RUNS)/prach_top$(1)-idle/report.json \
	  --partition $(call idle_partition,prach_slice,$(1),4,$(call idle_defs_$(2),prach_slice)) \
	  --partition $(call idle_partition,prach_combiner,$(1),1,$(call idle_defs_$(2),prach_combiner)) \
	  --label "$(2) ps: "
endef
$(eval $(call idle_check,,980))
$(eval $(call idle_check,-940,940))

# The idle runs go beside the whole runs, as soon as each level's layout stands
signoff-980: $(POWER_IDLE_RUNS)/prach_top-idle/report.json
signoff-$(ECO_PERIOD_PS): $(POWER_IDLE_RUNS)/prach_top-940-idle/report.json
