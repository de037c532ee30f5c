include tools/checks.mk

# Each check reads what the flow and sign-off left in build/ and builds nothing of the design, so that it
# fails at once on a missing input and never starts a flow stage

CHECKS_DIR := build/checks
CHECK_LEVELS := prach_slice prach_combiner prach_top
CHECK_PARTITIONS := prach_slice prach_combiner
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD := openroad -exit -no_init
CHECK_MACROS := fakeram_256x64 fakeram7_128x64
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_VIEWS := $(foreach level,$(CHECK_PARTITIONS),build/flow/$(level)/views/$(level).lef)
lefs_of = $(CHECK_LEFS) $(if $(filter prach_top,$(1)),$(CHECK_VIEWS))

# LAYOUT OF A LEVEL
# CHECK_STAGE is place, final, or auto (the final DEF where the flow has written one, else the placed DEF).
# The floorplan check takes the placed DEF unless told otherwise, the others auto; CHECK_DEF names one file.
CHECK_STAGE ?=
placed_def = build/flow/$(1)/$(1).place.def
final_def = build/flow/$(1)/results/asap7/$(1)/base/6_final.def
stage_def = $(if $(filter place,$(2)),$(call placed_def,$(1)),$(if $(filter final,$(2)),$(call final_def,$(1)),$(or $(wildcard $(call final_def,$(1))),$(call placed_def,$(1)))))
level_def = $(call stage_def,$(1),$(or $(CHECK_STAGE),auto))
partition_defs = $(foreach level,$(CHECK_PARTITIONS),$(level)=$(call $(2),$(level)))
targets_def = $(call stage_def,$(1),$(or $(CHECK_STAGE),place))

# CELL MODELS
# Liberty gives every cell's function; the typical corner serves, as simulation has no delay
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_MODELS := $(CHECKS_DIR)/models/cells.v
SIMULATION_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

$(CELL_MODELS): checks/checks.mk
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach lib,$(call corner_libs,TT,$(CHECK_LIB_DIR)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; rm -f $@; exit 1; }

# The clock gate's arcs carry a when condition that OpenSTA takes as false once ENA or SE is held, which
# leaves every register behind a gate untimed in shift mode; flat timing reads copies without it
CHECK_LIBERTY := $(CHECKS_DIR)/liberty
FLAT_SEQ_LIBS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(CHECK_LIBERTY)/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed -e '/^ *when : "(ENA) + (!ENA \* SE)";/d' $< > $@

.PHONY: checks check-targets spare-check scan-flush xcheck flat-timing check-levels view-check

# ALL OF THEM
# Every check runs even when an earlier one fails; the target fails at the end
checks:
	@failed=""; \
	for target in check-targets spare-check scan-flush xcheck reset-bench reset-bench-netlist gate-check flat-timing check-levels view-check idle-power; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# FLOORPLAN AND SCAN TARGETS
check-targets: $(addprefix check-targets-,$(CHECK_LEVELS))

check-targets-%:
	@mkdir -p $(CHECKS_DIR)/targets
	@python3 checks/check_targets.py $* --def $(or $(CHECK_DEF),$(call targets_def,$*)) --lef $(call lefs_of,$*) \
	  --settings flow/common.mk flow/$*/config.mk $(if $(filter prach_top,$*),--partition $(call partition_defs,,targets_def)) \
	  --report $(CHECKS_DIR)/targets/$*.txt

# SPARE MODULES
# Every level's spare base, and the patched top, whose ECO took some of its spares. The inventories go to
# the hand-off. A partition's grid puts a whole module within about 15 um of every cell. The top's modules
# follow its logic; the east channel holds only the scan ports' buffers, 126 um from the nearest module on
# the first spare base.
spare_base_def = build/flow/$(1)/results/asap7/$(1)/base/6_final.def
SPARE_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
SPARE_LIMITS_prach_slice := --modules-min 30 --module-distance-max 16
SPARE_LIMITS_prach_combiner := --modules-min 35 --module-distance-max 16
SPARE_LIMITS_prach_top := --modules-min 38 --module-distance-max 130 --expect-clock hclk \
  --block $(CHECK_PARTITIONS)
spare-check: $(addprefix spare-check-,$(CHECK_LEVELS))

spare-check-%:
	@mkdir -p $(CHECKS_DIR)/spares
	@python3 checks/spares.py $(or $(CHECK_DEF),$(call spare_base_def,$*)) --lef $(SPARE_LEFS) $(SPARE_LIMITS_$*) \
	  --inventory $(CHECKS_DIR)/spares/$*.csv > $(CHECKS_DIR)/spares/$*.txt; \
	  status=$$?; tail -n 1 $(CHECKS_DIR)/spares/$*.txt; exit $$status

# SCAN FLUSH
# Netlists are written from the level's DEF, with each partition's at the top, and every chain is flushed
# in shift mode
scan-flush: $(addprefix scan-flush-,$(CHECK_LEVELS))

scan_dir = $(CHECKS_DIR)/scan/$(1)
scan-flush-%: $(CELL_MODELS)
	@echo "scan flush of $* from $(or $(CHECK_DEF),$(call level_def,$*))"
	@rm -rf $(call scan_dir,$*)
	@mkdir -p $(call scan_dir,$*)
	@NETLIST_LEFS="$(call lefs_of,$*)" NETLIST_DEF=$(or $(CHECK_DEF),$(call level_def,$*)) \
	NETLIST_VERILOG=$(call scan_dir,$*)/$*.v $(CHECK_OPENROAD) checks/write_netlist.tcl > $(call scan_dir,$*)/netlist.log 2>&1 \
	  || { tail -5 $(call scan_dir,$*)/netlist.log; echo "SCAN FLUSH FAIL $*: no netlist"; exit 1; }
	@$(if $(filter prach_top,$*),$(foreach level,$(CHECK_PARTITIONS),NETLIST_LEFS="$(CHECK_LEFS)" \
	  NETLIST_DEF=$(call level_def,$(level)) NETLIST_VERILOG=$(call scan_dir,$*)/$(level).v \
	  $(CHECK_OPENROAD) checks/write_netlist.tcl > $(call scan_dir,$*)/netlist_$(level).log 2>&1 \
	  || { tail -5 $(call scan_dir,$*)/netlist_$(level).log; echo "SCAN FLUSH FAIL $*: no netlist of $(level)"; exit 1; };))
	@python3 checks/scan_flush.py $* --def $(or $(CHECK_DEF),$(call level_def,$*)) --lef $(call lefs_of,$*) \
	  $(if $(filter prach_top,$*),--partition $(call partition_defs,,level_def)) --bench $(call scan_dir,$*)/scan_flush_tb.sv \
	  > $(call scan_dir,$*)/chains.txt || { cat $(call scan_dir,$*)/chains.txt; exit 1; }
	@python3 checks/clock_gate_models.py $(call scan_dir,$*)/clock_gates.sv $(call scan_dir,$*)/*.v
	@printf '%s\n' $(CELL_MODELS) $(SIMULATION_MODELS) $(call scan_dir,$*)/clock_gates.sv $(call scan_dir,$*)/*.v \
	  $(call scan_dir,$*)/scan_flush_tb.sv > $(call scan_dir,$*)/files.f
	@$(call simulate,$(call scan_dir,$*)/files.f,scan_flush_tb) > $(call scan_dir,$*)/flush.log 2>&1 \
	  && grep -q "SCAN FLUSH PASS" $(call scan_dir,$*)/flush.log \
	  || { grep -v "warning" $(call scan_dir,$*)/flush.log | tail -20; echo "SCAN FLUSH FAIL $*"; exit 1; }
	@grep "SCAN FLUSH PASS" $(call scan_dir,$*)/flush.log

# FOUR-STATE RESET CHECK
# The RTL top, then the synthesized top with the partitions as RTL, both of release 1.2's patched RTL. The
# patched copy is remade whenever rtl/ changes, which is cheap; the netlist must already stand.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_DESIGN := design.json
XCHECK_NETLIST := build/flow/prach_top/synth/prach_top.v
rtl_of = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
recipe_rtl_of = $$(python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

xcheck: $(CELL_MODELS) $(XCHECK_DESIGN)
	@echo "four-state reset check of the RTL top and of $(XCHECK_NETLIST)"
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(call recipe_rtl_of,$(XCHECK_DESIGN)) $(SIMULATION_MODELS) tb/prach_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@$(call simulate,$(XCHECK_DIR)/rtl.f,prach_xcheck_tb) > $(XCHECK_DIR)/rtl.log 2>&1 \
	  && grep -q "XCHECK PASS" $(XCHECK_DIR)/rtl.log \
	  || { grep -v "warning" $(XCHECK_DIR)/rtl.log | tail -20; echo "XCHECK FAIL on the RTL"; exit 1; }
	@echo "RTL top: $$(grep 'XCHECK PASS' $(XCHECK_DIR)/rtl.log)"
	@test -s $(XCHECK_NETLIST) || { echo "XCHECK FAIL: missing input: $(XCHECK_NETLIST) (make $(XCHECK_NETLIST))"; exit 1; }
	@python3 checks/clock_gate_models.py $(XCHECK_DIR)/clock_gates.sv $(XCHECK_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $$(printf '%s\n' $(call recipe_rtl_of,$(XCHECK_DESIGN)) | grep -v '/prach_top.sv$$') $(XCHECK_NETLIST) \
	  $(SIMULATION_MODELS) $(XCHECK_DIR)/clock_gates.sv tb/prach_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@$(call simulate,$(XCHECK_DIR)/netlist.f,prach_xcheck_tb) > $(XCHECK_DIR)/netlist.log 2>&1 \
	  && grep -q "XCHECK PASS" $(XCHECK_DIR)/netlist.log \
	  || { grep -v "warning" $(XCHECK_DIR)/netlist.log | tail -20; echo "XCHECK FAIL on the synthesized top"; exit 1; }
	@echo "synthesized top: $$(grep 'XCHECK PASS' $(XCHECK_DIR)/netlist.log)"

# FLAT TIMING
# Every level's final netlist and parasitics from its own sign-off run, timed as one design and set beside
# the top's sign-off slack once its report is written
flat-timing: $(FLAT_SEQ_LIBS)
	@python3 checks/flat_timing.py --timer "$(FLAT_TIMER)" --lefs $(CHECK_LEFS) \
	  --slow-libs $(call corner_libs,SS,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --fast-libs $(call corner_libs,FF,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --out $(CHECKS_DIR)/flat --jobs 4

# The timing ECO's revision, timed flat at its period from its own sign-off runs
.PHONY: flat-timing-$(ECO_PERIOD_PS) check-levels-$(ECO_PERIOD_PS)
flat-timing-$(ECO_PERIOD_PS): $(FLAT_SEQ_LIBS)
	@CLK_PERIOD_PS=$(ECO_PERIOD_PS) python3 checks/flat_timing.py --timer "$(FLAT_TIMER)" --lefs $(CHECK_LEFS) \
	  --slow-libs $(call corner_libs,SS,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --fast-libs $(call corner_libs,FF,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --signoff "build/signoff-results/{level}-$(ECO_PERIOD_PS)" --out $(CHECKS_DIR)/flat-$(ECO_PERIOD_PS) --jobs 4

# PARTITION VIEWS AGAINST THEIR OWN SIGN-OFF
# Each partition's view, in a top of its own, against the partition timed on its sign-off parasitics: every
# port path and the minimum period at SS and FF. VIEW_REVISION is 980 or 940; VIEW_RESULTS names the kept
# sign-off results of that revision.
VIEW_REVISION ?= 980
view_folder = build/flow/$(1)/views-$(VIEW_REVISION)
view_results = $(or $(VIEW_RESULTS),build/signoff-results/$(1)$(if $(filter 940,$(VIEW_REVISION)),-940))
.PHONY: view-check $(addprefix view-check-,$(CHECK_PARTITIONS))
view-check:
	@failed=""; \
	for level in $(CHECK_PARTITIONS); do $(MAKE) --no-print-directory view-check-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "VIEW CHECK FAIL:$$failed"; exit 1; fi
$(addprefix view-check-,$(CHECK_PARTITIONS)): view-check-%: $(FLAT_SEQ_LIBS)
	@echo "$* at $(VIEW_REVISION) ps: $(call view_folder,$*) against $(call view_results,$*)"
	@python3 checks/view_check.py $* --results $(call view_results,$*) --views $(call view_folder,$*) \
	  --sdc constraints/$*.sdc --period $(VIEW_REVISION) --timer "$(CHECK_OPENROAD) -no_splash" --cell-lefs $(CHECK_LEFS) \
	  --slow-libs $(call corner_libs,SS,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --fast-libs $(call corner_libs,FF,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	  --out $(CHECKS_DIR)/views-$(VIEW_REVISION)/$*

# TARGETS ACROSS THE LEVELS
# The static drops come from the voltages that each level's sign-off run wrote, so that the check also runs
# inside the top's own run, before its report exists
check-levels:
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/check_levels.py --def $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_def,$(level))) \
	  --lef $(CHECK_LEFS) $(CHECK_VIEWS) --supply-liberty $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
	  --report $(CHECKS_DIR)/levels.txt

check-levels-$(ECO_PERIOD_PS):
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/check_levels.py --def $(foreach level,$(CHECK_LEVELS),$(level)=build/eco/$(level)/final/6_final.def) \
	  --lef $(CHECK_LEFS) $(CHECK_VIEWS) --supply-liberty $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
	  --signoff "build/signoff-results/{level}-$(ECO_PERIOD_PS)" --report $(CHECKS_DIR)/levels-$(ECO_PERIOD_PS).txt

# PATH CLASSES AT THE ECO PERIOD
# The worst slack of each path class of a level's layout, from its sign-off netlist and parasitics;
# CLASS_RESULTS names the folder of kept results (the base's by default)
CLASS_RESULTS ?= build/signoff-results/$*
path-classes-%: $(FLAT_SEQ_LIBS)
	@python3 eco/path_classes.py $* --timer "$(FLAT_TIMER)" --netlist $(CLASS_RESULTS)/layout/final.v \
	  --spef $(CLASS_RESULTS)/parasitics/SS.spef --lefs $(CHECK_LEFS) $(if $(filter prach_top,$*),$(CLASS_VIEWS)) \
	  --libs $(call corner_libs,SS,$(CHECK_LIBERTY)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib) \
	    $(if $(filter prach_top,$*),$(CLASS_VIEW_LIBS)) \
	  --sdc constraints/$*.sdc --period-ps $(ECO_PERIOD_PS) --out $(CHECKS_DIR)/paths-$(notdir $(CLASS_RESULTS))
CLASS_VIEWS ?= $(CHECK_VIEWS)
CLASS_VIEW_LIBS ?= $(foreach level,$(CHECK_PARTITIONS),build/flow/$(level)/views-$(ECO_PERIOD_PS)/$(level)_slow.lib)
