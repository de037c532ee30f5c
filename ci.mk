# CONTINUOUS INTEGRATION
# The test command of the README. It runs the model tests, the bench and its mutants at every level, the
# flow through placement of prach_slice with its gate, target check and equivalence, and the early sign-off
# of every level.
CI_DIR := build/ci
CI_LEVELS := prach_slice prach_combiner prach_top
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: ci ci-model ci-bench ci-flow ci-early
ci:
	$(MAKE) --no-print-directory -j4 ci-model ci-bench ci-flow place-prach_combiner
	$(MAKE) --no-print-directory ci-early
	@echo "CI PASS"

ci-model:
	python3 -m pytest -q tests

ci-bench: $(addprefix ci-bench-,$(CI_LEVELS))

ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-$*

ci-flow: place-prach_slice
	mkdir -p $(CI_DIR)/gate
	LEVEL=prach_slice PLACED_DEF=build/flow/prach_slice/prach_slice.place.def SDC=constraints/prach_slice.sdc \
	MACROS="fakeram_256x64 fakeram7_128x64" GATE_DIR=$(CI_DIR)/gate \
	LIBS="$(filter-out %FAKE.lib,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $(PLATFORM_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
	  $(PLATFORM_LIBS)/fakeram_256x64.lib $(PLATFORM_LIBS)/fakeram7_128x64.lib" \
	openroad -exit -no_init checks/place_gate.tcl > $(CI_DIR)/gate/gate.log 2>&1 || (tail -40 $(CI_DIR)/gate/gate.log; exit 1)
	tail -1 $(CI_DIR)/gate/gate.log
	$(MAKE) --no-print-directory check-targets-prach_slice equiv-prach_slice

# The combiner is placed too, since its scan exceptions match paths only once its chains are stitched
ci-early: place-prach_combiner synth-prach_top
	signoff run signoff/prach_slice.toml --early build/flow/prach_slice/prach_slice.place.def --out $(CI_DIR)/early-prach_slice
	signoff run signoff/prach_combiner.toml --early build/flow/prach_combiner/prach_combiner.place.def --out $(CI_DIR)/early-prach_combiner
	signoff run signoff/prach_top.toml --early build/flow/prach_top/synth/prach_top.v --out $(CI_DIR)/early-prach_top
