# HAND-OFF VIEWS
# Each revision's routed database and GDS are copied in, and every other view is written from that copy by
# the layout tool: the corner views one corner a session, each mode's SDC in a session of its own.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_REVISIONS := 980 940
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# SOURCES
# The base is the flow's final layout and the 940 ps revision the timing ECO's
define handoff_sources
HANDOFF_ODB_980_$(1) ?= $(call results,$(1))/6_final.odb
HANDOFF_GDS_980_$(1) ?= $(call results,$(1))/6_final.gds
HANDOFF_ODB_940_$(1) ?= build/eco/$(1)/final/6_final.odb
HANDOFF_GDS_940_$(1) ?= build/eco/$(1)/final/6_final.gds
HANDOFF_SPEF_980_$(1) ?= $(call results,$(1))/6_final.rc.spef
HANDOFF_SPEF_940_$(1) ?= build/eco/$(1)/final/6_final.rc.spef
$(call results,$(1))/6_final.odb: $(call results,$(1))/6_final.gds ;
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sources,$(level))))

# MACRO VIEWS
# The partitions' SRAMs have one typical view for every corner. The top reads its partitions' Liberty: in
# the base the timing views that its sign-off reads, in the ECO revision the hand-off views of the
# partitions of that revision.
view_name_SS := slow
view_name_TT := typical
view_name_FF := fast
sram_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
flow_views = $(foreach level,$(PARTITIONS),$(call timing_views,$(level),980)/$(level)_$(view_name_$(1)).lib)
handoff_libs = $(foreach level,$(PARTITIONS),$(HANDOFF)/$(1)/$(level)/$(level)_$(2).lib)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach level,$(PARTITIONS),$(foreach revision,$(HANDOFF_REVISIONS),\
    $(eval HANDOFF_MACRO_LIBS_$(revision)_$(level)_$(corner) ?= $(call sram_libs,$(level)))))\
  $(eval HANDOFF_MACRO_LIBS_980_prach_top_$(corner) ?= $(call flow_views,$(corner)))\
  $(eval HANDOFF_MACRO_LIBS_940_prach_top_$(corner) ?= $(call handoff_libs,940,$(corner))))

# SESSIONS
# Arguments: revision, level, log name and further settings. The revision's name is its clock period.
handoff_file = $(HANDOFF)/$(1)/$(2)/$(2)$(3)
handoff_session = $(call orfs,$(2)) run NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
  LOG_DIR=$(HANDOFF)/$(1)/$(2)/logs RUN_LOG_NAME_STEM=$(3) CLK_PERIOD_PS=$(1) \
  HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) HANDOFF_ODB=$(call handoff_file,$(1),$(2),.odb) HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)_$(2)) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_MACRO_LIBS_$(corner)="$(HANDOFF_MACRO_LIBS_$(1)_$(2)_$(corner))") \
  $(4) > /dev/null || (tail -20 $(HANDOFF)/$(1)/$(2)/logs/$(3).log; exit 1)

handoff_views = $(foreach suffix,.odb .gds .lef .v _spares.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(call handoff_file,$(1),$(2),$(suffix)))

# ROUTED DATABASE AND GDS
define handoff_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(call handoff_views,$(1),$(2))

$(call handoff_file,$(1),$(2),.odb): $(HANDOFF_ODB_$(1)_$(2))
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(call handoff_file,$(1),$(2),.gds): $(HANDOFF_GDS_$(1)_$(2))
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(call handoff_file,$(1),$(2),.lef) $(call handoff_file,$(1),$(2),.v): $(call handoff_file,$(1),$(2),_SS.lib) ;
endef

# CORNER VIEWS
# Liberty and SPEF of each corner; the slow corner's session also writes the abstract and the netlist
define handoff_corner_rules
$(call handoff_file,$(1),$(2),_$(3).lib): $(call handoff_file,$(1),$(2),.odb) flow/handoff.tcl constraints/$(2).sdc \
    $(HANDOFF_SPEF_$(1)_$(2)) $(HANDOFF_MACRO_LIBS_$(1)_$(2)_$(3))
	rm -f $$@ $(call handoff_file,$(1),$(2),_$(3).spef) $(if $(filter SS,$(3)),$$(@D)/$(2).lef $$(@D)/$(2).v)
	$(call handoff_session,$(1),$(2),corner_$(3),HANDOFF_CORNERS=$(3))
	test -s $$@ -a -s $(call handoff_file,$(1),$(2),_$(3).spef)

$(call handoff_file,$(1),$(2),_$(3).spef): $(call handoff_file,$(1),$(2),_$(3).lib) ;
endef

# SPARE INVENTORY
# Name, module, clock, kind, master, place and state of every spare, from the layout of each revision; a
# spare that a metal-only ECO took is marked used
define handoff_spare_rules
HANDOFF_DEF_980_$(2) ?= $(call results,$(2))/6_final.def
HANDOFF_DEF_940_$(2) ?= build/eco/$(2)/final/6_final.def
$(call handoff_file,$(1),$(2),_spares.csv): $$(HANDOFF_DEF_$(1)_$(2)) checks/spares.py
	mkdir -p $$(@D)
	python3 checks/spares.py $$< --lef $$(SPARE_LEFS) --used-ok $(if $(filter prach_top,$(2)),--block $(PARTITIONS)) \
	  --inventory $$@ > $$(@D)/$(2)_spares.txt || { tail -3 $$(@D)/$(2)_spares.txt; exit 1; }
endef

# SDC BY MODE
# Timed at the slow and fast corners together, so that the reference pin of each port delay is the register
# nearest the mean clock arrival at both
define handoff_mode_rules
$(call handoff_file,$(1),$(2),_$(3).sdc): $(call handoff_file,$(1),$(2),_SS.lib) $(call handoff_file,$(1),$(2),_FF.lib)
	rm -f $$@
	$(call handoff_session,$(1),$(2),mode_$(3),HANDOFF_CORNERS="SS FF" HANDOFF_MODE=$(3))
	test -s $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
  $(eval $(call handoff_rules,$(revision),$(level)))\
  $(eval $(call handoff_spare_rules,$(revision),$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(revision),$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(revision),$(level),$(mode))))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(addprefix handoff-$(revision)-,$(LEVELS))))
