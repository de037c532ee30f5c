# METAL-ONLY ECO OF THE TOP
# The frozen RTL stays in rtl/ and builds the spare base of every level. The change is a patch that make
# applies to a copy, from which the top's design description and its synthesis are made. A scripted stage
# carries the same change, written as a list of gates, onto the routed spare base by wiring free spares: no
# cell is added, moved or removed, and only the changed nets are routed again. The flow's last stage then
# finishes and streams the patched top as a flow variant of its own. The partitions are not touched.
FIX_DIR := build/eco/fix
FIX_PATCH := eco/reset_status.patch
FIX_VARIANT := fix
FIX_RESULTS := build/flow/prach_top/results/asap7/prach_top/$(FIX_VARIANT)
fix_results := $(FLOW_BUILD)/prach_top/results/asap7/prach_top/$(FIX_VARIANT)

# PATCHED RTL
.PHONY: fix-rtl
fix-rtl: $(FIX_DIR)/design.json

$(FIX_DIR)/src/patched: $(wildcard rtl/*.sv) $(FIX_PATCH)
	rm -rf $(FIX_DIR)/src
	mkdir -p $(FIX_DIR)/src
	cp -r rtl $(FIX_DIR)/src/rtl
	patch -s -p1 -d $(FIX_DIR)/src < $(FIX_PATCH)
	touch $@

$(FIX_DIR)/design.json: $(FIX_DIR)/src/patched design.json eco/design.py
	python3 eco/design.py design.json 980 $@ --rtl $(FIX_DIR)/src

# SYNTHESIS OF THE NEW RTL
# As the top's own synthesis, with the patched files. Sign-off's equivalence compares the patched layout with
# this netlist, and the comparison below sets its registers beside the frozen netlist's.
$(FIX_DIR)/synth/prach_top.v: $(FIX_DIR)/design.json $(call stamp,prach_top,synth)
	mkdir -p $(@D)
	SYNTH_TOP=prach_top SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELLS)" SYNTH_MACRO_LIBS="" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_prach_top)" \
	SYNTH_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(FIX_DIR)/design.json'))['files']))")" \
	SYNTH_SDC=constraints/prach_top.sdc $(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	mv $@.new $@

$(FIX_DIR)/synth_compare.txt: $(FIX_DIR)/synth/prach_top.v $(FLOW_BUILD)/prach_top/synth/prach_top.v eco/compare_synth.py
	python3 eco/compare_synth.py --frozen $(FLOW_BUILD)/prach_top/synth/prach_top.v --new $< --out $@

# PATCH OF THE ROUTED TOP
# Each gate takes a free spare of a usable kind within ECO_DISTANCE of the cells that it joins, or the stage
# stops
FIX_LIST := eco/reset_status.eco
ECO_DISTANCE := 30
$(call stamp,prach_top,fix): FORCE
	@python3 flow/stamp.py $@ eco/metal_only.tcl $(FIX_LIST) --value "$(FIX_VARIANT) $(ECO_DISTANCE)"

$(fix_results)/6_final.gds: $(call results,prach_top)/6_final.gds $(call stamp,prach_top,fix)
	mkdir -p $(fix_results) $(FIX_DIR)
	$(call orfs,prach_top) run RUN_SCRIPT=$(CURDIR)/eco/metal_only.tcl RUN_LOG_NAME_STEM=5_metal_eco \
	  FLOW_VARIANT=$(FIX_VARIANT) ECO_START=$(call results,prach_top)/6_final.odb ECO_LIST=$(CURDIR)/$(FIX_LIST) \
	  ECO_PREFIX=eco20 ECO_DISTANCE=$(ECO_DISTANCE) ECO_CHANGES=$(CURDIR)/$(FIX_DIR)/changes.json \
	  ECO_USED=$(CURDIR)/$(FIX_DIR)/spares_used.json
	$(call orfs,prach_top) do-finish FLOW_VARIANT=$(FIX_VARIANT)
	$(call orfs,prach_top) do-gds FLOW_VARIANT=$(FIX_VARIANT)
$(fix_results)/6_final.odb $(fix_results)/6_final.def $(fix_results)/6_final.v: $(fix_results)/6_final.gds ;
$(FIX_DIR)/changes.json $(FIX_DIR)/spares_used.json: $(fix_results)/6_final.gds ;

# Sign-off freezes the base layers, ports, pins, outline and clock tree of the routed spare base; the logic
# is judged against the new RTL
FIX_KEEP := base_layers ports pins pin_order outline clock_tree
$(FIX_DIR)/frozen.toml: $(fix_results)/6_final.gds eco/frozen.py
	python3 eco/frozen.py --level prach_top --start $(call relative,$(call results,prach_top))/6_final.def \
	  --round $(fix_results)/6_final.def --keep $(FIX_KEEP) --out $@ \
	  --reason "a metal-only change moves no cell"

# COMPARISONS WITH THE SPARE BASE
# The netlist differs from the base's only by the declared changes, and the GDS only on metal and via layers
$(FIX_DIR)/netlist_compare.txt: $(fix_results)/6_final.v $(FIX_DIR)/changes.json eco/compare_netlist.py
	python3 eco/compare_netlist.py --before $(call results,prach_top)/6_final.v --after $< --top prach_top \
	  --changes $(FIX_DIR)/changes.json --out $@

$(FIX_DIR)/gds_compare.txt: $(fix_results)/6_final.gds eco/compare_gds.py
	python3 eco/compare_gds.py --before $(call results,prach_top)/6_final.gds --after $< --top prach_top --out $@ \
	  --metal-only

# The patched top is signed off once its frozen table stands and its netlist has passed the comparison
.PHONY: eco-fix eco-fix-record
eco-fix: $(FIX_DIR)/frozen.toml $(FIX_DIR)/synth/prach_top.v $(FIX_DIR)/synth_compare.txt $(FIX_DIR)/netlist_compare.txt \
  $(FIX_DIR)/spares_used.json

# What the record takes beyond sign-off: the GDS comparison (ten minutes), the overflow of both tops and the
# picture of the patch
eco-fix-record: $(FIX_DIR)/gds_compare.txt $(FIX_DIR)/congestion/base.log $(FIX_DIR)/congestion/fix.log \
  doc/images/prach_top_patch.png doc/images/prach_top_congestion_spares.png

# SIGN-OFF OF THE PATCHED TOP
# The base's top configuration reads the patched layout with its frozen table, the patched design
# description and its synthesis; the timing ECO's top (eco/eco.mk) reads the last two as well
signoff-prach_top: eco-fix
build/signoff/prach_top.inputs.done: $(fix_results)/6_final.gds $(FIX_DIR)/frozen.toml $(FIX_DIR)/design.json \
  $(FIX_DIR)/synth/prach_top.v

# GLOBAL-ROUTE OVERFLOW
# The spare base and the patched top routed again globally in the same way, so that the difference is
# the patch's
$(FIX_DIR)/congestion/%.log: $(FLOW_BUILD)/prach_top/results/asap7/prach_top/%/6_final.gds eco/congestion.tcl
	mkdir -p $(@D)
	$(call orfs,prach_top) run RUN_SCRIPT=$(CURDIR)/eco/congestion.tcl RUN_LOG_NAME_STEM=6_congestion FLOW_VARIANT=$* \
	  CONGESTION_REPORT=$(CURDIR)/$(@D)/$*.rpt > $@ 2>&1 || { tail -5 $@; exit 1; }

# CONGESTION MAP OF THE SPARE BASE
# The edges that the base's global route left over the adjusted capacity after repair, over its placement
doc/images/prach_top_congestion_spares.png: $(call results,prach_top)/6_final.gds flow/congestion_map.py
	python3 flow/congestion_map.py $(FLOW_BUILD)/prach_top/prach_top.place.def \
	  $(FLOW_BUILD)/prach_top/reports/asap7/prach_top/base/congestion_post_recover_power.rpt $@ \
	  --lef $(PARTITION_VIEWS) --scale 2

# PICTURE OF THE PATCH
doc/images/prach_top_patch.png: $(fix_results)/6_final.gds eco/image.tcl $(FIX_DIR)/spares_used.json
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(call orfs,prach_top) run OPENROAD_EXE=$$(command -v $(VIEWER)) FLOW_VARIANT=$(FIX_VARIANT) \
	  RUN_SCRIPT=$(CURDIR)/eco/image.tcl RUN_LOG_NAME_STEM=6_patch_image LAYOUT_DEF=$(fix_results)/6_final.def \
	  IMAGE=$(CURDIR)/$@ IMAGE_AREA="120 0 262 50" IMAGE_RESOLUTION=0.1 IMAGE_NETS="eco20_*" \
	  IMAGE_CELLS="$$(python3 -c "import json; print(' '.join(u['spare'] for u in json.load(open('$(FIX_DIR)/spares_used.json'))))")"
