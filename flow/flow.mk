LEVELS := prach_slice prach_combiner prach_top
PARTITIONS := prach_slice prach_combiner
THREADS ?= 8
export FLOW_BUILD := $(CURDIR)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Synthesis reads the slow corner in both thresholds, standard cells first so that they set the units
SLOW_CELLS := $(foreach vt,RVT LVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
SLOW_CELLS := $(filter-out %FAKE.lib,$(SLOW_CELLS))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops map to DFFHQNxN, whose scan twins are swapped in after the floorplan; DFFHQx4 has none
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

MACROS_prach_slice := fakeram_256x64 fakeram7_128x64
MACROS_prach_combiner := fakeram_256x64
MACROS_prach_top :=
BLACKBOXES_prach_top := prach_slice prach_combiner

# The top is a 4:1 strip whose channel cells vanish at partition scale
IMAGE_PIXELS_prach_top := 1400

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  LAYOUT_SETTINGS="$(LAYOUT_SETTINGS_$(1))" LAYOUT_TIMING=$(LAYOUT_TIMING)
rtl_files = $(or $(RTL_FILES_$(1)),$(shell python3 flow/rtl_files.py $(1) || echo missing-design-description))

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stage's stamp holds a
# checksum of its scripts and of the settings that it is the first to read, and is rewritten only when that
# checksum changes. The earlier stage's database is an input too, and is rewritten only when that stage runs.
stamp = $(FLOW_BUILD)/$(1)/stamps/$(2)
SETTINGS = flow/common.mk flow/$(1)/config.mk
PLACE_NAMES := PLACE_DENSITY* GPL_* *GLOBAL_PLACE* *DETAIL_PLACE* SETUP_SLACK_MARGIN
CTS_NAMES := CTS_* *_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN
GRT_NAMES := *GLOBAL_ROUTE* FASTROUTE_TCL SKIP_INCREMENTAL_REPAIR *ANTENNAS_ITER_GRT RECOVER_POWER
ROUTE_NAMES := *DETAIL_ROUTE* *DETAILED_ROUTE* *FILLCELL* FILL_CELLS *ANTENNAS_ITER_DRT *ANTENNA_REPAIR_POST_DRT OR_SEED
FINAL_NAMES := *FINAL_REPORT* *DENSITY_FILL* USE_FILL GDS_* ADDITIONAL_GDS
RECOVERY_NAMES := POWER_RECOVERY_*
LATER_NAMES := $(PLACE_NAMES) $(CTS_NAMES) $(GRT_NAMES) $(ROUTE_NAMES) $(RECOVERY_NAMES) $(FINAL_NAMES)
quoted = $(foreach name,$(1),'$(name)')

FLOORPLAN_SCRIPTS = flow/rc.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/spares.tcl flow/pdn_partition.tcl \
  flow/pins.tcl flow/macros.tcl $(wildcard flow/$(1)/*.tcl) $(LAYOUT_SETTINGS_$(1))
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/post_cts.tcl $(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl flow/$(1)/port_tree.tcl)
GRT_SCRIPTS :=
ROUTE_SCRIPTS :=
FINAL_SCRIPTS :=

# POWER RECOVERY
# The partitions take the stage; the top's channels are left as routed
RECOVERY_LEVELS := prach_slice prach_combiner
RECOVERY_SCRIPTS := flow/power_recovery.tcl eco/timing.tcl flow/extract.tcl tools/layout_timing.tcl
recovery_settings = EXTRACT_LEFS="$(call extract_lefs,/$(1)/)" $(EXTRACT_SETTINGS) \
  EXTRACT_SCRIPT=$(CURDIR)/flow/extract.tcl VIEWER=$(VIEWER)

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts grt route final views images early
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
grt: $(addprefix grt-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
images: $(addprefix image-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) early-$(1) image-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/$(1).place.def
cts-$(1): $(FLOW_BUILD)/$(1)/$(1).cts.rpt
grt-$(1): $(FLOW_BUILD)/$(1)/$(1).grt.rpt
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/$(1).final.rpt
early-$(1): $(FLOW_BUILD)/$(1)/$(1).place.def
	$(SIGNOFF) run signoff/$(1).toml --early $$< --out build/signoff/$(1).early
image-$(1): doc/images/$(1).png

$(call stamp,$(1),synth): FORCE
	@python3 flow/stamp.py $$@ $(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl \
	  --value "$(SLOW_CELLS)" "$(CELL_LEFS)" "$(DONT_USE)" "$(MACROS_$(1))" "$(BLACKBOXES_$(1))"
$(call stamp,$(1),floorplan): FORCE
	@python3 flow/stamp.py $$@ $(call FLOORPLAN_SCRIPTS,$(1)) constraints/$(1).sdc \
	  --settings $(call SETTINGS,$(1)) --except $(call quoted,$(LATER_NAMES)) --value "$(DONT_USE)"
$(call stamp,$(1),place): FORCE
	@python3 flow/stamp.py $$@ $(PLACE_SCRIPTS) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(PLACE_NAMES))
$(call stamp,$(1),cts): FORCE
	@python3 flow/stamp.py $$@ $(call CTS_SCRIPTS,$(1)) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(CTS_NAMES))
$(call stamp,$(1),grt): FORCE
	@python3 flow/stamp.py $$@ $(GRT_SCRIPTS) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(GRT_NAMES))
$(call stamp,$(1),route): FORCE
	@python3 flow/stamp.py $$@ $(ROUTE_SCRIPTS) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(ROUTE_NAMES))
$(call stamp,$(1),recover): FORCE
	@python3 flow/stamp.py $$@ $(RECOVERY_SCRIPTS) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(RECOVERY_NAMES))
$(call stamp,$(1),final): FORCE
	@python3 flow/stamp.py $$@ $(FINAL_SCRIPTS) --settings $(call SETTINGS,$(1)) --names $(call quoted,$(FINAL_NAMES))

# SYNTHESIS
# The netlist is replaced only when it differs, so that a synthesis that gives the same netlist redoes
# no later stage
$(FLOW_BUILD)/$(1)/synth/$(1).v: $(FLOW_BUILD)/$(1)/synth/$(1).done ;
$(FLOW_BUILD)/$(1)/synth/$(1).done: $(call stamp,$(1),synth)
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$(@D)/$(1).new.v SYNTH_REPORTS=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELLS)" SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_SDC=constraints/$(1).sdc \
	$(SYNTHESIS) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	grep -E "FLOW-04|^cells|^registers|^area|slack" $$(@D)/synth.log
	cmp -s $$(@D)/$(1).new.v $$(@D)/$(1).v && rm $$(@D)/$(1).new.v || mv $$(@D)/$(1).new.v $$(@D)/$(1).v
	touch $$@

# FLOORPLAN AND PLACEMENT
$(call results,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/synth/$(1).v $(call stamp,$(1),floorplan)
	mkdir -p $$(@D)
	cp $$< $$(@D)/1_2_yosys.v
	cp constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb $(call stamp,$(1),place)
	$(call orfs,$(1)) do-place

$(FLOW_BUILD)/$(1)/$(1).place.def: $(call results,$(1))/3_place.odb flow/report_layout.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_layout.tcl RUN_LOG_NAME_STEM=3_report \
	  LAYOUT_STAGE=3_place LAYOUT_DEF=$$@ LAYOUT_REPORT=$(FLOW_BUILD)/$(1)/$(1).place.rpt

# CLOCK TREE
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(call stamp,$(1),cts)
	$(call orfs,$(1)) do-cts

$(FLOW_BUILD)/$(1)/$(1).cts.rpt: $(call results,$(1))/4_cts.odb flow/report_layout.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_layout.tcl RUN_LOG_NAME_STEM=4_report \
	  LAYOUT_STAGE=4_cts LAYOUT_REPORT=$$@

# ROUTING
# Global routing is judged on its own report before detailed routing starts
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(call stamp,$(1),grt)
	$(call orfs,$(1)) do-5_1_grt

$(FLOW_BUILD)/$(1)/$(1).grt.rpt: $(call results,$(1))/5_1_grt.odb flow/report_layout.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_layout.tcl RUN_LOG_NAME_STEM=5_report \
	  LAYOUT_STAGE=5_1_grt LAYOUT_REPORT=$$@

$(call results,$(1))/5_3_fillcell.odb: $(call results,$(1))/5_1_grt.odb $(call stamp,$(1),route)
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell

# POWER RECOVERY
# Cells on paths well above the margin at the slow corner are sized down and rerouted, then hold is timed
# again at the fast corner, each corner in a session of its own. The stage saves its own database, which
# the final stage reads as the routed layout.
$(call results,$(1))/5_4_recover.odb: $(call results,$(1))/5_3_fillcell.odb $(call stamp,$(1),recover)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_4_recover_setup \
	  CORNERS=slow POWER_RECOVERY_START=$$< POWER_RECOVERY_RESULT=$$(@D)/5_4_recover_setup.odb $$(call recovery_settings,$(1))
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_4_recover_hold \
	  CORNERS=fast POWER_RECOVERY_START=$$(@D)/5_4_recover_setup.odb POWER_RECOVERY_RESULT=$$@ $$(call recovery_settings,$(1))

$(call results,$(1))/5_route.odb: $(call results,$(1))/$(if $(filter $(1),$(RECOVERY_LEVELS)),5_4_recover.odb,5_3_fillcell.odb)
	$(if $(filter $(1),$(RECOVERY_LEVELS)),cp $$< $$@,$(call orfs,$(1)) do-5_route)
	$(call orfs,$(1)) do-5_route.sdc

# FINAL REPORT AND GDS
$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.odb $(call stamp,$(1),final)
	$(call orfs,$(1)) do-finish
	$(call orfs,$(1)) do-gds

$(FLOW_BUILD)/$(1)/$(1).final.rpt: $(call results,$(1))/6_final.gds flow/report_layout.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_layout.tcl RUN_LOG_NAME_STEM=6_layout_report \
	  LAYOUT_STAGE=6_final LAYOUT_REPORT=$$@

# PICTURE OF THE ROUTED LEVEL
doc/images/$(1).png: $(call results,$(1))/6_final.gds flow/image.tcl
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$$(shell command -v $(VIEWER)) \
	  RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=6_image LAYOUT_DEF=$(call results,$(1))/6_final.def \
	  IMAGE=$(CURDIR)/$$@ IMAGE_PIXELS=$(or $(IMAGE_PIXELS_$(1)),420)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARASITICS FOR THE TIMING VIEWS
# The layout tool's own extraction gave about 9% more wire capacitance than sign-off's, and views written
# from it asked the top for up to 10 ps more than the partition's own sign-off. The timing views therefore
# read the open extractor's SPEF, made with the platform's rules and cut resistances as sign-off makes it;
# one rule set serves every corner.
EXTRACT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
EXTRACT_SETTINGS = EXTRACT_CUTS=$(PLATFORM_DIR)/setRC.tcl EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
# The top reads its partitions by their abstracts
extract_lefs = $(EXTRACT_LEFS) $(if $(findstring /prach_top/,$(1)),$(PARTITION_VIEWS))
%/6_final.rc.spef: %/6_final.gds flow/extract.tcl
	EXTRACT_LEFS="$(call extract_lefs,$*/)" EXTRACT_DEF=$*/6_final.def EXTRACT_SPEF=$@.part $(EXTRACT_SETTINGS) \
	  $(VIEWER) -exit -no_init -no_splash $(CURDIR)/flow/extract.tcl > $*/6_final.rc.log 2>&1 \
	  || { tail -5 $*/6_final.rc.log; exit 1; }
	mv $@.part $@

# PARTITION VIEWS
# Abstract and timing views of the routed partitions, one corner a session. The top's layout is
# floorplanned, placed and timed from the layout views in views/, written from the flow's own parasitics as
# for release 1.0, so that the frozen top rebuilds unchanged. Sign-off, the hand-off and the ECO read the
# timing views of each revision (views-980, views-940), written from the parasitics that sign-off extracts.
views = $(FLOW_BUILD)/$(1)/views
timing_views = $(FLOW_BUILD)/$(1)/views-$(2)
define view_rules
.PHONY: views-$(1)
views-$(1): $(call views,$(1))/$(1).lef $(call timing_views,$(1),980)/$(1).lef

$(call views,$(1))/$(1).lef: $(call results,$(1))/6_final.gds flow/abstract.tcl constraints/$(1).sdc
	mkdir -p $(call views,$(1))
	$(foreach corner,fast typical slow,$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=6_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(call views,$(1)) \
	  VIEW_SPEF=$(call results,$(1))/6_final.spef;)

$(call timing_views,$(1),980)/$(1).lef: $(call results,$(1))/6_final.gds $(call results,$(1))/6_final.rc.spef \
    flow/abstract.tcl constraints/$(1).sdc
	mkdir -p $(call timing_views,$(1),980)
	$(foreach corner,fast typical slow,$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=6_views_980_$(corner) CORNERS=$(corner) VIEWS_DIR=$(call timing_views,$(1),980) \
	  VIEW_SPEF=$(call results,$(1))/6_final.rc.spef;)
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
TIMING_VIEWS_980 := $(foreach level,$(PARTITIONS),$(call timing_views,$(level),980)/$(level).lef)
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(call views,$(level))/$(level).lef)
PARTITION_GDS := $(foreach level,$(PARTITIONS),$(call results,$(level))/6_final.gds)
$(call results,prach_top)/2_floorplan.odb: $(PARTITION_VIEWS)
$(call results,prach_top)/6_final.gds: $(PARTITION_GDS)

# SIGN-OFF
# One whole run at a time, partitions first, each into its own folder. A level's verdict is kept beside
# its folder, so that every level runs even when an earlier one fails, and make signoff fails at the end.
# OWN_CHECKS names the target of the project's own check scripts, which read what sign-off leaves and so
# run after it. SIGNOFF_FLAGS adds options to each whole run, such as --record.
OWN_CHECKS ?= checks
SIGNOFF_FLAGS ?=
signoff_out = build/signoff/$(1)

# Whole runs take this lock, so that only one runs at a time, while make goes on with the flows and the
# partial runs beside it (make signoff, which runs with several jobs)
SIGNOFF_LOCK := build/signoff/whole-run.lock
whole_run = mkdir -p build/signoff && flock $(SIGNOFF_LOCK) $(SIGNOFF) run

# SIGN-OFF RESULTS THAT THE OWN CHECKS READ
# A run empties its folder first, so the own checks read a copy that make takes into a folder of its own:
# each partition's from its whole run, and the top's from a run of parasitics, power and ir alone that comes
# before its whole run, so that the top's own fault entries find them in place while that run goes on.
# After the top's whole run its copy is taken again, with the whole report.
SIGNOFF_RESULTS := build/signoff-results

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): final-$(1) image-$(1) place-$(1)
	mkdir -p build/signoff
	$(whole_run) signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(call signoff_out,$(1)) > $(call signoff_out,$(1)).log 2>&1; \
	  echo $$$$? > $(call signoff_out,$(1)).status
	tail -3 $(call signoff_out,$(1)).log
	flow/keep_results.sh $(1) $(call signoff_out,$(1)) $(SIGNOFF_RESULTS) || echo 1 > $(call signoff_out,$(1)).status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))
signoff-prach_top: views signoff-inputs-prach_top
# The top's levels check and its fault entries read the partitions' whole runs: with several jobs, these
# come first
ifeq ($(SIGNOFF_ORDER),levels)
signoff-prach_top: $(addprefix signoff-,$(PARTITIONS))
endif

.PHONY: signoff-inputs-prach_top
signoff-inputs-prach_top: build/signoff/prach_top.inputs.done
build/signoff/prach_top.inputs.done: $(call results,prach_top)/6_final.gds $(PARTITION_VIEWS) $(TIMING_VIEWS_980) signoff/prach_top.toml \
  signoff/prach_top.design.toml
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/prach_top.toml --only parasitics,power,ir --out build/signoff/prach_top.inputs \
	  > build/signoff/prach_top.inputs.log 2>&1 || { tail -5 build/signoff/prach_top.inputs.log; exit 1; }
	flow/keep_results.sh prach_top build/signoff/prach_top.inputs $(SIGNOFF_RESULTS)
	touch $@

.PHONY: signoff-980
signoff-980: $(addprefix signoff-,$(LEVELS))
	@failed=""; \
	for level in $(LEVELS); do \
	  status=$$(cat $(call signoff_out,$$level).status); echo "$$level: sign-off exit $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$level"; \
	done; \
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory $(OWN_CHECKS) || failed="$$failed $(OWN_CHECKS)";) \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
