# TIMING ECO TO 940 PS
# Each round is a stage on the previous round's routed database, the base's for the first. It writes the
# round's routed database as a flow variant of its own, which the flow's last stage then finishes, fills
# and streams like the base. The partitions' rounds come first, and their views feed the top's round.
ECO_PERIOD_PS := 940
ECO_LEVELS := prach_slice prach_combiner prach_top

# ROUNDS AND MARGINS
# Rounds taken at each level, and the slack that each round aims for beyond the limit. The round times
# sign-off's extraction as sign-off does. At the combiner's 50 worst setup endpoints at 940 ps it read at
# most 1.2 ps above sign-off (after round 1; 0.2 ps on the base), so the margin is that rounded up to
# 2 ps, with 3 ps for the nets that a round of sizes or buffers reroutes after it has timed them.
ECO_ROUNDS_prach_slice := 2
ECO_ROUNDS_prach_combiner := 2
ECO_ROUNDS_prach_top := 1
ECO_SETUP_MARGIN := 5
# The partitions' timing views gave the spare bases a minimum period about 7 ps above their own sign-off's
# at 940 ps (combiner 942.1 ps against +5.0 ps of setup slack, slice 941.6 ps against +1.9 ps), which the top
# then failed on, so the partitions' rounds aim 7 ps further. The slice met 940 ps unchanged in release 1.2
# and takes a round from 2.0.
# On freeze 3 the slice's first round (RVT to LVT) left a lane multiplier path at -2.0 ps (qq_low to
# product_re[32], already LVT), so a second round takes LVT to SLVT.
# On freeze 3 the views' minimum period lies further above the partitions' own: in run release30d (a1795bf)
# the combiner's view read 947.23 ps against 928.82 ps (+11.2 ps of slack), the slice's 943.25 ps against
# 928.14 ps, and flat timing agreed with the views (-7.0 ps on the combiner's gather-to-rotator paths, -2.9 ps
# on the slices' tone-to-lane paths, each between registers behind different clock gates). The rounds now
# aim 22 ps (slice) and 26 ps (combiner) beyond 940 ps: the views' excess of 15.1 and 18.4 ps with about
# 7 ps to spare for rerouted nets and the round's reading of sign-off. The combiner takes a second round,
# LVT to SLVT, as the slice does.
ECO_SETUP_MARGIN_prach_combiner := 26
ECO_SETUP_MARGIN_prach_slice := 22
# The top's own check of flat timing takes its port budgets from the mean clock arrival over every
# register, the partitions' included, which lies about 8 ps later than the top's own registers' mean that
# sign-off reads with the partitions' views; with the data paths' own difference the fft3 port paths read
# 12.7 ps worse flat (-9.1 ps against +3.6 ps at a margin of 5). The top's round aims 13 ps further.
ECO_SETUP_MARGIN_prach_top := 18
eco_setup_margin = $(or $(ECO_SETUP_MARGIN_$(1)),$(ECO_SETUP_MARGIN))
ECO_TOP_KEEP := ports pins pin_order outline clock_tree placement
ECO_HOLD_MARGIN := none

# A round loads the slow corner alone. With the fast corner loaded too, setup repair also mended hold misses
# that sign-off, one corner at a time, does not find, and its hold buffers on the input ports cost 4 ps.

# Rounds swap thresholds in place, one step of threshold a round: the first allows RVT and LVT masters
# alone, a later one LVT and SLVT. A round may also size and buffer (ECO_MOVES_level_round =
# size,vt_swap,buffer), which moves cells and reroutes their nets.
eco_moves = $(or $(ECO_MOVES_$(1)_$(2)),vt_swap)
eco_thresholds = $(if $(filter 1,$(2)),RVT LVT,LVT SLVT)

eco_variant = eco$(ECO_PERIOD_PS)r$(2)
eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call eco_variant,$(1),$(2))
eco_previous = $(word $(2),0 1 2 3)
# Every level's rounds start from its base
eco_base = $(call results,$(1))
eco_start = $(if $(filter 1,$(2)),$(call eco_base,$(1))/6_final.odb,$(call eco_results,$(1),$(call eco_previous,$(1),$(2)))/6_final.odb)
# A level that meets the ECO period unchanged takes no round, and its last layout is the base's
eco_last = $(if $(filter 0,$(ECO_ROUNDS_$(1))),$(call eco_base,$(1)),$(call eco_results,$(1),$(ECO_ROUNDS_$(1))))
eco_last_variant = $(if $(filter 0,$(ECO_ROUNDS_$(1))),base,$(call eco_variant,$(1),$(ECO_ROUNDS_$(1))))
eco_views = $(FLOW_BUILD)/$(1)/views-$(ECO_PERIOD_PS)
ECO_DIR := build/eco
relative = $(patsubst $(CURDIR)/%,%,$(1))

# The top's rounds read the partitions' last rounds, by their views and layouts
eco_top_settings = PARTITION_VIEWS="$(foreach level,$(PARTITIONS),$(call eco_views,$(level)))" \
  ADDITIONAL_GDS="$(foreach level,$(PARTITIONS),$(call eco_last,$(level))/6_final.gds)"
# SLVT, which the base leaves out, is loaded for the rounds and their reports
# The round and its reports extract as sign-off does, with the open extractor
eco_settings = ASAP7_USE_VT="RVT LVT SLVT" $(if $(filter prach_top,$(1)),$(eco_top_settings)) \
  EXTRACT_LEFS="$(call extract_lefs,/$(1)/)" $(EXTRACT_SETTINGS) EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl VIEWER=$(VIEWER)

# TIMING REPORTS
# Setup at the slow corner and hold at the fast one, each in a session of its own as sign-off times them,
# with every endpoint's slack in CORNER.tsv
eco_timing = mkdir -p $(4) && $(foreach corner,slow fast,CLK_PERIOD_PS=$(ECO_PERIOD_PS) $(call orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=5_eco_report_$(corner) FLOW_VARIANT=$(2) CORNERS=$(corner) \
  ECO_REPORT_DB=$(3) ECO_REPORT_DIR=$(abspath $(4)) $(call eco_settings,$(1)) > $(4)/$(corner).log 2>&1 \
  || { tail -20 $(4)/$(corner).log; exit 1; };)

# A round is redone when the content of its script or settings changes, as the flow's stages are
define eco_round_rules
$(call stamp,$(1),eco$(2)): FORCE
	@python3 flow/stamp.py $$@ eco/round.tcl eco/timing.tcl flow/extract.tcl tools/layout_timing.tcl --value "$(ECO_PERIOD_PS)" "$(call eco_setup_margin,$(1))" "$(ECO_HOLD_MARGIN)" \
	  "$(call eco_moves,$(1),$(2))" "$(call eco_thresholds,$(1),$(2))"

$(call eco_results,$(1),$(2))/6_final.gds: $(call eco_start,$(1),$(2)) $(call stamp,$(1),eco$(2)) $(if $(filter prach_top,$(1)),$(foreach level,$(PARTITIONS),$(call eco_views,$(level))/$(level).lef))
	mkdir -p $(call eco_results,$(1),$(2))
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_MOVES=$(call eco_moves,$(1),$(2)) ECO_THRESHOLDS="$(call eco_thresholds,$(1),$(2))" \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_eco FLOW_VARIANT=$(call eco_variant,$(1),$(2)) \
	  ECO_START=$(call eco_start,$(1),$(2)) ECO_SETUP_MARGIN=$(call eco_setup_margin,$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CORNERS=slow \
	  $(call eco_settings,$(1))
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) $(call orfs,$(1)) do-finish FLOW_VARIANT=$(call eco_variant,$(1),$(2)) $(call eco_settings,$(1))
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) $(call orfs,$(1)) do-gds FLOW_VARIANT=$(call eco_variant,$(1),$(2)) $(call eco_settings,$(1))
	$(call eco_timing,$(1),$(call eco_variant,$(1),$(2)),$(call eco_results,$(1),$(2))/6_final.odb,$(ECO_DIR)/$(1)/round$(2)/timing)
# The round's database, which the next round starts from, comes with its GDS
$(call eco_results,$(1),$(2))/6_final.odb: $(call eco_results,$(1),$(2))/6_final.gds ;

$(ECO_DIR)/$(1)/round$(2).txt: $(call eco_results,$(1),$(2))/6_final.gds eco/check_round.py
	mkdir -p $$(@D)
	python3 eco/check_round.py --level $(1) --start $$(patsubst %.odb,%.def,$(call eco_start,$(1),$(2))) \
	  --round $(call eco_results,$(1),$(2))/6_final.def --report $$@ --json $$(@:.txt=.json) \
	  --changes $$(@:.txt=_changes.json)
$(ECO_DIR)/$(1)/round$(2)_changes.json: $(ECO_DIR)/$(1)/round$(2).txt ;
endef

define eco_level_rules
.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1)/frozen.toml $(ECO_DIR)/$(1)/final/6_final.gds $(ECO_DIR)/designs/$(1).json

# The layout that the ECO's sign-off reads
$(ECO_DIR)/$(1)/final/6_final.gds: $(call eco_last,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp -p $(foreach kind,def gds v spef sdc odb,$(call eco_last,$(1))/6_final.$(kind)) $$(@D)/
$(ECO_DIR)/$(1)/final/6_final.odb: $(ECO_DIR)/$(1)/final/6_final.gds ;

$(foreach round,$(shell seq 1 $(ECO_ROUNDS_$(1))),$(eval $(call eco_round_rules,$(1),$(round))))

# The sign-off's frozen table compares the last round with the base. The top's rounds take fill sites
# for resized cells, so its table keeps the placement and not the base layers.
$(ECO_DIR)/$(1)/frozen.toml: $(foreach round,$(shell seq 1 $(ECO_ROUNDS_$(1))),$(ECO_DIR)/$(1)/round$(round).txt) eco/frozen.py \
  $(call eco_last,$(1))/6_final.gds
	python3 eco/frozen.py --level $(1) --start $(call relative,$(call results,$(1)))/6_final.def --round $(call eco_last,$(1))/6_final.def \
	  --out $$@ $(if $(filter prach_top,$(1)),--keep $(ECO_TOP_KEEP) --reason "the rounds took the sites of these fill cells of the base for new and resized cells")
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# VIEWS OF THE PARTITIONS' LAST ROUNDS
define eco_view_rules
$(call eco_views,$(1))/$(1).lef: $(call eco_last,$(1))/6_final.gds $(call eco_last,$(1))/6_final.rc.spef flow/abstract.tcl \
    constraints/$(1).sdc
	mkdir -p $(call eco_views,$(1))
	$(foreach corner,fast typical slow,CLK_PERIOD_PS=$(ECO_PERIOD_PS) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=6_views_$(ECO_PERIOD_PS)_$(corner) FLOW_VARIANT=$(call eco_last_variant,$(1)) CORNERS=$(corner) \
	  VIEWS_DIR=$(call eco_views,$(1)) VIEW_SPEF=$(call eco_last,$(1))/6_final.rc.spef $(call eco_settings,$(1));)
endef
$(foreach level,$(PARTITIONS),$(eval $(call eco_view_rules,$(level))))

.PHONY: eco
eco: $(addprefix eco-,$(ECO_LEVELS))

# DESIGN DESCRIPTIONS AT THE ECO PERIOD
eco_design = $(if $(filter prach_top,$(1)),design.json,designs/$(1).json)
$(ECO_DIR)/designs/%.json: eco/design.py design.json designs/prach_slice.json designs/prach_combiner.json
	python3 eco/design.py $(call eco_design,$*) $(ECO_PERIOD_PS) $@

# STARTING POINT
# The base's routed layouts timed at the ECO period, with the ECO's sign-off configuration and a frozen
# table that compares the base with itself
define eco_start_rules
.PHONY: eco-start-$(1)
eco-start-$(1): $(ECO_DIR)/designs/$(1).json final-$(1)
	mkdir -p $(ECO_DIR)/$(1)/start build/signoff
	printf '[frozen]\nstart = "%s"\nkeep = ["outline"]\n' $(call relative,$(call eco_base,$(1)))/6_final.def > $(ECO_DIR)/$(1)/start/frozen.toml
	$(SIGNOFF) run signoff/$(1)-$(ECO_PERIOD_PS).toml -D eco=$(ECO_DIR)/$(1)/start -D layout=$(call relative,$(call eco_base,$(1))) \
	  --only slack,clocks,electrical --out build/signoff/$(1)-$(ECO_PERIOD_PS).start > build/signoff/$(1)-$(ECO_PERIOD_PS).start.log 2>&1; \
	  tail -4 build/signoff/$(1)-$(ECO_PERIOD_PS).start.log
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_start_rules,$(level))))

# The base's routed layouts timed at the ECO period as a round times them, to compare with the sign-off above
define eco_start_timing_rules
$(ECO_DIR)/$(1)/start/timing/fast.tsv: $(call eco_base,$(1))/6_final.odb eco/report.tcl eco/timing.tcl flow/extract.tcl
	$(call eco_timing,$(1),base,$(call eco_base,$(1))/6_final.odb,$$(@D))
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_start_timing_rules,$(level))))

# The round's timing against sign-off's on the base, endpoint by endpoint: setup at SS and hold at FF
.PHONY: $(addprefix eco-agreement-,$(ECO_LEVELS))
$(addprefix eco-agreement-,$(ECO_LEVELS)): eco-agreement-%: eco-start-% $(ECO_DIR)/%/start/timing/fast.tsv
	python3 eco/compare_slacks.py --signoff build/signoff/$*-$(ECO_PERIOD_PS).start/timing/func/SS/sta.tsv \
	  --round $(ECO_DIR)/$*/start/timing/slow.tsv --check setup --limit-ps 2 > $(ECO_DIR)/$*/start/timing/compare_setup_SS.txt; \
	  status=$$?; tail -2 $(ECO_DIR)/$*/start/timing/compare_setup_SS.txt; exit $$status
	python3 eco/compare_slacks.py --signoff build/signoff/$*-$(ECO_PERIOD_PS).start/timing/func/FF/sta.tsv \
	  --round $(ECO_DIR)/$*/start/timing/fast.tsv --check hold --limit-ps 2 > $(ECO_DIR)/$*/start/timing/compare_hold_FF.txt; \
	  status=$$?; tail -2 $(ECO_DIR)/$*/start/timing/compare_hold_FF.txt; exit $$status

# SIGN-OFF OF THE ECO REVISION
# One whole run at a time, as for the base; the own checks then read the kept results of these runs
define eco_signoff_rules
.PHONY: signoff-$(ECO_PERIOD_PS)-$(1)
signoff-$(ECO_PERIOD_PS)-$(1): eco-$(1)
	mkdir -p build/signoff
	$(whole_run) signoff/$(1)-$(ECO_PERIOD_PS).toml $(SIGNOFF_FLAGS) --out build/signoff/$(1)-$(ECO_PERIOD_PS) \
	  > build/signoff/$(1)-$(ECO_PERIOD_PS).log 2>&1; echo $$$$? > build/signoff/$(1)-$(ECO_PERIOD_PS).status
	tail -3 build/signoff/$(1)-$(ECO_PERIOD_PS).log
	flow/keep_results.sh $(1)-$(ECO_PERIOD_PS) build/signoff/$(1)-$(ECO_PERIOD_PS) $(SIGNOFF_RESULTS) \
	  || echo 1 > build/signoff/$(1)-$(ECO_PERIOD_PS).status
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_signoff_rules,$(level))))
signoff-$(ECO_PERIOD_PS)-prach_top: $(foreach level,$(PARTITIONS),$(call eco_views,$(level))/$(level).lef)
signoff-$(ECO_PERIOD_PS)-prach_top eco-start-prach_top: synth-prach_top $(call results,prach_top)/6_final.gds
# The 940 ps top's netlist differs from the base's only by its rounds' resized cells
top_round_changes = $(foreach round,$(shell seq 1 $(ECO_ROUNDS_prach_top)),build/eco/prach_top/round$(round)_changes.json)
$(ECO_DIR)/prach_top/netlist_compare_940.txt: build/eco/prach_top/final/6_final.gds $(top_round_changes) eco/compare_netlist.py
	python3 eco/compare_netlist.py --before $(call results,prach_top)/6_final.v --after build/eco/prach_top/final/6_final.v \
	  --top prach_top --changes $(top_round_changes) --out $@

signoff-$(ECO_PERIOD_PS)-prach_top: $(ECO_DIR)/prach_top/netlist_compare_940.txt
eco-prach_top: $(foreach level,$(PARTITIONS),$(call eco_views,$(level))/$(level).lef)
ifeq ($(SIGNOFF_ORDER),levels)
signoff-$(ECO_PERIOD_PS)-prach_top: $(addprefix signoff-$(ECO_PERIOD_PS)-,$(PARTITIONS))
endif

.PHONY: signoff-$(ECO_PERIOD_PS)
signoff-$(ECO_PERIOD_PS): $(addprefix signoff-$(ECO_PERIOD_PS)-,$(ECO_LEVELS))
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  status=$$(cat build/signoff/$$level-$(ECO_PERIOD_PS).status); echo "$$level-$(ECO_PERIOD_PS): sign-off exit $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$level-$(ECO_PERIOD_PS)"; \
	done; \
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory -k flat-timing-$(ECO_PERIOD_PS) check-levels-$(ECO_PERIOD_PS) idle-power-$(ECO_PERIOD_PS) view-check VIEW_REVISION=$(ECO_PERIOD_PS) \
	  || failed="$$failed own-checks";) \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# BOTH REVISIONS
# Both revisions in one make with SIGNOFF_JOBS jobs: the layouts of every level and round are built side by
# side at the flow's pinned thread count, and each whole run starts when its layout is ready and the lock
# is free, a partition's before its top. Each revision's runs and own checks go on when one fails, and make
# signoff fails at the end.
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) -Otarget SIGNOFF_ORDER=levels signoff-980 signoff-$(ECO_PERIOD_PS)
