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
IMAGE_PIXELS_prach_top := 3200

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
rtl_files = $(or $(RTL_FILES_$(1)),$(shell python3 flow/rtl_files.py $(1) || echo missing-design-description))

.PHONY: synth floorplan place early images
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1) image-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/$(1).place.def
early-$(1): $(FLOW_BUILD)/$(1)/$(1).place.def
	$(SIGNOFF) run signoff/$(1).toml --early $$<
image-$(1): doc/images/$(1).png

$(FLOW_BUILD)/$(1)/synth/$(1).v: $(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELLS)" SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_SDC=constraints/$(1).sdc \
	$(SYNTHESIS) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	grep -E "FLOW-04|^cells|^registers|^area|slack" $$(@D)/synth.log

$(call results,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/synth/$(1).v $(wildcard flow/*.tcl flow/$(1)/*) flow/common.mk
	mkdir -p $$(@D)
	cp $$< $$(@D)/1_2_yosys.v
	cp constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb
	$(call orfs,$(1)) do-place

$(FLOW_BUILD)/$(1)/$(1).place.def: $(call results,$(1))/3_place.odb flow/report_place.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  PLACED_DEF=$$@ PLACED_REPORT=$(FLOW_BUILD)/$(1)/$(1).place.rpt

doc/images/$(1).png: $(FLOW_BUILD)/$(1)/$(1).place.def flow/image.tcl
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$$(shell command -v $(VIEWER)) \
	  RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_image PLACED_DEF=$$< IMAGE=$(CURDIR)/$$@ \
	  IMAGE_PIXELS=$(or $(IMAGE_PIXELS_$(1)),600)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

images: $(addprefix image-,$(LEVELS))

# PARTITION VIEWS
# Abstracts of the placed partitions, from which the top is floorplanned and placed before they are routed
views = $(FLOW_BUILD)/$(1)/views
define view_rules
$(call views,$(1))/$(1).lef: $(call results,$(1))/3_place.odb flow/abstract.tcl constraints/$(1).sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=3_views_slow CORNERS=slow \
	  VIEWS_DIR=$(call views,$(1))
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=3_views_fast CORNERS=fast \
	  VIEWS_DIR=$(call views,$(1))
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=3_views_typical CORNERS=typical \
	  VIEWS_DIR=$(call views,$(1))
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(call views,$(level))/$(level).lef)
$(call results,prach_top)/2_floorplan.odb: $(PARTITION_VIEWS)
